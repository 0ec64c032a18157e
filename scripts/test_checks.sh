#!/usr/bin/env bash
# Physical check tests

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/checks
out=build/checks
tile_lef=(--lef "$cases/cgra_tile_abstract.lef")
passed=0
failed=0
mkdir -p "$out/logs"

# expect NAME pass|fail MESSAGE COMMAND...: the command's outcome and a line it must print
expect() {
    local name=$1 outcome=$2 message=$3
    shift 3
    local log="$out/logs/$name.log"
    "$@" > "$log" 2>&1
    local status=$?
    local seen=no
    grep -qF -- "$message" "$log" && seen=yes
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; }; then
        if [ $seen = yes ]; then
            echo "ok    $name"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "MISS  $name: expected $outcome with '$message', got exit $status and message seen: $seen (log $log)"
    failed=$((failed + 1))
}

# committed layouts equal the generator's output
echo "== test layouts"
rm -rf "$out/fresh"
expect layouts_current pass "" bash -c "python3 $cases/make_cases.py --out $out/fresh && diff -r -x 'make_*.py' -x '__pycache__' $cases $out/fresh"
expect gds_written pass "keepout_nodie.gds" "${PYTHON_EXE:-python3}" "$cases/make_gds.py" --out "$out/cases"

echo "== check_utilisation"
expect utilisation_good pass "check_utilisation: PASS" scripts/check_utilisation.py "$cases/util_good.def"
expect utilisation_low fail "utilisation 49.50% outside 55.0..65.0%" scripts/check_utilisation.py "$cases/util_low.def"
expect utilisation_high fail "utilisation 70.00% outside 55.0..65.0%" scripts/check_utilisation.py "$cases/util_high.def"
expect utilisation_unplaced fail "1 instances not placed" scripts/check_utilisation.py "$cases/util_unplaced.def"
expect utilisation_no_file fail "cannot run: no such file" scripts/check_utilisation.py "$out/absent.odb"

echo "== check_slvt"
expect slvt_database pass "30 of 100 cells" scripts/check_slvt.py "$cases/slvt_good.def"
expect slvt_database_high fail "SLVT share 33.00% above 32.0%" scripts/check_slvt.py "$cases/slvt_high.def"
expect slvt_netlist pass "30 of 100 cells" scripts/check_slvt.py "$cases/slvt_good.v"
expect slvt_netlist_high fail "SLVT share 33.00% above 32.0%" scripts/check_slvt.py "$cases/slvt_high.v"
expect slvt_netlist_unparsed fail "cannot run: unparsed statement in cgra_cluster" scripts/check_slvt.py "$cases/slvt_unparsed.v"
expect slvt_no_file fail "cannot run" scripts/check_slvt.py "$out/absent.v"

echo "== check_channels"
expect channels_good pass "check_channels: PASS" scripts/check_channels.py "$cases/cluster_good.def" "${tile_lef[@]}"
expect channels_wide fail "channel r0c1-r0c2 is 11.000 um wide, above 10.0 um" scripts/check_channels.py "$cases/cluster_wide.def" "${tile_lef[@]}"
expect channels_cell fail "u_stray (BUFx2_ASAP7_75t_R) at (23.000, 60.000, 23.270, 60.270) um lies in channel r1c0-r1c1" scripts/check_channels.py "$cases/cluster_channel_cell.def" "${tile_lef[@]}"
expect channels_missing_tile fail "4 x 4 array lacks u_tile_r2c2" scripts/check_channels.py "$cases/cluster_missing.def" "${tile_lef[@]}"
expect channels_no_file fail "cannot run: no such file" scripts/check_channels.py "$out/absent.odb"

echo "== check_keepout_db"
expect keepout_db_good pass "check_keepout_db: PASS" scripts/check_keepout_db.py "$cases/cluster_good.def" "${tile_lef[@]}"
expect keepout_db_cell fail "cell inside the keep-out: u_stray" scripts/check_keepout_db.py "$cases/cluster_keepout_cell.def" "${tile_lef[@]}"
expect keepout_db_supply fail "supply or special wire inside the keep-out: VDD on M9" scripts/check_keepout_db.py "$cases/cluster_keepout_supply.def" "${tile_lef[@]}"
expect keepout_db_wire fail "signal wire or via inside the keep-out: n_over_array on M7" scripts/check_keepout_db.py "$cases/cluster_keepout_wire.def" "${tile_lef[@]}"
expect keepout_db_pin fail "pin inside the keep-out: m_axis_tvalid on M4" scripts/check_keepout_db.py "$cases/cluster_keepout_pin.def" "${tile_lef[@]}"
expect keepout_db_fill fail "fill inside the keep-out: on M3" scripts/check_keepout_db.py "$cases/cluster_keepout_fill.def" "${tile_lef[@]}"

