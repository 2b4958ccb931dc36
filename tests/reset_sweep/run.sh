#!/usr/bin/env bash
# Reset sweep of the whole top in Verilator.
# Usage: tests/reset_sweep/run.sh [build folder] [seed ...]
set -u
cd "$(dirname "$0")/../.."

out=${1:-build/resetsweep}
shift || true
seeds=${*:-1 2 3}
jobs=${SWEEP_JOBS:-3}
bench=${BENCH:-tests/reset_sweep/reset_sweep_tb.sv}
. tests/common/bench.sh || { echo "FAIL reset_sweep: no tests/common/bench.sh"; exit 1; }
rtl=$(rtl_files)
if [ -z "$rtl" ]; then
  echo "FAIL reset_sweep: no RTL file list"
  exit 1
fi

require_files reset_sweep $bench $rtl tests/common/harness.svh tb/macros/*.sv $rvt_cells tests/cases/table.memh \
  tests/cases/flush/beats.memh tests/cases/flush/records.memh
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
  echo "FAIL reset_sweep: SWEEP_JOBS must be 1 to 4"
  exit 1
fi

mkdir -p "$out"
verilate reset_sweep "the bench" "$out/build.log" --assert --top-module reset_sweep_tb --Mdir "$out/obj" \
  -o reset_sweep $bench $rtl tb/macros/*.sv $rvt_cells

# Every flop and memory starts random, as at power-up. Each seed also draws
# the clock phases and the reset phase inside each cycle. Seeds run side by
# side, one thread each.
running=0
for seed in $seeds; do
  "$out/obj/reset_sweep" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    ${PLUSARGS:-} > "$out/seed$seed.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

status=0
for seed in $seeds; do
  log="$out/seed$seed.log"
  grep -E '^(seed|transfer|case|ERROR|PASS|FAIL|%Error)' "$log"
  if ! tail -5 "$log" | grep -q '^PASS reset_sweep'; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS check-reset-sweep: seeds $seeds"
else
  echo "FAIL check-reset-sweep: see $out/seed*.log"
fi
exit $status
