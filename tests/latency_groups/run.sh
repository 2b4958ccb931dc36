#!/usr/bin/env bash
# Latency of pixels with one flagged bin per lane group behind a pause, in
# the top-level testbench with the DUT built at another LANE_GROUPS.
# Usage: tests/latency_groups/run.sh [build folder] [lane groups]
set -u
cd "$(dirname "$0")/../.."

check=check-latency-groups
out=${1:-build/checks/latency_groups}
groups=${2:-3}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
design=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cases=tests/cases/pausebins$groups

if [ -z "$design" ] || [ -z "$bench" ] || [ -z "$period" ]; then
  echo "FAIL $check: design.json lacks the RTL, the bench or the first clock's period"
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "FAIL $check: verilator not found"
  exit 1
fi
for file in $design $bench tb/macros/*.sv $cells tests/cases/table.memh \
    $cases/config.memh $cases/beats.memh $cases/records.memh $cases/coarse.memh $cases/gaps.memh; do
  if [ ! -f "$file" ]; then
    echo "FAIL $check: missing $file"
    exit 1
  fi
done
mkdir -p "$out"

# The bench's instance of the top takes the bench's LANE_GROUPS here only,
# since the sign-off bench refuses a parameter override
sed 's/^  courser_fft dut (\.\*);$/  courser_fft #(.LANE_GROUPS(LANE_GROUPS)) dut (.*);/' $bench > "$out/courser_fft_tb.sv"
if [ "$(grep -c '^  courser_fft #(.LANE_GROUPS(LANE_GROUPS)) dut (.\*);$' "$out/courser_fft_tb.sv")" -ne 1 ]; then
  echo "FAIL $check: no single instance 'courser_fft dut (.*);' in $bench"
  exit 1
fi

if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --top-module courser_fft_tb -GLANE_GROUPS="$groups" --Mdir "$out/obj" -o bench \
    "$out/courser_fft_tb.sv" $design tb/macros/*.sv $cells > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL $check: the bench does not build (see $out/build.log)"
  exit 1
fi

log="$out/run.log"
timeout 600 "$out/obj/bench" +test=latency_groups +period_ns="$period" > "$log" 2>&1
code=$?

# Every pixel of the case is measured once in each rate mode
pixels=$((16#$(sed -n 5p $cases/config.memh)))
measured=$(grep -c ' latency [0-9.]* cycles, [0-9]* records' "$log")
summary=$(grep "^LANE_GROUPS $groups: worst latency" "$log")
result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
grep -E '^(BENCH FAIL|case pausebins)' "$log" | head -20
echo "exit code $code, $measured of $((2 * pixels)) pixels measured, ${summary:-no summary}"

status=0
if [ $code -ne 0 ] || [ -z "$summary" ] || [ "$measured" -ne $((2 * pixels)) ] || grep -q '%Error' "$log" \
    || [ "$result" != "BENCH PASS" ]; then
  status=1
fi
if [ $status -eq 0 ]; then
  echo "PASS $check: LANE_GROUPS $groups"
else
  echo "FAIL $check: LANE_GROUPS $groups, see $log"
fi
exit $status
