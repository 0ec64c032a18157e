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

# Detailed route, capped. Iterations 0 to 7 of run tile-016 took 3.4 h at 10 threads and
# left 23 markers after iterations 6 and 7 alike, each tail iteration 18 to 42 min on about one
# core. The cap stops the router after its first stubborn-tiles iteration (the ninth); the
# markers left are cleared by rip-up and reroute of their nets (tile-route-clean).
# TILE_ROUTE_ITERATIONS sets another cap. Each iteration's markers are kept in their own
# report, to locate persistent ones while the router runs.
set route_iterations 9
if {[info exists ::env(TILE_ROUTE_ITERATIONS)]} {
    set route_iterations $::env(TILE_ROUTE_ITERATIONS)
}
set drc_report $build/reports/5_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $build/reports/5_route_maze.log -verbose 1 \
    -drc_report_iter_step 1 -droute_end_iter [expr {$route_iterations - 1}]
# Keep the route before any check: a failed check must not cost hours of routing (run cluster-010)
write_db $build/5_route_detailed.odb
set markers [count_drc_markers $drc_report]
puts "route: $markers DRC markers after $route_iterations detailed-routing iterations"
