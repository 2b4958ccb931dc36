#!/usr/bin/env bash
# clk_eng insertion and skew on the routed database, both modes at SS, TT and FF.
# Usage: tests/clock_tree/run.sh [database] [work folder]
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final/6_final.odb}
work=${2:-build/checks/clock}
reports=${FLOW_BUILD:-build/flow}/reports
mkdir -p "$work" "$reports"

if [ ! -f "$database" ]; then
  echo "FAIL clock_tree: no database $database"
  exit 1
fi

# One corner per session; the first one extracts the SPEF that the others reuse.
failed=0
for mode in long_range short_range; do
  for corner in ss tt ff; do
    piece=$work/${mode}_$corner.txt
    log=$work/${mode}_$corner.log
    rm -f "$piece"
    status=0
    CLOCK_STAGE=final CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DATABASE=$database CLOCK_WORK=$work \
      openroad -no_init -no_splash -threads 4 -exit flow/clock_report.tcl > "$log" 2>&1 || status=$?

    # A session that stopped without a verdict fails as well.
    if [ ! -s "$piece" ] || ! grep -q '^FAIL\|^PASS' "$piece"; then
      echo "FAIL $mode $corner: session ended with status $status and no verdict, see $log" >> "$piece"
    elif [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$piece"; then
      echo "FAIL $mode $corner: session ended with status $status, see $log" >> "$piece"
    fi
    if grep -q '^FAIL' "$piece"; then
      failed=$((failed + 1))
    fi
    grep '^FAIL\|^PASS' "$piece"
  done

  # The three corners in one table, as after the tree
  pieces=("$work/${mode}_ss.txt" "$work/${mode}_tt.txt" "$work/${mode}_ff.txt")
  table=$(grep -l '^budget' "${pieces[@]}" | head -n 1 || true)
  {
    if [ -n "$table" ]; then
      sed -n '1,4p' "$table"
      grep -hE '^(ss|tt|ff) ' "${pieces[@]}" || true
      sed -n '/^budget/,/^insertion:/p' "$table"
      echo
    fi
    grep -h '^FAIL\|^PASS' "${pieces[@]}"
  } > "$reports/final_clock_$mode.txt"
done

if [ "$failed" -ne 0 ]; then
  echo "clock_tree: $failed of 6 sessions failed"
  exit 1
fi
echo "clock_tree: 6 sessions passed"
