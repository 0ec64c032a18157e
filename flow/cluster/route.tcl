# Cluster routing

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/keepout.tcl
source $flow_dir/keepout_routed.tcl
source $flow_dir/eco.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/eco.tcl
source $project_dir/flow/common/reroute.tcl
set out_dir $::env(CLUSTER_BUILD)/route
file mkdir $out_dir/reports

# Design with its trees, constraints against the tree's mean arrival
read_db $::env(CLUSTER_BUILD)/cts/cgra_cluster.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Signals and clocks on M2 to M7 with M1 for pin access; M8 and M9 carry only the supply grid.
# Held to M4 and up, each clock pin needed a via stack through M2 and M3 beside the signals'
# pin access: 7,817 of the 40,658 listed markers of run cluster-010 involved a clock net, most
# in the program store's flops. The tile's routing stage allows its clocks on M2 for the same
# reason. The clock stage's estimates still read M4 to M7.
set_routing_layers -signal M2-M7 -clock M2-M7

# The tree builder gives each of its 358 root nets a double-spacing rule, which the global router
# then took off one net at a time (GRT-0273) in extra iterations of about a minute each (run
# cluster-008). Only the trunk keeps its rule.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} { $net setNonDefaultRule NULL }
}

# Resources held back as the placer read them (route_resources.tcl)
source $flow_dir/route_resources.tcl
hold_back_routing $cluster_routing_adjustments

# Global route; an overflow stops the stage.
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: after global route"
report_worst_slack -max
report_worst_slack -min

# Detailed route to no marker; a marker stops the stage, keeping its database.
# CLUSTER_ROUTE_ITERATIONS caps the router's iterations for a first pass that keeps its markers
# (as the tile's first pass did): the uncapped route of run cluster-008 had no result after 80 min.
set drc_report $out_dir/reports/drc.rpt
file delete $drc_report
# Otherwise the router runs at most route_iterations iterations, and the markers left then go by
# rip-up and reroute of the nets that they name (flow/common/reroute.tcl), in capped rounds: the
# tile converged in nine iterations (run tile-017), and an uncapped run gives no figure until it ends.
set route_iterations 16
set clean_rounds 4
set round_iterations 6
set first_pass [expr {[info exists ::env(CLUSTER_ROUTE_ITERATIONS)] && $::env(CLUSTER_ROUTE_ITERATIONS) ne ""}]
set route_cap [expr {$first_pass ? $::env(CLUSTER_ROUTE_ITERATIONS) : $route_iterations}]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter [expr {$route_cap - 1}]
# Keep the route before any check: run cluster-010 lost 100 min of routing to a failed count check
write_db $out_dir/cgra_cluster_detailed.odb
set markers [route_markers $drc_report $first_pass]
puts "route: $markers markers after $route_cap detailed-routing iterations at most"
if {$markers > 0 && !$first_pass} {
  lassign [reroute_marked_nets $drc_report $clean_rounds $round_iterations] markers drc_report
  puts "route: $markers markers after rip-up and reroute, see $drc_report"
  write_db $out_dir/cgra_cluster_detailed.odb
}
if {$markers > 0 && $first_pass} {
  puts "route: first pass of $::env(CLUSTER_ROUTE_ITERATIONS) iterations keeps $markers markers"
  write_db $out_dir/cgra_cluster_first_pass.odb
} elseif {$markers > 0} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "route: $markers markers remain, see $drc_report"
}

# Fill, extraction and repair follow in the ECO stage (route_eco.tcl), in a process of its own:
# removing the fillers again for a repair here took over 25 min in the router's callbacks, one
# instance at a time (run cluster-015, stopped), so the fillers now come after the repair.

# Checks and figures
check_antennas -report_file $out_dir/reports/antennas.rpt
set keepout [keepout_routed_contents]
puts "route: keep-out contents $keepout"
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "route: the keep-out is not empty: $keepout"
}
set summary [open $out_dir/reports/summary.rpt w]
puts $summary "drc_markers $markers"
puts $summary "keepout $keepout"
close $summary

write_db $out_dir/cgra_cluster.odb
