#!/usr/bin/env bash
# ============================================================================
# dwrr_select.sh: the grant select's rewrite proved equal to its former RTL
# ============================================================================
# dwrr_select.sh OUT [RTL_FILE]: proves with Yosys (equiv_make, equiv_simple,
# equiv_induct) that ciu_dwrr in RTL_FILE (rtl/slice/ciu_dwrr.sv by default)
# has the same outputs and register inputs as ciu_dwrr at commit 8bce812,
# the last one that selected the granted fields behind the one-hot pick.
# Both keep the same registers, so the proof pairs them by name. Passes
# only on Yosys's "Equivalence successfully proven!" line; a missing file,
# a Yosys error or any unproven cell fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=$1
gate=${2:-rtl/slice/ciu_dwrr.sv}
reference=8bce812
command -v yosys > /dev/null || { echo "FAIL dwrr-equiv: yosys is missing"; exit 1; }
[ -f "$gate" ] || { echo "FAIL dwrr-equiv: $gate is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
if ! git show "$reference:rtl/slice/ciu_dwrr.sv" > "$out/gold.sv" 2> "$out/git.log"; then
  echo "FAIL dwrr-equiv: commit $reference's ciu_dwrr is not in this clone's history"
  exit 1
fi
sed -i 's/^module ciu_dwrr$/module ciu_dwrr_gold/' "$out/gold.sv"
grep -q '^module ciu_dwrr_gold$' "$out/gold.sv" || { echo "FAIL dwrr-equiv: no module line in the reference"; exit 1; }
cat > "$out/equiv.ys" <<SCRIPT
read_slang rtl/lib/ciu_pkg.sv $out/gold.sv $gate --top ciu_dwrr_gold --top ciu_dwrr
rename ciu_dwrr_gold gold
rename ciu_dwrr gate
proc
opt_clean
delete t:\$check t:\$assert
async2sync
dffunmap
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
SCRIPT
timeout 900 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1
code=$?
if [ "$code" -eq 0 ] && grep -q 'Equivalence successfully proven!' "$out/equiv.log"; then
  echo "PASS dwrr-equiv: $(grep -m 1 'are proven and' "$out/equiv.log" | sed 's/^ *//') (against commit $reference)"
else
  grep -m 3 'unproven\|ERROR' "$out/equiv.log"
  echo "FAIL dwrr-equiv: not proven (exit $code, log $out/equiv.log)"
  exit 1
fi
