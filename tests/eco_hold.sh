#!/usr/bin/env bash
# ============================================================================
# eco_hold.sh: the ECO's hold step at output ports, and its fault case
# ============================================================================
# tests/eco_hold.tcl on CI's globally placed slice, with the environment
# that make gives the slice stages: it must pass as the flow has it, and
# fail where the pin of a port is looked up by name (the fault case).
set -uo pipefail
cd "$(dirname "$0")/.."
WORK=build/ci/eco_hold
TIME_LIMIT=900
rm -rf "$WORK"
mkdir -p "$WORK"

if [ ! -f build/ciu_slice/5_1_gpl.odb ]; then
  echo "FAIL  build/ciu_slice/5_1_gpl.odb is missing: make slice-gpl first"
  exit 1
fi

session() {
  local case_file=$1
  timeout "$TIME_LIMIT" make --no-print-directory NUM_CORES=1 -o "$PWD/build/ciu_slice/5_1_gpl.odb" \
    --eval "eco-hold: ; cd \$(ROOT) && env DESIGN=\$(SLICE) BUILD_DIR=$PWD/$WORK \$(SLICE_SETTINGS) \
    ECO_HOLD_CASE='$case_file' \$(OPENROAD) -no_init -no_splash -threads 1 -exit tests/eco_hold.tcl" eco-hold
}

# The database is read from the test's folder, so that the slice's own
# reports stay as they are
ln -s "$PWD/build/ciu_slice/5_1_gpl.odb" "$WORK/5_1_gpl.odb"

failed=0
session "" > "$WORK/flow.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^PASS eco_hold' "$WORK/flow.log"; then
  grep '^PASS eco_hold' "$WORK/flow.log"
else
  echo "FAIL  eco_hold on the flow's hold step (exit $status, see $WORK/flow.log)"
  tail -n 20 "$WORK/flow.log"
  failed=1
fi

session "$PWD/tests/cases/eco_hold_by_name.tcl" > "$WORK/by_name.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && ! grep -q '^PASS eco_hold' "$WORK/by_name.log"; then
  echo "PASS  eco_hold_by_name: the test fails on the lookup by name (exit $status: $(grep -m1 -o 'ERROR [A-Z]*-[0-9]*' "$WORK/by_name.log"))"
else
  echo "FAIL  eco_hold_by_name: the test passed on the lookup by name"
  failed=1
fi
exit "$failed"
