#!/usr/bin/env bash
# ============================================================================
# ci.sh: checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Coverage and mutants run with the bench, which passes on both levels
BENCH_CHECKS=lock,design,bench,coverage,mutants

# Threads: the model tests 1, each bench run SIGNOFF_THREADS, the flow
# FLOW_THREADS: 15 in all with the defaults
FLOW_THREADS=${FLOW_THREADS:-6}
SIGNOFF_THREADS=${SIGNOFF_THREADS:-4}
SIDE_THREADS=$((FLOW_THREADS > SIGNOFF_THREADS + 1 ? FLOW_THREADS - SIGNOFF_THREADS : 1))

LOGS=build/ci
STEPS=(model_tests access_retry invariants top_bench slice_bench slice_flow floorplan_check eco_hold
       slice_early top_synth top_early flow_faults)

rm -rf "$LOGS"
mkdir -p "$LOGS"
started=$SECONDS

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Every step leaves its log and a status line (exit code, seconds). A step
# without a status line counts as failed.
report_step() {
  local name=$1 status seconds verdict=PASS
  read -r status seconds < "$LOGS/$name.status"
  [ "$status" -eq 0 ] || verdict=FAIL
  printf '%-4s  %-16s %5d s\n' "$verdict" "$name" "$seconds"
}

run_step() {
  local name=$1
  shift
  local start=$SECONDS status
  "$@" > "$LOGS/$name.log" 2>&1
  status=$?
  echo "$status $((SECONDS - start))" > "$LOGS/$name.status"
  report_step "$name"
  return "$status"
}

# A step whose inputs were not made cannot run, so it fails
skip_step() {
  local name=$1 reason=$2
  echo "not run: $reason" > "$LOGS/$name.log"
  echo "1 0" > "$LOGS/$name.status"
  report_step "$name"
  return 1
}

# The verdict is the last SIGNOFF line: PASS, OPEN or PARTIAL (which --only
# and --early give at best) passes, FAIL or ERROR or no verdict at all fails.
signoff_run() {
  local output status verdict
  output=$(signoff run "$@" 2>&1)
  status=$?
  printf '%s\n' "$output"
  verdict=$(grep -E '^SIGNOFF [A-Z]+' <<< "$output" | tail -n 1)
  echo "exit $status"
  [ "$status" -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# ----------------------------------------------------------------------------
# Slice flow and the checks on its databases
# ----------------------------------------------------------------------------
# Floorplan and scan checks, both run when one fails (make -k)
floorplan_check() {
  make --no-print-directory -k NUM_CORES=1 flow-ci &&
    cat build/ciu_slice/reports/check_floorplan.txt build/ciu_slice/reports/check_chains.txt
}

# The chain keeps to FLOW_THREADS: global placement, then the slice's early
# run beside the top's synthesis, then the top's early run beside the flow
# faults.
flow_chain() {
  if ! run_step slice_flow make --no-print-directory NUM_CORES="$FLOW_THREADS" slice-gpl; then
    for name in floorplan_check eco_hold slice_early top_synth top_early flow_faults; do
      skip_step "$name" "the slice flow failed"
    done
    return
  fi
  run_step floorplan_check floorplan_check
  # The ECO's hold step at output ports, on the same database
  run_step eco_hold bash tests/eco_hold.sh

  run_step slice_early signoff_run signoff/ciu_slice.toml \
    --early build/ciu_slice/5_1_gpl.odb --out "$LOGS/slice_early" -j "$SIGNOFF_THREADS" &
  local slice_early=$!
  # The top takes the slice as a black box of its Liberty view, which the
  # abstract gives from the placed database that CI has made.
  # The views first, then the top: the top's first stamp reads the SS view,
  # which a parallel make can reach before the view is written.
  run_step top_synth bash -c "make --no-print-directory -j $SIDE_THREADS NUM_CORES=1 \
    ABSTRACT_SOURCE=5_1_gpl slice-abstract && make --no-print-directory NUM_CORES=1 \
    ABSTRACT_SOURCE=5_1_gpl top-synth"
  local top_synth=$?
  wait "$slice_early"

  if [ "$top_synth" -eq 0 ]; then
    run_step top_early signoff_run signoff/ciu_top.toml \
      --early build/ciu_top/1_synth.v --out "$LOGS/top_early" -j "$SIGNOFF_THREADS" &
  else
    skip_step top_early "the top's synthesis failed"
  fi
  run_step flow_faults env FAULT_JOBS="$SIDE_THREADS" bash tests/flow_faults.sh
  wait
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The model tests, then the slice's register invariants and their fault
# tests, on one thread
{
  run_step model_tests python3 -m pytest -q -p no:cacheprovider model/test_ciu_model.py
  run_step access_retry bash tests/access_retry.sh
  run_step invariants make --no-print-directory check-invariants check-invariants-fault
} &
run_step top_bench signoff_run signoff/ciu_top.toml --only "$BENCH_CHECKS" \
  --out "$LOGS/top_bench" -j "$SIGNOFF_THREADS" &
run_step slice_bench signoff_run signoff/ciu_slice.toml --only "$BENCH_CHECKS" \
  --out "$LOGS/slice_bench" -j "$SIGNOFF_THREADS" &
flow_chain &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
echo
for name in "${STEPS[@]}"; do
  status=1
  [ -f "$LOGS/$name.status" ] && read -r status _ < "$LOGS/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  echo "---- $name: last lines of $LOGS/$name.log"
  tail -n 25 "$LOGS/$name.log" 2>/dev/null || echo "(no log)"
  echo
done
echo "total $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
