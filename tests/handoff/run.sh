#!/usr/bin/env bash
# Hand-off views read back in the tools that use them.
# Usage: tests/handoff/run.sh [hand-off folder] [work folder]
#
# Seen to fail on the views of run r03 with the abstract cut to its first
# 1,000 lines (the LEF parser's error), and with
# tests/cases/handoff/missing_pin.sdc in place of the long_range SDC (Warning
# 366, port 'sample_strobe' not found): integration notes, section Views and
# how to rebuild them.
set -u
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
work=${2:-build/checks/handoff}
design=courser_fft
modes="long_range short_range scan_shift"

# Every view present and not empty
views="$design.gds $design.lef $design.odb $design.v ${design}_supply.v $design.spef pins.csv pins.rst"
for mode in $modes; do
  views="$views sdc/$mode.sdc"
  for corner in ss tt ff; do
    views="$views lib/${design}_${mode}_$corner.lib"
  done
done
missing=0
for view in $views; do
  if [ ! -s "$handoff/$view" ]; then
    echo "FAIL handoff: no $handoff/$view"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "FAIL check-handoff: views missing, run make handoff"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
status=0

# step name, command...: fails on the exit status, and on any warning or
# error in the log but those listed below
#   Warning 198, TAPCELL: the tap cells have no Liberty view and are black boxes
#   ORD-2011: the supply netlist is linked against LEF alone
allowed='module TAPCELL_ASAP7_75t_[A-Z]+ not found|\[WARNING ORD-2011\]'
step() {
  local name=$1
  shift
  local log="$work/$name.log"
  HANDOFF_DIR=$handoff CHECK_DIR=$work "$@" > "$log" 2>&1
  local result=$?
  grep -E '^(pass|FAIL) ' "$log"
  local warnings
  warnings=$(grep -Ei '^(\[)?(warning|error)' "$log" | grep -Ev "$allowed")
  if [ -n "$warnings" ]; then
    echo "$warnings" | head -10
    echo "FAIL $name: $(echo "$warnings" | wc -l) warnings or errors (see $log)"
    status=1
  elif [ $result -ne 0 ]; then
    tail -5 "$log"
    echo "FAIL $name: exit status $result (see $log)"
    status=1
  fi
}

# Abstract with the routed database, then with each mode's timing models, in
# OpenROAD
step openroad openroad -no_init -no_splash -threads 4 -exit tests/handoff/read_back.tcl
for mode in $modes; do
  step "openroad_$mode" env HANDOFF_MODE=$mode openroad -no_init -no_splash -threads 4 -exit tests/handoff/read_back.tcl
done
if [ ! -s "$work/odb_instances.txt" ]; then
  echo "FAIL handoff: the database was not counted"
  echo "0" > "$work/odb_instances.txt"
  status=1
fi
step netlist openroad -no_init -no_splash -threads 4 -exit tests/handoff/read_back_netlist.tcl

# Each SDC on the final netlist in OpenSTA, with the parasitics read in the
# first session, then each timing model on its own
for mode in $modes; do
  if [ "$mode" = long_range ]; then
    step "sta_$mode" env HANDOFF_MODE=$mode HANDOFF_SPEF=1 sta -no_init -no_splash -exit tests/handoff/read_back_sta.tcl
  else
    step "sta_$mode" env HANDOFF_MODE=$mode sta -no_init -no_splash -exit tests/handoff/read_back_sta.tcl
  fi
  for corner in ss tt ff; do
    step "model_${mode}_$corner" env HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
      sta -no_init -no_splash -exit tests/handoff/read_back_models.tcl
  done
done

# GDS in KLayout, against the abstract's outline
size=$(awk '/^ *SIZE /{print $2, $4; exit}' "$handoff/$design.lef")
step gds ${PYTHON_EXE:-python3} tests/handoff/gds_top.py "$handoff/$design.gds" $design ${size:-0 0}

if [ $status -eq 0 ]; then
  echo "PASS check-handoff: every view of $handoff reads back"
else
  echo "FAIL check-handoff: see $work"
fi
exit $status
