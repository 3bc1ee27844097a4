#!/usr/bin/env bash
# ============================================================================
# run.sh: the slice's register invariants under random inputs
# ============================================================================
# run.sh OUT [RTL_DIR]: builds tests/invariants/ciu_invariants_tb.sv with
# Verilator on the slice RTL (rtl/, or a copy under RTL_DIR) and runs it
# with two seeds. Passes only when every run prints INVARIANTS PASS and no
# assertion fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=$1
rtl=${2:-rtl}
command -v verilator > /dev/null || { echo "FAIL invariants: verilator is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
sources=("$rtl/lib/ciu_pkg.sv" "$rtl/lib/ciu_clock_gate.sv" "$rtl/lib/ciu_sram_cbuf.sv"
         models/fakeram_256x128.sv models/fakeram7_128x64.sv "$rtl/slice/ciu_dwrr.sv"
         "$rtl/slice/ciu_cbuf.sv" "$rtl/slice/ciu_release_queue.sv"
         tests/invariants/icg_model.sv tests/invariants/ciu_invariants_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL invariants: $file is missing"; exit 1; }
done
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ciu_invariants_tb \
     -Mdir "$out/obj" -o invariants "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL invariants: the bench did not build (log $out/build.log)"
  exit 1
fi
status=0
for seed in 1 2; do
  log=$out/run_seed$seed.log
  timeout 300 "$out/obj/invariants" +seed=$seed > "$log" 2>&1
  code=$?
  if [ "$code" -ne 0 ] || ! grep -q '^INVARIANTS PASS' "$log" || grep -q 'Assertion failed\|%Error' "$log"; then
    grep -m 3 'Assertion failed\|%Error' "$log"
    echo "FAIL invariants: seed $seed (exit $code, log $log)"
    status=1
  else
    echo "PASS invariants: seed $seed; $(grep '^reach:' "$log" | paste -sd ' ')"
  fi
done
exit $status
