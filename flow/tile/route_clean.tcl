# cgra_tile: the routing stage's last markers, cleared by rip-up and reroute of their nets

source flow/common/load.tcl
source flow/common/eco.tcl
source flow/common/reroute.tcl
set build $::env(TILE_BUILD)
read_platform $build
set_thread_count $::env(THREADS)
read_db $build/5_route_detailed.odb
# The routing stage's layers: signals and clocks on M2 to M5, nothing above M5
set bottom_layer $platform(MIN_ROUTING_LAYER)
set top_layer M5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Rounds of rip-up and reroute. Each round removes the wires of every signal net that a marker
# names and routes them again within the router's usual iterations, capped so that a round
# cannot run for hours; the nets around them keep their wires.
set clean_rounds 4
set round_iterations 6
# TILE_ROUTE_KEEP_MARKERS=1 passes a route that keeps markers on to the next stages (a first
# pass towards sign-off); otherwise a marker stops the stage.
set keep_markers [expr {[info exists ::env(TILE_ROUTE_KEEP_MARKERS)] && $::env(TILE_ROUTE_KEEP_MARKERS) eq "1"}]

# The router may write no report when it ends without a marker; the routing stage's own check
# (count_drc_markers) held the router's count to its report, so a missing report means none.
set report $build/reports/5_route_drc.rpt
if {[file exists $report]} {
    lassign [marked_nets $report] markers unnamed nets
} else {
    lassign {0 0 {}} markers unnamed nets
}
puts "route_clean: routing stage left $markers markers on [llength $nets] signal nets ($unnamed name none)"

for {set round 1} {$markers > 0 && $round <= $clean_rounds} {incr round} {
    if {[llength $nets] == 0} {
        puts "route_clean: round $round, no signal net to rip up"
        break
    }
    set ripped [llength $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set report $build/reports/5_route_clean_drc_$round.rpt
    file delete $report
    # The layers come from set_routing_layers above: this OpenROAD stops on detailed_route's own
    # layer options (DRT-0509)
    detailed_route -output_drc $report -verbose 1 -droute_end_iter [expr {$round_iterations - 1}]
    set markers [count_drc_markers $report]
    if {$markers > 0} {
        lassign [marked_nets $report] listed unnamed nets
    }
    puts "route_clean: round $round, $ripped nets ripped up and routed again, $markers markers"
}

if {$markers > 0 && $keep_markers} {
    puts "route_clean: $markers markers kept (TILE_ROUTE_KEEP_MARKERS=1), see $report"
} elseif {$markers > 0} {
    write_db $build/5_route_failed.odb
    error "route_clean: $markers DRC markers remain, see $report"
}
write_db $build/5_route.odb
