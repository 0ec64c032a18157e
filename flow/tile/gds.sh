#!/usr/bin/env bash
# cgra_tile GDS from the final DEF and the kit's cell layouts
set -euo pipefail

build=$1
source_lyt=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
platform=$build/platform.tcl
setting() {
    sed -n "s/^set platform($1) {\(.*\)}$/\1/p" "$platform"
}

# The technology file names its LEFs relative to the DEF's folder; streamed from elsewhere
# the GDS would lose its vias with only a warning. Its lefdef layer map is the platform's.
lefs="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$source_lyt" --output "$build/klayout.lyt" \
    --lef-files $lefs --reference-dir "$build"
# Each routed wire read as one joined path: segment by segment, the DEF reader joins segments
# with short-edged ends itself, and so lost five M2 wires of run tile-013's GDS; run tile-017's
# route had two such joins, and read joined it has none.
sed -i 's|<produce-routing>true</produce-routing>|<produce-routing>true</produce-routing>\n   <joined-paths>true</joined-paths>|' \
    "$build/klayout.lyt"
grep -q "<joined-paths>true" "$build/klayout.lyt" || {
    echo "gds: the technology file does not read wires as joined paths" >&2
    exit 1
}

# One statement per wire segment, via and patch: read as joined paths, a multi-point wire kept
# only its end extensions and lost 6 nm of M2 at a 3 nm jog (run tile-017, LVS). The DEF beside
# the GDS stays as the database wrote it.
python3 scripts/def_split_wires.py "$build/6_final.def" "$build/6_final.split.def" $lefs
# Cells stay instances of the kit's layouts; a cell without layout fails the merge
klayout -zz -rd design_name=cgra_tile -rd in_def="$build/6_final.split.def" \
    -rd in_files="$(setting GDS_FILES)" -rd seal_file="" -rd out_file="$build/6_final.partial.gds" \
    -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" | tee "$build/reports/6_final_gds.txt"
# The DEF counts in nm and the kit's layouts in quarter nm: the reader converts, and says so
unit_warning="DEF UNITS does not match reader DBU (DEF UNITS is 1000 and corresponds to a DBU of 0.001, but reader DBU is set to 0.00025)"
if grep -viF "$unit_warning" "$build/reports/6_final_gds.txt" | grep -qiE "error|warn"; then
    echo "gds: the merge reported errors or warnings, see $build/reports/6_final_gds.txt" >&2
    exit 1
fi
mv "$build/6_final.partial.gds" "$build/6_final.gds"
echo "gds: wrote $build/6_final.gds"
