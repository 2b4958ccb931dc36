#!/usr/bin/env bash
# Clock switching test of the whole top in Verilator.
# Usage: tests/clock_switch/run.sh [build folder] [seed ...]
set -u
cd "$(dirname "$0")/../.."

out=${1:-build/checks/clock_switch}
shift || true
seeds=${*:-1 2}
bench=${BENCH:-tests/clock_switch/clock_switch_tb.sv}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
if [ -z "$rtl" ]; then
  echo "FAIL clock_switch: no RTL file list"
  exit 1
fi

for file in $bench $rtl tb/macros/*.sv $cells; do
  if [ ! -f "$file" ]; then
    echo "FAIL clock_switch: missing $file"
    exit 1
  fi
done

mkdir -p "$out"
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --top-module clock_switch_tb --Mdir "$out/obj" -o clock_switch \
    $bench $rtl tb/macros/*.sv $cells > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL clock_switch: the bench does not build (see $out/build.log)"
  exit 1
fi

# Every flop starts random, as at power-up
status=0
for seed in $seeds; do
  log="$out/seed$seed.log"
  "$out/obj/clock_switch" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    ${PLUSARGS:-} > "$log" 2>&1
  grep -E '^(seed|ERROR|[0-9]+ (switches|clk_eng|pixels)|PASS|FAIL)' "$log" | head -30
  if ! tail -5 "$log" | grep -q '^PASS clock_switch'; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS check-switch: seeds $seeds"
else
  echo "FAIL check-switch: see $out/seed*.log"
fi
exit $status
