#!/usr/bin/env bash
# ============================================================================
# signoff.sh: both levels to sign-off from a clean checkout
# ============================================================================
# Each level is routed, signed off once for its extracted parasitics,
# repaired by the ECO on them, filled, streamed and signed off in full; the
# top's ECO runs twice, the second time on the first one's parasitics. Where
# the last ECO's detailed route leaves violations, the metal repair
# (route_fix.tcl) routes the nets around them again. The
# slice comes first, because the top is built on its views. The project's
# own checks run last, on the outputs of the two full runs. Any failing step
# stops the sequence; a sign-off verdict other than PASS is reported and the
# sequence goes on, so that every report is written.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_THREADS=${FLOW_THREADS:-8}
SIGNOFF_THREADS=${SIGNOFF_THREADS:-6}
OUT=build/signoff
LOGS=build/signoff_logs
mkdir -p "$LOGS"

verdicts=()

step() {
  echo "== $*"
  "$@" || { echo "FAIL signoff sequence: '$*' failed"; exit 1; }
}

# Sign-off run into its own folder; the verdict line is kept
judge() {
  local name=$1 folder=$2
  shift 2
  echo "== signoff run signoff/$name.toml $* --out $folder"
  signoff run "signoff/$name.toml" "$@" --out "$folder" -j "$SIGNOFF_THREADS" \
    > "$LOGS/$(basename "$folder").txt" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$LOGS/$(basename "$folder").txt" | tail -n 1)
  [ -n "$verdict" ] || verdict="SIGNOFF ERROR (no verdict line)"
  echo "$name $*: $verdict"
  verdicts+=("$name $*: $verdict")
  [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN|FAIL|PARTIAL) ]] || { echo "FAIL signoff sequence: $name did not run"; exit 1; }
}

make_level() {
  step make --no-print-directory NUM_CORES="$FLOW_THREADS" "$@"
}

# Violations in a detailed route's marker report; a missing report stops
# the sequence
markers() {
  [ -f "$1" ] || { echo "FAIL signoff sequence: no marker report $1" >&2; return 1; }
  grep -c 'violation type' "$1" || true
}

# Metal repair after a level's last ECO: route_fix.tcl where the ECO's route
# left violations, and for the slice a second, narrower pass where the first
# left some; the stage with the fewest is filled. Prints the stage.
repair_route() {
  local level=$1 eco=$2 best=$2 count fixed
  count=$(markers "build/$level/reports/${eco}_drc.rpt") || return 1
  if [ "$level" = ciu_slice ] && [ "$count" -gt 0 ]; then
    make_level slice-fix >&2
    fixed=$(markers build/ciu_slice/reports/6_5_fix_drc.rpt) || return 1
    [ "$fixed" -le "$count" ] && best=6_5_fix && count=$fixed
    if [ "$best" = 6_5_fix ] && [ "$count" -gt 0 ]; then
      make_level slice-fix2 >&2
      fixed=$(markers build/ciu_slice/reports/6_5_fix2_drc.rpt) || return 1
      [ "$fixed" -le "$count" ] && best=6_5_fix2
    fi
  elif [ "$level" = ciu_top ] && [ "$count" -gt 0 ]; then
    make_level TOP_FIX_SOURCE="$eco" top-fix >&2
    fixed=$(markers build/ciu_top/reports/6_6_fix_drc.rpt) || return 1
    [ "$fixed" -le "$count" ] && best=6_6_fix
  fi
  echo "$best"
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
make_level slice slice-route
make_level SLICE_FINAL_SOURCE=6_3_route slice-final slice-gds
make_level ABSTRACT_SOURCE=6_final slice-abstract
judge ciu_slice "$OUT/ciu_slice_routed" --only corners,parasitics,slack
# Every later make names the same parasitics: the ECO's stamp counts their
# sums, and a make without them would rewrite the stamp and run the ECO
# again on the kit's extraction.
export SLICE_ECO_SPEF_DIR="$OUT/ciu_slice_routed/parasitics"
make_level slice-eco
SLICE_FINAL=$(repair_route ciu_slice 6_4_eco) || exit 1
make_level SLICE_FINAL_SOURCE="$SLICE_FINAL" slice-final slice-gds
make_level ABSTRACT_SOURCE=6_final slice-abstract
judge ciu_slice "$OUT/ciu_slice" --record
# The top is built on views timed on the slice's sign-off parasitics
export SLICE_ABSTRACT_SPEF_DIR="$OUT/ciu_slice/parasitics"
make_level ABSTRACT_SOURCE=6_final slice-abstract

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
make_level top-route
make_level TOP_FINAL_SOURCE=6_3_route top-final top-gds
judge ciu_top "$OUT/ciu_top_routed" --only corners,parasitics,slack,clocks
export TOP_ECO_SPEF_DIR="$OUT/ciu_top_routed/parasitics"
make_level top-eco
make_level TOP_FINAL_SOURCE=6_4_eco top-final top-gds
# A second ECO pass on the first one's database and its own parasitics
judge ciu_top "$OUT/ciu_top_eco" --only corners,parasitics,slack
export TOP_ECO2_SPEF_DIR="$OUT/ciu_top_eco/parasitics"
make_level top-eco2
TOP_FINAL=$(repair_route ciu_top 6_5_eco2) || exit 1
make_level TOP_FINAL_SOURCE="$TOP_FINAL" top-final top-gds
judge ciu_top "$OUT/ciu_top" --record

# ----------------------------------------------------------------------------
# Own checks on the two full runs
# ----------------------------------------------------------------------------
own=0
for target in check-own check-scan-slice check-scan-top check-xprop; do
  echo "== make $target"
  make --no-print-directory "$target" > "$LOGS/$target.txt" 2>&1 || own=1
  grep -E '^(PASS|FAIL)' "$LOGS/$target.txt" | tail -n 20
done

echo
printf '%s\n' "${verdicts[@]}"
[ "$own" -eq 0 ] && echo "own checks: PASS" || echo "own checks: FAIL"
for verdict in "${verdicts[@]}"; do
  [[ $verdict =~ --record:\ SIGNOFF\ PASS$ ]] || [[ ! $verdict =~ --record ]] || own=1
done
exit "$own"
