# Shell functions of the own checks' run scripts, sourced at the top of the repository

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
stdcells=$platform/verilog/stdcell
rvt_cells="$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $stdcells/asap7sc7p5t_AO_RVT_TT_201020.v"

# RTL_FILES, or the file list in design.json
rtl_files() {
  printf '%s\n' "${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}"
}

# require_files check file ...
require_files() {
  local check=$1 file
  shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $check: missing $file"
      exit 1
    fi
  done
}

# verilate check what log option ... file ...
# Every flop and memory word can start random, as at power-up, with
# +verilator+rand+reset+2 at run time.
verilate() {
  local check=$1 what=$2 log=$3
  shift 3
  if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
      +incdir+tests/common "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "FAIL $check: $what does not build (see $log)"
    exit 1
  fi
}
