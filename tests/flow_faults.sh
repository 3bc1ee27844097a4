#!/usr/bin/env bash
# ============================================================================
# flow_faults.sh: flow checks against damaged slice inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD

SOURCE=build/ciu_slice
BUDGET=flow/ciu_slice_budget.sdc
WORK=build/ci/faults
FAULT_JOBS=${FAULT_JOBS:-2}
TIME_LIMIT=900

# case              input                            check        code
CASES="
unmatched_port      tests/cases/unmatched_port.sdc   extra_sdc    1
no_egress_budget    egress_ports                     budget_sdc   20
bank_overlap        bank_overlap                     macros       22
table_r90           table_r90                        macros       22
vdd_open            vdd_open                         supplies     24
pin_edge            pin_edge                         floorplan    40
chain_cut           chain_cut                        chains       42
chains_joined       chains_joined                    chains       42
chain_clock         chain_clock                      chains       42
chains_unstitched   unstitched                       chains       42
chains_no_database  missing                          chains       44
"

rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
make_value() {
  make -s --no-print-directory --eval "print-$1: ; @echo \$($1)" "print-$1"
}

# The case's own build folder stands in for build/, so the project's own
# targets run on the bad input. make -o keeps the copied database as it is.
case_make() {
  local name=$1
  shift
  timeout "$TIME_LIMIT" make --no-print-directory NUM_CORES=1 BUILD_ROOT="$ROOT/$WORK/$name" "$@"
}

# tests/flow_faults.tcl with the environment that make gives the slice stages
check_session() {
  local name=$1 check=$2
  case_make "$name" -o "$ROOT/$WORK/$name/ciu_slice/5_1_gpl.odb" --eval "flow-fault: ; \
    cd \$(ROOT) && env DESIGN=\$(SLICE) BUILD_DIR=\$(SLICE_BUILD) \$(SLICE_SETTINGS) \
    FAULT_CHECK='$check' \$(OPENROAD) -no_init -no_splash -threads 1 -exit tests/flow_faults.tcl" \
    flow-fault
}

# Global placement on the CI's power grid database, with the SDC files given
global_place() {
  local name=$1
  shift
  ln -s "$ROOT/$SOURCE/4_pdn.odb" "$WORK/$name/ciu_slice/4_pdn.odb"
  case_make "$name" -o "$ROOT/$WORK/$name/ciu_slice/4_pdn.odb" SLICE_SDC="$*" slice-gpl
}

# The slice's budget file without its lines that name a word. OpenSTA's
# unset_output_delay leaves the ports looking constrained to check_setup, so
# the lines are taken out of a copy instead.
budget_without() {
  local name=$1 word=$2
  grep -v -w "$word" "$BUDGET" > "$WORK/$name/budget.sdc"
  if cmp -s "$BUDGET" "$WORK/$name/budget.sdc"; then
    echo "$BUDGET does not name $word"
    return 1
  fi
}

damage() {
  local name=$1 fault=$2 database=${3:-5_1_gpl.odb}
  env FAULT="$fault" FAULT_SOURCE="$SOURCE/$database" FAULT_DB="$WORK/$name/ciu_slice/$database" \
    timeout "$TIME_LIMIT" openroad -no_init -no_splash -threads 1 -exit tests/cases/damage_slice.tcl
}

# The scan check on the case's stitched slice: a damaged copy of CI's, the
# globally placed slice without chains, or no database at all
chain_check() {
  local name=$1 input=$2
  mkdir -p "$WORK/$name/ciu_slice/ci"
  case $input in
    unstitched) cp "$SOURCE/5_1_gpl.odb" "$WORK/$name/ciu_slice/ci/5_1_chains.odb" ;;
    missing)    ;;
    *)          damage "$name" "$input" ci/5_1_chains.odb ;;
  esac || return
  case_make "$name" -o "$ROOT/$WORK/$name/ciu_slice/ci/5_1_chains.odb" flow-ci-chains
}

# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
# A case passes when its check stops with an error of its own code.
run_case() {
  local name=$1 input=$2 check=$3 code=$4
  local log=$WORK/$name.log
  local tag
  tag=$(printf 'ERROR FLW-%04d' "$code")
  mkdir -p "$WORK/$name/ciu_slice"

  {
    case $check in
      extra_sdc)
        global_place "$name" $(make_value SLICE_SDC) "$input"
        ;;
      budget_sdc)
        budget_without "$name" "$input" &&
          global_place "$name" $(make_value SLICE_SDC | sed "s|$BUDGET|$WORK/$name/budget.sdc|")
        ;;
      macros)
        damage "$name" "$input" && check_session "$name" check_macros
        ;;
      supplies)
        damage "$name" "$input" && check_session "$name" "check_supplies 0"
        ;;
      floorplan)
        damage "$name" "$input" && case_make "$name" -o "$ROOT/$WORK/$name/ciu_slice/5_1_gpl.odb" flow-ci-floorplan
        ;;
      chains)
        chain_check "$name" "$input"
        ;;
    esac
  } > "$log" 2>&1
  local status=$?

  # A stage's own log holds the tool's error, the case log the make output
  if [ "$status" -ne 0 ] && grep -rqs -F "[$tag]" "$log" "$WORK/$name/ciu_slice/logs"; then
    echo "PASS  $name: $tag" > "$WORK/$name.result"
  elif [ "$status" -eq 0 ]; then
    echo "FAIL  $name: the check passed on a bad input" > "$WORK/$name.result"
  else
    echo "FAIL  $name: stopped without $tag (exit $status, see $log)" > "$WORK/$name.result"
  fi
  cat "$WORK/$name.result"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
for needed in "$SOURCE/4_pdn.odb" "$SOURCE/5_1_gpl.odb" "$SOURCE/ci/5_1_chains.odb"; do
  if [ ! -f "$needed" ]; then
    echo "FAIL  $needed is missing: make flow-ci first"
    exit 1
  fi
done

names=()
while read -r name input check code; do
  [ -n "$name" ] || continue
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$FAULT_JOBS" ]; do
    wait -n
  done
  run_case "$name" "$input" "$check" "$code" &
done <<< "$CASES"
wait

failed=0
for name in "${names[@]}"; do
  grep -qs '^PASS' "$WORK/$name.result" || failed=$((failed + 1))
done
echo "${#names[@]} faults, $((${#names[@]} - failed)) caught, $failed missed"
[ "$failed" -eq 0 ]
