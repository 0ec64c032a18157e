# cgra_tile timing repair on the routed tile, and fill

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/parasitics.tcl
source flow/common/reroute.tcl
source flow/common/vt_swap.tcl
set build $::env(TILE_BUILD)
read_platform $build
set_thread_count $::env(THREADS)

# Routed tile with its single clock entry, libraries and constraints against the tree's mean arrival
read_db $build/5_entry.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_sdc constraints/cgra_tile.func.sdc
free_test_pins
apply_dont_use
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
file mkdir $build/reports

# The routing stage's layers, and the placement stage's padding for legalisation
set top_layer M5
set_routing_layers -signal $platform(MIN_ROUTING_LAYER)-$top_layer -clock $platform(MIN_ROUTING_LAYER)-$top_layer
set padding_sites 1
set_placement_padding -global -left $padding_sites -right $padding_sites

# The clock roots' non-default rules (CTS_NDR_*, double spacing) steered the routing stage. Read
# again in a new process, the router judged the roots' finished wires by them: on the clean route
# of run tile-017, with nothing changed, its first iteration counted 587 markers (M1 309, M2 278
# spacing), every one on a clock root or gated clock net beside a supply rail, none of them a
# spacing that the kit's rules hold (the sign-off's DRC lists no M1 spacing). The routed wires stay;
# the rules go, as the cluster's routing stage does with its own.
puts "eco: non-default rules taken off [drop_nondefault_rules] clock nets"

# Hold is repaired to a margin, since the cluster's flat reading of the tile reads hold inside
# a block 4 to 6 ps worse
set hold_margin 5.0
# TILE_HOLD_MARGIN sets another margin: with 5 ps the repair of run tile-017 (-2.2 ps at FF on 6
# endpoints) inserted 196 hold buffers, and the incremental route then stopped on a scan pin
# left without an access point (DRT-1231) in its third iteration, 633 markers still open.
if {[info exists ::env(TILE_HOLD_MARGIN)]} {
    set hold_margin $::env(TILE_HOLD_MARGIN)
}
# TILE_ECO_ROUNDS = 0 reports the extracted timing of a first routing pass and repairs nothing
set eco_rounds 3
if {[info exists ::env(TILE_ECO_ROUNDS)]} {
    set eco_rounds $::env(TILE_ECO_ROUNDS)
}
# The repaired nets' detailed route: capped as the routing stage's; rip-up rounds for what it leaves
set route_iterations 10
set reroute_rounds 4
set reroute_iterations 6
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $build/5_eco.spef

# Rounds of repair with extracted parasitics: setup at SS, hold at FF. Each legalises only the
# new and resized cells, and routes again only the nets whose pins changed or moved.
for {set round 0} {1} {incr round} {
    extract_routed_parasitics $extraction_rules $spef {slow fast}
    lassign [slack_figures slow max] setup setup_total
    lassign [slack_figures fast min] hold hold_total
    puts "eco: after round $round, setup WNS $setup ps TNS $setup_total ps at SS, hold WNS $hold ps TNS $hold_total ps at FF"
    if {$setup >= 0 && $hold >= $hold_margin} {
        break
    }
    # First without new cells: launch registers of the endpoints below the margin swapped to
    # RVT, which needs no routing. Buffers follow only where a miss is left, since their
    # incremental route did not come clean (run tile-018).
    if {$round == 0} {
        lassign [swap_hold_launches $hold_margin] swapped taken_back
        lassign [slack_figures slow max] setup setup_total
        lassign [slack_figures fast min] hold hold_total
        puts "eco: $swapped launch registers swapped to RVT ($taken_back taken back for setup), setup WNS $setup ps at SS, hold WNS $hold ps TNS $hold_total ps at FF"
        if {$setup >= 0 && $hold >= 0} {
            break
        }
    }
    if {$round == $eco_rounds} {
        puts "eco: timing still open after $eco_rounds rounds"
        break
    }
    set nets_before [net_signatures]
    set masters_before [instance_masters]
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -hold -hold_margin $hold_margin -verbose
    set locked [legalise_changed_cells $masters_before]
    puts "eco: round [expr {$round + 1}], $locked cells held in place"
    set changed [destroy_changed_wires $nets_before]
    puts "eco: round [expr {$round + 1}], $changed nets to route again"
    global_route -end_incremental
    set drc_report $build/reports/5_eco_drc_[expr {$round + 1}].rpt
    file delete $drc_report
    set attempts [detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 \
        -droute_end_iter [expr {$route_iterations - 1}]]]
    set markers [count_drc_markers $drc_report]
    puts "eco: round [expr {$round + 1}], $markers DRC markers after the detailed route ($attempts runs)"
    # Markers the incremental route cannot clear: with 196 hold buffers, 23 M2/M3 shorts and
    # spacings beside the new buffers' nets stayed through 60 iterations (run tile-018)
    lassign [reroute_marked_nets $drc_report $reroute_rounds $reroute_iterations] markers drc_report
    if {$markers > 0} {
        write_db $build/5_eco_failed.odb
        error "eco: $markers DRC markers remain, see $drc_report"
    }
}
file delete $spef

# Fill every gap of every row with the plain fillers: the platform's decap cells carry M1
# shapes that crowd their neighbours' pin access. ASAP7's fillers hold only the M1 rails,
# which the grid already draws, so they need no routing.
set fill_cells [lsearch -all -inline -regexp $platform(FILL_CELLS) {^FILLER}]
fill_rows $fill_cells
global_connect
check_placement -verbose

# ASAP7's technology LEF has no antenna rules: the check confirms that nothing is to repair
set antenna_nets [check_antennas -report_file $build/reports/5_eco_antenna.txt]
puts "eco: $antenna_nets nets with antenna violations"
if {$antenna_nets > 0} {
    error "eco: antenna violations, see $build/reports/5_eco_antenna.txt"
}
write_db $build/5_eco.odb
