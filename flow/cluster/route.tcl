# Cluster routing

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/keepout.tcl
source $flow_dir/keepout_routed.tcl
source $flow_dir/eco.tcl
source $flow_dir/trunk.tcl
source $flow_dir/trunk_wires.tcl
source $flow_dir/trunk_patches.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/eco.tcl
source $project_dir/flow/common/reroute.tcl
set out_dir $::env(CLUSTER_BUILD)/route
file mkdir $out_dir/reports

# Design repaired at global route with its guides (route_global.tcl)
read_db $::env(CLUSTER_BUILD)/route/cgra_cluster_global.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M2-M7
set trunk_wires_before [trunk_wire_signatures]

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

# The trunk kept as routed first, or the change is reported (the router may rip up a trunk net at a
# marker, and route it again at its rule's width but without the width patches that the ECO's route needs)
set repatched [patch_trunk_widths]
puts "route: $repatched trunk width patches added after the detailed route"
set trunk_wires_after [trunk_wire_signatures]
if {$trunk_wires_after ne $trunk_wires_before} {
  puts "route: WARNING: the trunk's wires changed in detailed routing: $trunk_wires_before -> $trunk_wires_after"
}

# Checks and figures
check_antennas -report_file $out_dir/reports/antennas.rpt
set keepout [keepout_routed_contents]
puts "route: keep-out contents $keepout"
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "route: the keep-out is not empty: $keepout"
}
set summary [open $out_dir/reports/summary.rpt w]
puts $summary "trunk_wires $trunk_wires_after"
puts $summary "drc_markers $markers"
puts $summary "keepout $keepout"
close $summary

write_db $out_dir/cgra_cluster.odb
