#!/usr/bin/env bash
# ============================================================================
# gds.sh: stream the final DEF and merge the cells' layouts
# ============================================================================
# Usage: gds.sh LEVEL BUILD_DIR [GDS ...]
# The kit's SRAM views have no layout, so their cells stay empty and are
# named by GDS_ALLOW_EMPTY; every other empty cell fails the merge.
set -euo pipefail

level=$1
build=$2
shift 2
platform=${PLATFORM_DIR:?}
objects=$build/objects
mkdir -p "$objects"

# Technology file
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for tag in $VT_TAGS; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
for macro in $SRAM_MASTERS; do
  lefs+=("$platform/lef/$macro.lef")
done
lefs+=(${EXTRA_LEFS:-})
gds+=("$@")

# The DEF's LEF paths count from the DEF's folder, so the technology file is
# written for the build folder; streamed from elsewhere, the vias are lost.
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$objects/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$build" \
  --map-files

export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build/6_final.def" \
  -rd in_files="${gds[*]}" \
  -rd seal_file="" \
  -rd layer_map="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$objects/klayout.lyt" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
