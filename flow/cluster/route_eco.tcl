# Cluster ECO on the routed database: repair on extracted parasitics, the touched nets routed
# again, then fill. The tile's ECO stage (flow/tile/eco.tcl) works the same way.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/keepout.tcl
source $flow_dir/keepout_routed.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl
source $project_dir/flow/common/eco.tcl
source $project_dir/flow/common/reroute.tcl
# extract_into_corners: extraction in a child process, which keeps the router's patches
source $flow_dir/eco.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

# Routed design with its trees, constraints against the tree's mean arrival
read_db $::env(CLUSTER_BUILD)/route/cgra_cluster.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_placement_padding -global -left $legalisation_padding -right $legalisation_padding

# Read again in a new process, the detailed router judges finished wires by the rules that steered
# them (the tile's routed clock nets: 587 markers, run tile-019's ECO). The trunk keeps its wires,
# which dont_touch keeps from repair.
puts "eco: non-default rules taken off [drop_nondefault_rules] nets"

# Rounds of repair. CLUSTER_ECO_ROUNDS = 0 reports only.
set hold_margin 2.0
set eco_rounds 2
if {[info exists ::env(CLUSTER_ECO_ROUNDS)] && $::env(CLUSTER_ECO_ROUNDS) ne ""} {
  set eco_rounds $::env(CLUSTER_ECO_ROUNDS)
}
set route_iterations 16
set reroute_rounds 4
set reroute_iterations 6
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster.spef
set figures {}
for {set round 0} {1} {incr round} {
  extract_into_corners $rules $spef {slow fast}
  lassign [slack_figures slow max] setup setup_total
  lassign [slack_figures fast min] hold hold_total
  puts "eco: after round $round, setup WNS $setup ps TNS $setup_total ps at SS, hold WNS $hold ps TNS $hold_total ps at FF"
  lappend figures [list $round $setup $setup_total $hold $hold_total]
  if {$setup >= 0 && $hold >= $hold_margin} break
  if {$round == $eco_rounds} {
    puts "eco: timing still open after $eco_rounds rounds"
    break
  }
  set nets_before [net_signatures]
  set masters_before [instance_masters]
  global_route -start_incremental
  # Slew and capacitance first: on the three-iteration route of run cluster-013 (its SPEF, SS),
  # gates sized for placement estimates drove routed loads at up to 348 ps slew.
  repair_design -verbose
  repair_timing -setup -hold -hold_margin $hold_margin -verbose
  set locked [legalise_changed_cells $masters_before]
  puts "eco: round [expr {$round + 1}], $locked cells held in place"
  set changed [destroy_changed_wires $nets_before]
  puts "eco: round [expr {$round + 1}], $changed nets to route again"
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_[expr {$round + 1}].rpt
  set drc_report $out_dir/reports/drc_[expr {$round + 1}].rpt
  file delete $drc_report
  # An incremental route on a routed block can stop on DRT-1231 at a pin it did not touch (run tile-018)
  set attempts [detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter [expr {$route_iterations - 1}]]]
  set markers [count_drc_markers $drc_report]
  puts "eco: round [expr {$round + 1}], $markers markers after the detailed route ($attempts runs)"
  lassign [reroute_marked_nets $drc_report $reroute_rounds $reroute_iterations] markers drc_report
  if {$markers > 0} {
    write_db $out_dir/cgra_cluster_failed.odb
    error "eco: $markers markers remain, see $drc_report"
  }
}
file delete $spef

# Fill after the repair: fillers only, since a decap's metal can break spacing to a routed wire.
# Both threshold flavours: the clock tree's LVT buffers need LVT fillers beside them (with RVT
# fillers alone the filler placement stopped on DPL-0050, run cluster-011).
fill_rows {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Checks and figures
set antenna_nets [check_antennas -report_file $out_dir/reports/antennas.rpt]
set keepout [keepout_routed_contents]
puts "eco: keep-out contents $keepout, $antenna_nets nets with antenna violations"
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "eco: the keep-out is not empty: $keepout"
}
set summary [open $out_dir/reports/summary.rpt w]
foreach entry $figures {
  lassign $entry round setup setup_total hold hold_total
  puts $summary "round $round setup_wns_slow_ps $setup setup_tns_slow_ps $setup_total hold_wns_fast_ps $hold hold_tns_fast_ps $hold_total"
}
puts $summary "antenna_nets $antenna_nets"
puts $summary "keepout $keepout"
close $summary

write_db $out_dir/cgra_cluster.odb
