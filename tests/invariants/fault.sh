#!/usr/bin/env bash
# ============================================================================
# fault.sh: the invariant bench must fail on RTL with a broken copy
# ============================================================================
# fault.sh OUT: copies of the RTL, each with one fault, must each fail
# run.sh with the message named: a duplicated register made wrong (the
# release count's spend case compared with zero; a bank's copy of
# buffer_valid loaded from the accepted beat), and the release queue's
# order broken (the tail moved into the head while table rows are held; a
# full tail written over the oldest row).
set -uo pipefail
cd "$(dirname "$0")/../.."
out=$1
rm -rf "$out"
mkdir -p "$out"
status=0

fault() {
  local name=$1 file=$2 from=$3 to=$4 says=$5
  local copy=$out/$name/rtl
  mkdir -p "$out/$name"
  cp -r rtl "$copy"
  sed -i "s/$from/$to/" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "FAIL fault test $name: the edit did not apply to $file"
    status=1
    return
  fi
  checks/expect_failure.sh "$name" "$says" "$out/$name/run.log" \
    tests/invariants/run.sh "$out/$name/bench" "$copy" || status=1
}

fault release_nonzero slice/ciu_dwrr.sv \
  "2'b10:   release_nonzero <= release_credits != RELEASE_BITS'(1);" \
  "2'b10:   release_nonzero <= release_credits != RELEASE_BITS'(0);" \
  "release_nonzero differs from release_credits"
fault buffer_valid_copy slice/ciu_cbuf.sv \
  "buffer_valid_copy <= buffer_load;" \
  "buffer_valid_copy <= beat_accept;" \
  "copy of buffer_valid differs"
fault release_move_early slice/ciu_release_queue.sv \
  "assign move       = head_done \& rows_empty \& ~fetch_wait" \
  "assign move       = head_done \& ~fetch_wait" \
  "release queue sent slot"
fault release_spill_row slice/ciu_release_queue.sv \
  "assign table_row        = spill ? write_row" \
  "assign table_row        = spill ? read_row" \
  "release queue sent slot"
exit $status
