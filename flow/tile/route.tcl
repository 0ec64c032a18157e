# cgra_tile global and detailed routing

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
set build $::env(TILE_BUILD)
read_platform $build
set_thread_count $::env(THREADS)

# Tile with its tree, libraries and constraints against the tree's mean arrival
read_db $build/4_cts.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_sdc constraints/cgra_tile.func.sdc
free_test_pins
apply_dont_use
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Signals and clocks on M2 to M5 (M1 for pin access only); nothing above M5. Held to M4 and
# M5, each clock pin needed a via stack through M2 and M3 beside the signals' pin access.
set bottom_layer $platform(MIN_ROUTING_LAYER)
set top_layer M5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Keep more of M2 and M3 free for pin access, so that the router spreads upward. With 0.25 on
# every layer M2 and M3 were 56 % used against 30 and 19 % on M4 and M5 (run tile-008); with
# 0.45 and 0.35, 61 and 64 % of M2 and M3 against 37 and 24 % of M4 and M5, and the detailed
# router's markers were mostly M2 end-of-line keep-out (run tile-013).
# Set here only: the placer's routability mode reads them too.
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.15 M5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; an overflow stops the stage. Its parasitics are reported, not repaired on:
# repairs on them moved the slack of the clock gate enables by up to -80 ps through new
# detours (runs tile-008 and tile-009). The repair comes after detailed routing, on
# extracted parasitics (tile-eco).
pin_access
global_route -congestion_report_file $build/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_reports $build 5_global_route

# Detailed route to no marker; a marker stops the stage. TILE_ROUTE_ITERATIONS caps the
# router's iterations for a first pass that keeps its markers: at 4 threads each iteration
# took 45 to 60 min (run tile-010), and a pass to GDS and sign-off needs a routed database.
set drc_report $build/reports/5_route_drc.rpt
file delete $drc_report
set route_options {}
set first_pass [info exists ::env(TILE_ROUTE_ITERATIONS)]
if {$first_pass} {
    set last_iteration [expr {$::env(TILE_ROUTE_ITERATIONS) - 1}]
    lappend route_options -droute_end_iter $last_iteration
}
detailed_route -output_drc $drc_report -output_maze $build/reports/5_route_maze.log -verbose 1 {*}$route_options
# Keep the route before any check: a failed check must not cost hours of routing (run cluster-010)
write_db $build/5_route_detailed.odb
set markers [count_drc_markers $drc_report]
puts "route: $markers DRC markers after detailed route"
if {$markers > 0 && $first_pass} {
    puts "route: first pass of $::env(TILE_ROUTE_ITERATIONS) iterations keeps $markers markers"
} elseif {$markers > 0} {
    write_db $build/5_route_failed.odb
    error "route: $markers DRC markers remain, see $drc_report"
}
write_db $build/5_route.odb
