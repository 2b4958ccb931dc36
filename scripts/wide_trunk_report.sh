#!/usr/bin/env bash
# clk_eng split at the tree stage with the trunk read as wide wire.
# Usage: scripts/wide_trunk_report.sh database work [r_scale c_scale [corners [modes]]]
# The default factors take M5, on which the flow estimates clock nets, to the
# wide M6 wire of the trunk budget (physical document, section Trunk budget).
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
work=$2
r_scale=${3:-0.123}
c_scale=${4:-1.166}
corners=${5:-"ss tt ff"}
modes=${6:-"long_range short_range"}
mkdir -p "$work"
if [ ! -f "$database" ]; then
  echo "FAIL wide_trunk_report: no database $database"
  exit 1
fi

# flow/clock_report.tcl reads a SPEF kept beside the SHA-256 of its database.
stem=$(basename "$database" .odb)
TREE_DATABASE=$database TREE_SPEF=$work/estimate.spef \
  openroad -no_init -no_splash -threads 4 -exit scripts/estimate_spef.tcl > "$work/estimate.log" 2>&1
python3 scripts/trunk_spef.py "$work/estimate.spef" "$work/$stem.spef" "$r_scale" "$c_scale"
sha256sum "$database" | cut -d' ' -f1 > "$work/$stem.spef.sha256"

missing=0
for mode in $modes; do
  echo "clk_eng in $mode, trunk R x $r_scale, C x $c_scale, ps"
  for corner in $corners; do
    CLOCK_STAGE=final CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DATABASE=$database CLOCK_WORK=$work \
      openroad -no_init -no_splash -threads 4 -exit flow/clock_report.tcl > "$work/${mode}_$corner.log" 2>&1 || true
    if ! grep -E "^$corner " "$work/${mode}_$corner.txt" 2>/dev/null; then
      echo "FAIL $mode $corner: no split, see $work/${mode}_$corner.log"
      missing=$((missing + 1))
    fi
  done
done
[ "$missing" -eq 0 ]
