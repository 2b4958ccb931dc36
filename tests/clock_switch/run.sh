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
mux_bench=tests/clock_switch/mux_reset_tb.sv
check=check-switch${NETLIST+-netlist}
. tests/common/bench.sh || { echo "FAIL $check: no tests/common/bench.sh"; exit 1; }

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
  cells=$(ls $stdcells/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_*.v 2>/dev/null)
  design=$out/netlist_rvt.v
  inputs="$netlist tests/scan_shift/prepare_netlist.py tests/clock_switch/sequential_cells.v"
else
  cells=$rvt_cells
  design=$(rtl_files)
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

require_files $check $bench $inputs tests/common/harness.svh tests/common/ahb_manager.svh tests/common/clk_eng_checks.svh \
  tb/macros/*.sv $cells
if [ -n "$netlist" ]; then
  if [ $(echo $cells | wc -w) -ne 4 ]; then
    echo "FAIL $check: the kit's RVT cell models are not all in $stdcells"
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

verilate $check "the bench" "$out/build.log" --top-module clock_switch_tb --Mdir "$out/obj" -o clock_switch \
  $bench $design tb/macros/*.sv $cells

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
  verilate $check "the clock mux bench" "$out/mux_build.log" --top-module mux_reset_tb --Mdir "$out/mux_obj" \
    -o mux_reset $mux_bench $mux_design $cells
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
