#!/bin/bash
# Timing reports of one stage in every mode at every corner, one session
# each, three at a time: flow/timing_reports.sh STAGE
set -euo pipefail
stage=$1
build=${FLOW_BUILD:-build/flow}
openroad="openroad -no_init -no_splash -threads 4 -exit"
mkdir -p "$build/logs"

if [[ $stage == route || $stage == final ]]; then
  TIMING_STAGE=$stage TIMING_MODE=extract $openroad flow/timing_report.tcl > "$build/logs/${stage}_extract.log" 2>&1
fi

sessions=()
for mode in long_range short_range scan_shift; do
  for corner in ss tt ff; do
    sessions+=("$mode:$corner")
  done
done
export stage build openroad
printf '%s\n' "${sessions[@]}" | xargs -P 3 -I{} bash -c '
  mode=${1%:*}; corner=${1#*:}
  log=$build/logs/${stage}_timing_${mode}_${corner}.log
  TIMING_STAGE=$stage TIMING_MODE=$mode TIMING_CORNER=$corner $openroad flow/timing_report.tcl > "$log" 2>&1 \
    || { echo "timing report $mode $corner failed, see $log"; exit 1; }' _ {}

# One line a session: worst setup and hold slack
summary=$build/reports/${stage}_timing_summary.txt
printf '%-12s %-6s %10s %10s %8s %8s\n' mode corner setup_ps hold_ps setup_n hold_n > "$summary"
for session in "${sessions[@]}"; do
  mode=${session%:*}; corner=${session#*:}
  file=$build/reports/${stage}_${mode}_${corner}_timing.txt
  setup=$(awk '/^worst slack max/ {print $4}' "$file")
  hold=$(awk '/^worst slack min/ {print $4}' "$file")
  setup_n=$(sed -n 's/^Setup endpoints below 0: //p' "$file")
  hold_n=$(sed -n 's/^Hold endpoints below 0: //p' "$file")
  if [[ -z $setup || -z $hold || -z $setup_n || -z $hold_n ]]; then
    echo "timing report $file lacks a slack line"; exit 1
  fi
  printf '%-12s %-6s %10s %10s %8s %8s\n' "$mode" "$corner" "$setup" "$hold" "$setup_n" "$hold_n" >> "$summary"
done
cat "$summary"
