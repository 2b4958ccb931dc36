#!/usr/bin/env bash
# Four-state reset check of the whole top in Icarus.
# Usage: tests/reset_x/run.sh [build folder]
set -u
cd "$(dirname "$0")/../.."

out=${1:-build/checks/reset_x}
bench=${BENCH:-tests/reset_x/reset_x_tb.sv}
. tests/common/bench.sh || { echo "FAIL reset_x: no tests/common/bench.sh"; exit 1; }
liberty="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz $platform/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
macros="fakeram_256x64 fakeram7_64x21 fakeram7_256x34 fakeregfile_128x64"
macro_models=$(for macro in $macros; do printf 'tb/macros/%s.sv ' "$macro"; done)
rtl=$(rtl_files)

if [ -z "$rtl" ]; then
  echo "FAIL reset_x: no RTL file list"
  exit 1
fi
require_files reset_x $bench $rtl tests/common/harness.svh tests/common/ahb_manager.svh $liberty $rvt_cells \
  $macro_models
mkdir -p "$out"

# Icarus cannot parse some of the RTL, so yosys elaborates it first. proc
# turns every branch into a mux, so an unknown select stays unknown, and
# bwmuxmap writes the bitwise muxes, which Icarus lacks, as gates. The kit
# cells and the macros stay black boxes and simulate from their models.
read_cells=$(for lib in $liberty; do printf 'read_liberty -lib %s; ' "$lib"; done)
blackboxes=$(for macro in $macros; do printf -- '--blackboxed-module %s ' "$macro"; done)
if ! yosys -q -l "$out/yosys.log" -p "$read_cells read_slang $rtl $macro_models --top courser_fft $blackboxes; \
    hierarchy -top courser_fft; proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $out/courser_fft_elab.v" \
    > /dev/null 2>&1; then
  tail -20 "$out/yosys.log"
  echo "FAIL reset_x: yosys cannot elaborate the RTL (see $out/yosys.log)"
  exit 1
fi

# Icarus does not support ifnone on edge paths in the kit's specify blocks,
# and the cells have no delays in this run.
if ! iverilog -g2012 -I tests/common -o "$out/reset_x.vvp" -s reset_x_tb "$bench" "$out/courser_fft_elab.v" \
    $macro_models $rvt_cells 2> "$out/iverilog.log"; then
  grep -v 'sorry: ifnone' "$out/iverilog.log" | head -20
  echo "FAIL reset_x: the bench does not compile (see $out/iverilog.log)"
  exit 1
fi

log="$out/reset_x.log"
vvp -n "$out/reset_x.vvp" ${PLUSARGS:-} > "$log" 2>&1
grep -E '^(ERROR [0-9]|[0-9]+ ps: checking|[0-9]+ output checks|m_axis_tlast unknown|engine reset|fabric reset|PASS|FAIL)' "$log" | head -40

# The units' assertions may fail while every flop is still unknown; any
# failure after the checks are armed counts.
armed=$(sed -n 's/^ARMED \([0-9]*\)$/\1/p' "$log")
times=$(grep -A1 '^ERROR: .*courser_fft_elab.v' "$log" | sed -n 's/.*Time: \([0-9]*\).*/\1/p')
early=$(echo "$times" | awk -v armed="${armed:-0}" 'NF && $1 < armed' | wc -l)
late=$(echo "$times" | awk -v armed="${armed:-0}" 'NF && $1 >= armed' | wc -l)
echo "unit assertions failing: $early before the checks were armed, $late after"
status=0
if ! grep -q '^PASS reset_x' "$log" || [ -z "$armed" ]; then
  status=1
fi
if [ "$late" -ne 0 ]; then
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS check-reset-x"
else
  echo "FAIL check-reset-x: see $log"
fi
exit $status
