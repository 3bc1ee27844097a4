#!/usr/bin/env bash
# ============================================================================
# access_retry.sh: the routing stages' retry on DRT-1231, on stand-in stages
# ============================================================================
# flow/scripts/access_retry.sh runs a stand-in for a routing stage that
# stops with the router's DRT-1231 line on each pin that its list lacks.
# Four cases: two stops and then a pass (pin mode, the list grows by both
# pins as the router names them); an instance-mode stop, whose instance is
# listed; a second stop on a listed pin, which must fail; a stage failing
# otherwise, which must fail at once.
set -uo pipefail
cd "$(dirname "$0")/.."
WORK=build/ci/access_retry
rm -rf "$WORK"
mkdir -p "$WORK"
# ACCESS_RETRY names another copy of the wrapper (to see the test fail on a
# broken one)
RETRY=${ACCESS_RETRY:-flow/scripts/access_retry.sh}

# The stand-in: stops on the first pin of STOP_PINS that LIST_VAR's list
# lacks; STAGE_FAIL=1 fails without the router's line
cat > "$WORK/stage.sh" <<'STAGE'
#!/usr/bin/env bash
set -f
list=${!LIST_VAR:-}
[ "${STAGE_FAIL:-0}" = 1 ] && { echo "[ERROR GRT-0116] global route failed"; exit 1; }
for pin in $STOP_PINS; do
  name=$pin
  [ "$LIST_VAR" = ECO_PAD_INSTANCES ] && name=${pin%/*}
  case " $list " in
    *" $name "*) ;;
    *) echo "[ERROR DRT-1231] Pin $pin does not have access point"; exit 1 ;;
  esac
done
echo "routed with $LIST_VAR=$list"
STAGE
chmod +x "$WORK/stage.sh"

failed=0
check() {
  local name=$1 want=$2 got=$3 text=$4
  if [ "$want" = "$got" ]; then
    echo "PASS  $name: $text"
  else
    echo "FAIL  $name: expected $want, got $got ($text)"
    failed=1
  fi
}

pins='stream_length\[92\]$_DFF_P_/SE u_egress.entries\[106\]$_DFF_P_/SI'

# Two stops, then a pass
env FIX_PIN_NETS= LIST_VAR=FIX_PIN_NETS STOP_PINS="$pins" \
  bash "$RETRY" FIX_PIN_NETS pin "$WORK/two.log" "$WORK/stage.sh" 2> "$WORK/two.err"
status=$?
routed=$(grep -c "^routed with FIX_PIN_NETS=$(printf '%s' "$pins" | sed 's/[][\\$.*^]/\\&/g')\$" "$WORK/two.log")
check two_stops "0 1 2" "$status $routed $(ls "$WORK"/two.log.* | wc -l)" "exit, the last attempt's list, logs kept"

# Instance mode: the instance is listed, not the pin
env ECO_PAD_INSTANCES= LIST_VAR=ECO_PAD_INSTANCES STOP_PINS='stream_length\[92\]$_DFF_P_/SE' \
  bash "$RETRY" ECO_PAD_INSTANCES instance "$WORK/instance.log" "$WORK/stage.sh" 2> "$WORK/instance.err"
status=$?
check instance "0" "$status" "$(tail -n 1 "$WORK/instance.log")"

# A stop on a pin already listed fails
env FIX_PIN_NETS='stream_length\[92\]$_DFF_P_/SE' LIST_VAR=NOT_SET STOP_PINS='stream_length\[92\]$_DFF_P_/SE' \
  bash "$RETRY" FIX_PIN_NETS pin "$WORK/again.log" "$WORK/stage.sh" 2> "$WORK/again.err"
status=$?
check listed_again "1" "$status" "$(tail -n 1 "$WORK/again.log")"

# Any other failure fails at once
env FIX_PIN_NETS= LIST_VAR=FIX_PIN_NETS STOP_PINS= STAGE_FAIL=1 \
  bash "$RETRY" FIX_PIN_NETS pin "$WORK/other.log" "$WORK/stage.sh" 2> "$WORK/other.err"
status=$?
check other_failure "1 0" "$status $(ls "$WORK"/other.log.* 2>/dev/null | wc -l)" "exit and no retry"

exit "$failed"
