# Cluster routing

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/keepout.tcl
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

# Fill after routing: fillers only, since a decap's metal can break spacing to a routed wire.
# Both threshold flavours: the clock tree's LVT buffers need LVT fillers beside them (with RVT
# fillers alone the filler placement stopped on DPL-0050, run cluster-011).
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# Fillers take every free site: no padding
set_placement_padding -global -left 0 -right 0
filler_placement $fillers
global_connect

# Repair on extracted parasitics, rerouting only the nets that the repair touched
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set corners {slow fast}
extract_into_corners $rules $out_dir/cgra_cluster.spef $corners
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: extracted, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
set hold_margin 2.0
set displacement_limit 50
# CLUSTER_ROUTE_REPAIR = 0 skips the repair for a first pass whose route keeps markers: its detailed
# route would work through every marked region again (about 100 min an iteration at 5 threads, run cluster-010)
set repair [expr {![info exists ::env(CLUSTER_ROUTE_REPAIR)] || $::env(CLUSTER_ROUTE_REPAIR) ne "0"}]
if {!$repair} { puts "route: no repair in this pass (CLUSTER_ROUTE_REPAIR=0)" }
if {$repair && ($setup_before < 0 || $hold_before < $hold_margin)} {
  remove_fillers
  set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
  set masters_before [instance_masters]
  set places_before [net_pin_places]
  global_route -start_incremental
  # Slew and capacitance first: on the three-iteration route of run cluster-013 (its SPEF, SS), gates
  # sized for placement estimates drove routed loads at up to 348 ps slew (an AND3x1 into 22 fF).
  repair_design -verbose
  repair_timing -setup -hold -hold_margin $hold_margin -verbose
  legalise_new_cells $masters_before $displacement_limit
  set unrouted [unroute_changed_nets $places_before]
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
  puts "route: repair touched $unrouted nets, routed again"
  file delete $drc_report
  # A first pass gives the repair's route one iteration: it keeps the first route's markers anyway
  set repair_iterations [expr {$first_pass ? 1 : $route_iterations}]
  # An incremental route on a routed block can stop on DRT-1231 at a pin it did not touch (run tile-018)
  detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 -droute_end_iter [expr {$repair_iterations - 1}]]
  set markers [route_markers $drc_report $first_pass]
  puts "route: $markers markers after the repair's detailed route"
  if {$markers > 0 && !$first_pass} {
    lassign [reroute_marked_nets $drc_report $clean_rounds $round_iterations] markers drc_report
    puts "route: $markers markers after the repair's rip-up and reroute, see $drc_report"
  }
  if {$markers > 0 && !$first_pass} {
    write_db $out_dir/cgra_cluster_failed.odb
    error "route: $markers markers remain after the repair, see $drc_report"
  }
  set_placement_padding -global -left 0 -right 0
  filler_placement $fillers
  global_connect
  extract_into_corners $rules $out_dir/cgra_cluster.spef $corners
}

# Checks and figures
check_antennas -report_file $out_dir/reports/antennas.rpt
set keepout [keepout_contents]
puts "route: keep-out contents $keepout"
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "route: the keep-out is not empty: $keepout"
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.rpt
set summary [open $out_dir/reports/summary.rpt w]
puts $summary [format "setup_wns_slow_ps_before_repair %.1f" $setup_before]
puts $summary [format "hold_wns_fast_ps_before_repair %.1f" $hold_before]
puts $summary [format "setup_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_slow_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "drc_markers $markers"
puts $summary "keepout $keepout"
close $summary

write_db $out_dir/cgra_cluster.odb
