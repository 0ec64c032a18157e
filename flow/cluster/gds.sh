#!/usr/bin/env bash
# cgra_cluster GDS from the final DEF, the kit's cell layouts and the tile's GDS
set -euo pipefail

build=$1
tile_gds=$2
kit=$FLOW_HOME/platforms/asap7
platform=$build/platform.tcl
setting() {
    sed -n "s/^set platform($1) {\(.*\)}$/\1/p" "$platform"
}

# The technology file names its LEFs relative to the DEF's folder; streamed from elsewhere
# the GDS would lose its vias with only a warning.
lefs="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" --output "$build/final/klayout.lyt" \
    --lef-files $lefs --reference-dir "$build/final"
# Placement blockages (the channels, halos and keep-out) are no layout: the template would stream them
# onto a layer of their own, which the keep-out check and sign-off read as drawn shapes.
sed -i 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' \
    "$build/final/klayout.lyt"
grep -q "<produce-placement-blockages>false" "$build/final/klayout.lyt" || {
    echo "gds: the technology file still streams placement blockages" >&2
    exit 1
}
# Each routed wire read as one joined path, as for the tile: segment by segment, the DEF reader
# joins segments with short-edged ends itself, and so lost five M2 wires of the tile's run tile-013.
sed -i 's|<produce-routing>true</produce-routing>|<produce-routing>true</produce-routing>\n   <joined-paths>true</joined-paths>|' \
    "$build/final/klayout.lyt"
grep -q "<joined-paths>true" "$build/final/klayout.lyt" || {
    echo "gds: the technology file does not read wires as joined paths" >&2
    exit 1
}

# One statement per wire segment, via and patch: read as joined paths, a multi-point wire kept
# only its end extensions and lost 6 nm of M2 at a 3 nm jog (run tile-017, LVS). The DEF beside
# the GDS stays as the database wrote it.
python3 scripts/def_split_wires.py "$build/final/cgra_cluster.def" "$build/final/cgra_cluster.split.def" $lefs
# The kit ships no layout of fakeram_256x64, so its cell stays empty; the tile's comes from its own flow.
layouts="$kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_L_220121a.gds"
allow_empty="fakeram_256x64"
if [ -f "$tile_gds" ]; then
    layouts="$layouts $tile_gds"
else
    echo "gds: WARNING: $tile_gds does not exist; cgra_tile stays an empty cell and the GDS is incomplete" >&2
    allow_empty="$allow_empty|cgra_tile"
fi
GDS_ALLOW_EMPTY="^($allow_empty)\$" klayout -zz -rd design_name=cgra_cluster -rd in_def="$build/final/cgra_cluster.split.def" \
    -rd in_files="$layouts" -rd seal_file="" -rd out_file="$build/final/cgra_cluster.partial.gds" \
    -rd tech_file="$build/final/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" | tee "$build/final/reports/gds.txt"

# The DEF counts in nm and the kit's layouts in quarter nm: the reader converts, and says so. The
# keep-out's routing obstructions (purpose BLK) and the placement blockages (BLOCKAGE) are no drawn
# shapes and have no GDS layer.
unit_warning="DEF UNITS does not match reader DBU"
if grep -viF "$unit_warning" "$build/final/reports/gds.txt" | grep -v "Matches GDS_ALLOW_EMPTY" \
    | grep -v "purpose 'BLK' - layer is ignored" | grep -v "purpose 'BLOCKAGE' - layer is ignored" | grep -qiE "error|warn"; then
    echo "gds: the merge reported errors or warnings, see $build/final/reports/gds.txt" >&2
    exit 1
fi
mv "$build/final/cgra_cluster.partial.gds" "$build/final/cgra_cluster.gds"
echo "gds: wrote $build/final/cgra_cluster.gds"
