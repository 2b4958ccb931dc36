#!/usr/bin/env bash
# Segment marks check: every run of the top-level testbench on the RTL, with
# tb/segment_marks_check.sv bound into coarse_power.
# Usage: tests/segment_marks/run.sh [build folder]
set -u
cd "$(dirname "$0")/../.."

check=check-segment-marks
out=${1:-build/checks/segment_marks}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
design=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
checker=tb/segment_marks_check.sv

if [ -z "$design" ] || [ -z "$bench" ] || [ -z "$period" ]; then
  echo "FAIL $check: design.json lacks the RTL, the bench or the first clock's period"
  exit 1
fi
for file in $design $bench $checker tb/macros/*.sv $cells; do
  if [ ! -f "$file" ]; then
    echo "FAIL $check: missing $file"
    exit 1
  fi
done
mkdir -p "$out"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --top-module courser_fft_tb --Mdir "$out/obj" -o bench \
    $bench $checker $design tb/macros/*.sv $cells > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL $check: the bench does not build (see $out/build.log)"
  exit 1
fi

# Each run must pass and must have checked segments, so that a checker
# left unbound fails
status=0
runs=0
while read -r plusargs; do
  runs=$((runs + 1))
  log="$out/run$runs.log"
  timeout 300 "$out/obj/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  code=$?
  segments=$(sed -n 's/^segment_marks_check: \([0-9]*\) segments checked$/\1/p' "$log")
  echo "$plusargs: exit code $code, ${segments:-no} segments checked, $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  grep -E 'segment_marks_check: (bin|segment)' "$log" | head -5
  if [ $code -ne 0 ] || [ "${segments:-0}" -eq 0 ] || grep -q '%Error' "$log" \
      || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    status=1
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

if [ $runs -eq 0 ]; then
  echo "FAIL $check: design.json lists no run"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "PASS $check: $runs runs"
else
  echo "FAIL $check"
fi
exit $status
