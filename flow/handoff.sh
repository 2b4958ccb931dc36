#!/usr/bin/env bash
# Hand-off views of the final layout: flow/handoff.sh [final folder] [hand-off folder]
set -u
cd "$(dirname "$0")/.."

final=${1:-build/flow/final}
out=${2:-build/handoff}
design=courser_fft
modes="long_range short_range scan_shift"
corners="ss tt ff"
run=${LAYOUT_RUN:-}

# The layout must exist already. This script never runs the flow.
if [ -z "$run" ]; then
  echo "FAIL handoff: set LAYOUT_RUN to the run and commit of the layout, e.g. 'r05 (commit 1234567)'"
  exit 1
fi
for file in $final/6_final.odb $final/6_final.gds; do
  if [ ! -f "$file" ]; then
    echo "FAIL handoff: no $file; build the layout first (make final)"
    exit 1
  fi
done

# session name, command...: one tool run with its own log
session() {
  local name=$1
  shift
  echo "handoff: $name"
  if ! HANDOFF_DIR=$out "$@" > "$out/logs/$name.log" 2>&1; then
    tail -5 "$out/logs/$name.log"
    echo "FAIL handoff: $name (see $out/logs/$name.log)"
    exit 1
  fi
}

# Run-time copies of the kit's views go beside the hand-off, not into it
rm -rf "$out" "$out.work"
mkdir -p "$out/logs"
cp "$final/6_final.gds" "$out/$design.gds"
cp "$final/6_final.odb" "$out/$design.odb"

session views openroad -no_init -no_splash -threads 4 -exit flow/handoff.tcl

for mode in $modes; do
  session sdc_$mode env HANDOFF_STEP=sdc HANDOFF_MODE=$mode HANDOFF_CORNER=tt \
    sta -no_init -no_splash -exit flow/handoff_timing.tcl
done
for mode in $modes; do
  for corner in $corners; do
    session model_${mode}_$corner env HANDOFF_STEP=model HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
      sta -no_init -no_splash -exit flow/handoff_timing.tcl
  done
done

if ! python3 scripts/pin_order.py "$out/pin_shapes.csv" "$out" --run "$run"; then
  echo "FAIL handoff: pin order"
  exit 1
fi

(cd "$out" && find . -type f ! -path './logs/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)
echo "PASS handoff: views in $out"
