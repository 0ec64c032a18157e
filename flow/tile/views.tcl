# cgra_tile abstract views

source flow/common/load.tcl
set build $::env(TILE_BUILD)
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_SOURCE)
set folder $::env(VIEW_FOLDER)
read_platform $build
set_thread_count $::env(THREADS)

# One corner's Liberty alone, since a session with several mixes their clock-to-output
read_db $build/$source_stage.odb
read_corners [list $corner]

# Constraints without the clock's driving cell, which write_timing_model would add to every arc.
# The test pins stay free so that the view keeps their arcs for the top's shift mode.
set ::timing_view 1
if {$source_stage eq "6_final"} {
    # Routed tile: extracted parasitics, and the clock propagated through the built tree, so
    # that the arcs carry the tile's insertion delay and the cluster can balance its clock to it
    set ::clock_tree_built 1
    read_sdc constraints/cgra_tile.func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    read_spef $build/6_final.spef
    set_propagated_clock [all_clocks]
} elseif {$source_stage eq "4_cts"} {
    # Clock-treed tile, for the cluster's clock stage before the tile is routed: placement
    # parasitics and the propagated tree, so that the arcs carry an insertion delay (estimate)
    set ::clock_tree_built 1
    read_sdc constraints/cgra_tile.func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $platform(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
} elseif {$source_stage eq "3_place"} {
    # Placed tile, for an early start of the cluster: parasitics from the placement, ideal clock
    read_sdc constraints/cgra_tile.func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $platform(SET_RC_TCL)
    estimate_parasitics -placement
} else {
    error "views: no views from stage $source_stage"
}

# Timing model of this corner
set suffix [dict get {slow ss fast ff typical tt} $corner]
file mkdir $folder
write_timing_model -library_name cgra_tile_$suffix -cell_name cgra_tile $folder/cgra_tile_$suffix.lib
puts "views: wrote $folder/cgra_tile_$suffix.lib from $source_stage"

# Layout view once: pins, outline, M1 to M5 obstructions and the M5 supply pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/cgra_tile.lef
    puts "views: wrote $folder/cgra_tile.lef from $source_stage"
}
