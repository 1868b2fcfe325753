#!/usr/bin/env bash
# cell count and area of one unit on the kit's slow corner, hierarchy flattened below the unit
# usage: scripts/unit_synth.sh MODULE [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

module=$1
out=${2:-build/unit_synth}
mkdir -p "$out"
lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -f "$lib" || { echo "missing Liberty: $lib"; exit 1; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ABC as the top's synthesis runs it (its own script for Liberty mapping at the clk_core period), or
# with the flow's area script (MAPPING=area, the setting of release 1.1); buffers that ABC inserts are
# removed again at the floorplan, so they are counted apart
mapping=${MAPPING:-default}
abc_script=
if [ "$mapping" = area ]; then
    abc_script="-script ${FLOW_HOME:-/opt/orfs/flow}/scripts/abc_area.script"
    test -f "${abc_script#-script }" || { echo "missing ABC script: ${abc_script#-script }"; exit 1; }
elif [ "$mapping" != default ]; then
    echo "unknown MAPPING: $mapping"
    exit 1
fi
printf 'set_driving_cell sg13g2_buf_4\nset_load 6\n' >"$out/abc.constr"

# clock gates, SRAMs and the partition stay black boxes; the unit's own logic is mapped as the flow maps it
cat >"$out/$module.$mapping.ys" <<YS
read_liberty -lib $lib
read_slang --top $module $files
hierarchy -top $module
synth -top $module -flatten
dfflibmap -liberty $lib
abc $abc_script -liberty $lib -constr $out/abc.constr -D 8680
opt_clean -purge
tee -o $out/$module.$mapping.stat stat -liberty $lib
YS
TMPDIR=/tmp yosys -q -l "$out/$module.$mapping.log" "$out/$module.$mapping.ys" >/dev/null
cells=$(awk '$NF == "cells" {print $1; exit}' "$out/$module.$mapping.stat")
area=$(awk '/Chip area for module/ {print $NF; exit}' "$out/$module.$mapping.stat")
test -n "$cells" && test -n "$area" || { echo "no cell count in $out/$module.$mapping.stat"; exit 1; }
read -r buffers buffer_area < <(awk '$NF ~ /^sg13g2_buf_/ {n += $1; a += $2} END {printf "%d %.1f\n", n, a}' "$out/$module.$mapping.stat")
echo "UNIT $module ($mapping) cells $((cells - buffers)) area $(awk -v a="$area" -v b="$buffer_area" 'BEGIN {printf "%.0f", a - b}') without $buffers synthesis buffers"
