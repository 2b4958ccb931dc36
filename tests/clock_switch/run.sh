#!/usr/bin/env bash
# Clock switching test of the whole top in Verilator, from the RTL or, with
# NETLIST set, from a netlist of the block, and on the RTL the engine reset
# case of the clock mux alone.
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
mux_bench=tests/clock_switch/mux_reset_tb.sv
check=check-switch${NETLIST+-netlist}

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $check: no $tool"
    exit 1
  fi
done

# Design sources
if [ -n "${NETLIST+set}" ]; then
  if [ -z "$netlist" ]; then
    echo "FAIL $check: no netlist given"
    exit 1
  fi
  cells=$(ls $kit/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_*.v 2>/dev/null)
  design=$out/netlist_rvt.v
  inputs="$netlist tests/scan_shift/prepare_netlist.py tests/clock_switch/sequential_cells.v"
else
  cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  design=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
  inputs=$design
  if [ -z "$design" ]; then
    echo "FAIL $check: no RTL file list"
    exit 1
  fi
  mux_design=$(for file in $design; do
    case $(basename "$file") in clock_mux.sv|sync_cell.sv|reset_sync.sv) echo "$file" ;; esac
  done)
  if [ $(echo $mux_design | wc -w) -ne 3 ]; then
    echo "FAIL $check: the RTL file list lacks clock_mux.sv, sync_cell.sv or reset_sync.sv"
    exit 1
  fi
  inputs="$design $mux_bench"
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

# Engine reset around a switch to clk_sr, on the clock mux alone
# The netlist is flat, so this case runs on the RTL only.
cases="seeds $seeds"
logs="$out/seed*.log"
if [ -n "$netlist" ]; then
  echo "mux_reset: not run, the netlist has no clock_mux module"
else
  cases="$cases and the clock mux's engine reset case"
  logs="$logs and $out/mux_reset.log"
  if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
      --top-module mux_reset_tb --Mdir "$out/mux_obj" -o mux_reset \
      $mux_bench $mux_design $cells > "$out/mux_build.log" 2>&1; then
    tail -20 "$out/mux_build.log"
    echo "FAIL $check: the clock mux bench does not build (see $out/mux_build.log)"
    exit 1
  fi
  seed=${seeds%% *}
  log="$out/mux_reset.log"
  start=$(date +%s)
  timeout "$seconds" "$out/mux_obj/mux_reset" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  code=$?
  grep -E '^(request_sr|offset|stale|ERROR|[0-9]+ (reset|stale|clk_eng)|PASS|FAIL)' "$log" | head -70
  echo "mux_reset, seed $seed: $(( $(date +%s) - start )) s, exit code $code"
  if [ $code -eq 124 ]; then
    echo "mux_reset: stopped after $seconds s"
  fi
  if [ $code -ne 0 ] || ! tail -5 "$log" | grep -q '^PASS mux_reset'; then
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "PASS $check: ${netlist:+$netlist, }$cases"
else
  echo "FAIL $check: see $logs"
fi
exit $status
