#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Icarus.
# Usage: tests/scan_shift/run.sh NETLIST(.v or .odb) CHAIN_REPORT [build folder]
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAIN_REPORT [build folder]"
  echo "FAIL check-scan: no netlist or chain report given"
  exit 1
fi
netlist=$1
report=$2
out=${3:-build/checks/scan}
bench=tests/scan_shift/scan_shift_tb.sv
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$(ls $kit/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_RVT_TT_*.v 2>/dev/null)
macros="tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x21.sv tb/macros/fakeram7_256x34.sv tb/macros/fakeregfile_128x64.sv"

for file in "$netlist" "$report" $bench tests/scan_shift/prepare_netlist.py $macros; do
  if [ ! -f "$file" ]; then
    echo "FAIL check-scan: missing $file"
    exit 1
  fi
done
if [ $(echo $cells | wc -w) -ne 5 ]; then
  echo "FAIL check-scan: the kit's RVT cell models are not all in $kit"
  exit 1
fi
mkdir -p "$out"

# A database is written out as Verilog first
if [[ "$netlist" == *.odb ]]; then
  verilog="$out/$(basename "$netlist" .odb).v"
  if ! DB="$netlist" NETLIST="$verilog" openroad -no_init -no_splash -threads 4 -exit \
      tests/scan_shift/write_netlist.tcl > "$out/write_netlist.log" 2>&1; then
    tail -5 "$out/write_netlist.log"
    echo "FAIL check-scan: cannot write a netlist from $netlist"
    exit 1
  fi
  netlist=$verilog
fi

if ! python3 tests/scan_shift/prepare_netlist.py "$netlist" "$out/netlist_rvt.v"; then
  echo "FAIL check-scan: cannot read $netlist"
  exit 1
fi

# Chain lengths from the table of the report, checked against its listing.
# Every listed element is a scan flop that links QN to SI, so a chain inverts
# once per flop; the report must say so.
if ! grep -q 'inverts at every flop' "$report"; then
  echo "FAIL check-scan: $report does not state the chain polarity"
  exit 1
fi
plusargs=$(awk '
  /^[0-9]+ +[0-9]+ +[0-9.]+ / { table[$1] = $2 }
  /^chain [0-9]+: / { chain = $2; sub(":", "", chain); listed[chain] = 0; next }
  /^  / && chain != "" && $1 !~ /^scan_out/ { listed[chain]++ }
  END {
    for (i = 0; i < 8; i++) {
      if (!(i in table) || table[i] != listed[i]) { print "MISMATCH " i " " table[i] " " listed[i]; exit }
      printf "+length%d=%d +invert%d=%d ", i, table[i], i, table[i] % 2
    }
  }' "$report")
if [ -z "$plusargs" ] || [[ "$plusargs" == MISMATCH* ]]; then
  echo "FAIL check-scan: the chain table and listing of $report disagree ($plusargs)"
  exit 1
fi
echo "chains: $plusargs"

if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb $bench "$out/netlist_rvt.v" $macros $cells \
    2> "$out/iverilog.log"; then
  grep -v 'sorry: ifnone' "$out/iverilog.log" | head -20
  echo "FAIL check-scan: the netlist does not compile (see $out/iverilog.log)"
  exit 1
fi
log="$out/scan_shift.log"
vvp -n "$out/scan_shift.vvp" $plusargs > "$log" 2>&1
grep -E '^(shifting|chain|PASS|FAIL)' "$log"
if tail -3 "$log" | grep -q '^PASS scan_shift'; then
  echo "PASS check-scan: $1"
  exit 0
fi
echo "FAIL check-scan: see $log"
exit 1
