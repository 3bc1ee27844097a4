#!/usr/bin/env bash
# ============================================================================
# access_retry.sh: a routing stage run again where a pin has no access point
# ============================================================================
# access_retry.sh VAR MODE LOG COMMAND...
#
# Runs COMMAND with its output in LOG. Where the detailed router stops with
# DRT-1231 (a pin without an access point, met on untouched pins beside the
# nets that an ECO or a metal repair routes again), the pin is added to the
# list in the environment variable VAR and the stage runs again, up to three
# more times: MODE pin adds the pin (instance/pin, FIX_PIN_NETS of
# route_fix.tcl, whose net is then routed again too), MODE instance adds
# its instance (ECO_PAD_INSTANCES of eco.tcl, padded before legalization).
# The log of each stopped attempt is kept as LOG.N. Any other failure, or a
# second stop on a pin already listed, fails the stage.
set -uo pipefail
set -f
var=$1 mode=$2 log=$3
shift 3
case $mode in
  pin|instance) ;;
  *) echo "access_retry.sh: mode $mode is neither pin nor instance" >&2; exit 2 ;;
esac
list=${!var:-}
rm -f "$log".[0-9]

for attempt in 1 2 3 4; do
  env "$var=$list" "$@" > "$log" 2>&1 && exit 0
  pin=$(grep -o -m 1 'ERROR DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $4}')
  if [ -z "$pin" ]; then
    exit 1
  fi
  name=$pin
  [ "$mode" = instance ] && name=${pin%/*}
  for listed in $list; do
    if [ "$listed" = "$name" ]; then
      echo "access_retry.sh: DRT-1231 again on $pin, whose $mode is listed in $var" >> "$log"
      exit 1
    fi
  done
  cp "$log" "$log.$attempt"
  list="${list:+$list }$name"
  echo "[access_retry] attempt $attempt stopped: $pin has no access point (DRT-1231); $var=$list" >&2
done
echo "access_retry.sh: four attempts stopped with DRT-1231; $var=$list" >> "$log"
exit 1
