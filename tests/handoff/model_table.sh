#!/usr/bin/env bash
# Timing-model table on the hand-off models, then on a bad copy of them
# Usage: tests/handoff/model_table.sh models-folder work-folder run
set -u
cd "$(dirname "$0")/../.."

models=$1
work=$2
run=$3
bad_case=tests/cases/handoff/model_no_sample_setup.lib
expected="courser_fft_long_range_tt.lib: no setup arc on any sample_\* input against clk_lr"

rm -rf "$work"
mkdir -p "$work/bad_lib"

# Real models
if ! python3 scripts/model_table.py "$models" "$work/model_table.rst" --run "$run"; then
  echo "FAIL check-model-table: the table of $models was not written"
  exit 1
fi

# The models are copied, never linked, so that nothing here can write
# through to the hand-off.
if ! cp "$models"/courser_fft_*.lib "$work/bad_lib/" || ! cp "$bad_case" "$work/bad_lib/courser_fft_long_range_tt.lib"; then
  echo "FAIL check-model-table: the bad case could not be set up"
  exit 1
fi
if python3 scripts/model_table.py "$work/bad_lib" "$work/bad.rst" --run "$run" > "$work/bad.log" 2>&1; then
  echo "FAIL check-model-table: $bad_case passed"
  exit 1
fi
cat "$work/bad.log"
if ! grep -q "^FAIL model table: $expected\$" "$work/bad.log"; then
  echo "FAIL check-model-table: $bad_case failed, but not on the sample inputs' setup"
  exit 1
fi
echo "PASS check-model-table: the models of run $run give a table, and $bad_case fails"