echo "== check_keepout_gds"
expect keepout_gds_good pass "check_keepout_gds: PASS" "${PYTHON_EXE:-python3}" scripts/check_keepout_gds.py "$out/cases/keepout_good.gds"
expect keepout_gds_via fail "shape on 85/0 of cell via_stack inside the keep-out" "${PYTHON_EXE:-python3}" scripts/check_keepout_gds.py "$out/cases/keepout_via.gds"
expect keepout_gds_label fail "label 'VSS'" "${PYTHON_EXE:-python3}" scripts/check_keepout_gds.py "$out/cases/keepout_label.gds"
expect keepout_gds_no_die fail "cannot run: the top cell cgra_cluster has no die outline" "${PYTHON_EXE:-python3}" scripts/check_keepout_gds.py "$out/cases/keepout_nodie.gds"

echo "== check_tile_wells"
expect wells_gds_written pass "wells_good.gds" "${PYTHON_EXE:-python3}" "$cases/make_wells_gds.py" --out "$out/cases"
expect wells_good pass "check_tile_wells: PASS" "${PYTHON_EXE:-python3}" scripts/check_tile_wells.py "$out/cases/wells_good.gds"
expect wells_untapped fail "1 n-wells of cgra_tile reach no tap, at (0.000, 1.080) um" "${PYTHON_EXE:-python3}" scripts/check_tile_wells.py "$out/cases/wells_untapped.gds"
expect wells_no_taps fail "holds 4 n-wells and no TAPCELL_ASAP7_75t* tap" "${PYTHON_EXE:-python3}" scripts/check_tile_wells.py "$out/cases/wells_notaps.gds"
expect wells_no_cell fail "cannot run: no cell cgra_block" "${PYTHON_EXE:-python3}" scripts/check_tile_wells.py "$out/cases/wells_good.gds" --cell cgra_block
expect wells_no_file fail "cannot run: cannot read" "${PYTHON_EXE:-python3}" scripts/check_tile_wells.py "$out/absent.gds"

echo "== check_keepout"
expect keepout_both_good pass "check_keepout: PASS" scripts/check_keepout.sh "$cases/cluster_good.def" "$out/cases/keepout_good.gds" "${tile_lef[@]}"
expect keepout_layout_bad fail "check_keepout: FAIL (database exit 0, layout exit 1)" scripts/check_keepout.sh "$cases/cluster_good.def" "$out/cases/keepout_via.gds" "${tile_lef[@]}"
expect keepout_no_layout fail "cannot run: a database and a layout are both needed" scripts/check_keepout.sh "$cases/cluster_good.def"

echo "== check_scan"
expect scan_chain pass "flops per complete chain 0: 3" scripts/check_scan.py "$cases/tile_chain.def" --chains 1
expect scan_unstitched_note pass "continuity not judged" scripts/check_scan.py "$cases/tile_good.def"
expect scan_unstitched_required fail "chains not stitched: 1 scan_out ports driven by TIELOx1_ASAP7_75t_R, 1 chains expected" scripts/check_scan.py "$cases/tile_good.def" --chains 1
expect scan_broken fail "chain 0 ends after r0_2" scripts/check_scan.py "$cases/tile_broken.def"
expect scan_fork fail "chain 0 forks after r0_1 into r0_2, r0_3" scripts/check_scan.py "$cases/tile_fork.def"
expect scan_plain_flop fail "1 flip-flops of DFFHQNx1_ASAP7_75t_R, not an SDFH scan flop" scripts/check_scan.py "$cases/tile_flop.def"

