#!/usr/bin/env bash
# Clock switching test of the whole top in Verilator, from the RTL or, with
# NETLIST set, from a netlist of the block.
# Usage: [NETLIST=netlist.v] tests/clock_switch/run.sh [build folder] [seed ...]
set -u
cd "$(dirname "$0")/../.."

out=${1:-build/checks/clock_switch}
shift || true
seeds=${*:-1 2}
bench=${BENCH:-tests/clock_switch/clock_switch_tb.sv}
netlist=${NETLIST-}
seconds=${SECONDS_PER_SEED:-3600}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Design sources
if [ -n "${NETLIST+set}" ]; then
  check=check-switch-netlist
  if [ -z "$netlist" ]; then
    echo "FAIL $check: no netlist given"
    exit 1
  fi
  cells=$(ls $kit/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_*.v 2>/dev/null)
  design=$out/netlist_rvt.v
  inputs="$netlist tests/scan_shift/prepare_netlist.py tests/clock_switch/sequential_cells.v"
else
  check=check-switch
  cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  design=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
  inputs=$design
  if [ -z "$design" ]; then
    echo "FAIL $check: no RTL file list"
    exit 1
  fi
fi

for file in $bench $inputs tb/macros/*.sv $cells; do
  if [ ! -f "$file" ]; then
    echo "FAIL $check: missing $file"
    exit 1
  fi
done
if [ -n "$netlist" ]; then
  if [ $(echo $cells | wc -w) -ne 4 ]; then
    echo "FAIL $check: the kit's RVT cell models are not all in $kit"
    exit 1
  fi
  cells="$cells tests/clock_switch/sequential_cells.v"
fi
mkdir -p "$out"

# The bench reads clk_eng by name, which the flat netlist keeps as the net
# that the clock mux's OR drives, at the root of the clock tree.
if [ -n "$netlist" ]; then
  if ! python3 tests/scan_shift/prepare_netlist.py "$netlist" "$design.new"; then
    echo "FAIL $check: cannot read $netlist"
    exit 1
  fi
  # An unchanged netlist keeps its date, so Verilator skips the rebuild
  if cmp -s "$design.new" "$design"; then
    rm "$design.new"
  else
    mv "$design.new" "$design"
  fi
  if ! grep -q '^ *wire clk_eng;' "$design" || ! grep -q '\.Y(clk_eng)' "$design"; then
    echo "FAIL $check: $netlist has no net clk_eng driven by the clock mux"
    exit 1
  fi
fi

if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --top-module clock_switch_tb --Mdir "$out/obj" -o clock_switch \
    $bench $design tb/macros/*.sv $cells > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL $check: the bench does not build (see $out/build.log)"
  exit 1
fi

# Every flop starts random, as at power-up
status=0
for seed in $seeds; do
  log="$out/seed$seed.log"
  start=$(date +%s)
  timeout "$seconds" "$out/obj/clock_switch" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    ${PLUSARGS:-} > "$log" 2>&1
  code=$?
  grep -E '^(seed|ERROR|[0-9]+ (switches|clk_eng|pixels)|PASS|FAIL)' "$log" | head -30
  echo "seed $seed: $(( $(date +%s) - start )) s, exit code $code"
  if [ $code -eq 124 ]; then
    echo "seed $seed: stopped after $seconds s"
  fi
  if [ $code -ne 0 ] || ! tail -5 "$log" | grep -q '^PASS clock_switch'; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS $check: ${netlist:+$netlist, }seeds $seeds"
else
  echo "FAIL $check: see $out/seed*.log"
fi
exit $status