echo "== check_floorplan"
tile_settings=(--settings "$cases/tile_settings.mk")
cluster_settings=(--settings "$cases/cluster_settings.mk")
expect floorplan_tile_good pass "check_floorplan: PASS" scripts/check_floorplan.py "$cases/tile_good.def" "${tile_settings[@]}"
expect floorplan_tile_chain pass "check_floorplan: PASS" scripts/check_floorplan.py "$cases/tile_chain.def" "${tile_settings[@]}" --chains 1
expect floorplan_tile_pin_edge fail "lnk_n_o[0] on east edge, planned north" scripts/check_floorplan.py "$cases/tile_pins.def" "${tile_settings[@]}"
expect floorplan_tile_supply_layer fail "supply net VDD on M6 (1 shapes) is above the level's top layer" scripts/check_floorplan.py "$cases/tile_layer.def" "${tile_settings[@]}"
expect floorplan_tile_setting fail "MAX_ROUTING_LAYER M6 at $cases/tile_settings_m6.mk:3 is above M5" scripts/check_floorplan.py "$cases/tile_good.def" --settings "$cases/tile_settings_m6.mk"
expect floorplan_tile_tcl_setting fail "set_routing_layers -signal M6 at $cases/tile_settings_m6.tcl:2 is above M5" scripts/check_floorplan.py "$cases/tile_good.def" --settings "$cases/tile_settings_m6.tcl"
expect floorplan_tile_flop fail "not an SDFH scan flop" scripts/check_floorplan.py "$cases/tile_flop.def" "${tile_settings[@]}"
expect floorplan_tile_broken_chain fail "chain 0 ends after r0_2" scripts/check_floorplan.py "$cases/tile_broken.def" "${tile_settings[@]}"
expect floorplan_no_settings fail "cannot run: cannot read settings" scripts/check_floorplan.py "$cases/tile_good.def" --settings "$out/absent.mk"
expect floorplan_cluster_good pass "check_floorplan: PASS" scripts/check_floorplan.py "$cases/cluster_good.def" "${cluster_settings[@]}" "${tile_lef[@]}"
expect floorplan_cluster_tcl_settings pass "setting set_routing_layers -clock M7" scripts/check_floorplan.py "$cases/cluster_good.def" --settings "$cases/cluster_settings.tcl" "${tile_lef[@]}"
expect floorplan_cluster_sram fail "u_pilot1/u_ram (MY) has signal pins 139 east; all must face west" scripts/check_floorplan.py "$cases/cluster_orient.def" "${cluster_settings[@]}" "${tile_lef[@]}"
expect floorplan_cluster_aspect fail "die aspect 1.538 above 1.3" scripts/check_floorplan.py "$cases/cluster_aspect.def" "${cluster_settings[@]}" "${tile_lef[@]}"
expect floorplan_cluster_pin_edge fail "s_axis_tvalid on south edge, planned west" scripts/check_floorplan.py "$cases/cluster_pins.def" "${cluster_settings[@]}" "${tile_lef[@]}"
expect floorplan_cluster_layer fail "signal pin apb_psel on M8 (1 shapes) is above the level's top layer" scripts/check_floorplan.py "$cases/cluster_layer.def" "${cluster_settings[@]}" "${tile_lef[@]}"

echo "== def_split_wires"
split_cases=tests/cases/def_split
expect split_jog pass "NEW M2 ( 57000 13383 ) ( 56997 13383 0 )" bash -c \
    "python3 scripts/def_split_wires.py $split_cases/jog.def $out/jog_split.def $split_cases/tech.lef && cat $out/jog_split.def"
expect split_unknown_via fail "via VIA34_ABSENT is defined neither in the DEF nor in the LEFs" \
    python3 scripts/def_split_wires.py "$split_cases/unknown_via.def" "$out/unknown_via_split.def" "$split_cases/tech.lef"
expect split_mask fail "MASK is not handled" \
    python3 scripts/def_split_wires.py "$split_cases/mask.def" "$out/mask_split.def" "$split_cases/tech.lef"
expect split_no_file fail "cannot run" python3 scripts/def_split_wires.py "$out/absent.def" "$out/absent_split.def" "$split_cases/tech.lef"

echo "== check_tile_views"
# The committed copy against itself passes; a copy with one changed figure and one with a file
# missing fail
views=views/cgra_tile
rm -rf "$out/views_changed" "$out/views_missing"
mkdir -p "$out/views_changed" "$out/views_missing"
cp "$views"/cgra_tile* "$out/views_changed/"
cp "$views"/cgra_tile* "$out/views_missing/"
sed -i '0,/values("/s/values("\([0-9]\)/values("9\1/' "$out/views_changed/cgra_tile_ss.lib"
rm "$out/views_missing/cgra_tile_ff.lib"
expect views_equal pass "tile views: PASS" scripts/check_tile_views.sh "$views" "$views"
expect views_changed fail "cgra_tile_ss.lib differs" scripts/check_tile_views.sh "$out/views_changed" "$views"
expect views_missing fail "cgra_tile_ff.lib is missing" scripts/check_tile_views.sh "$out/views_missing" "$views"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
