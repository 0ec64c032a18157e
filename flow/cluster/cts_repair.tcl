# Cluster clock tree repair

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/trunk.tcl
source $flow_dir/supply_check.tcl
source $flow_dir/clock_trace.tcl
source $project_dir/flow/common/load.tcl
set out_dir $::env(CLUSTER_BUILD)/cts

# The built trees at both corners; the test pins free as in placement
read_db $out_dir/cgra_cluster_tree.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
source $platform(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set trunk_width 0.544
set trunk_capacitance 0.25
set displacement_limit 100
set_placement_padding -global -left $legalisation_padding -right $legalisation_padding

# Port budgets count from the tree's mean arrival, with the trunk's wires on the wide rule
estimate_parasitics -placement
assign_trunk_wires [trunk_nets] $trunk_width $trunk_capacitance
puts "cts: after the tree"
report_worst_slack -max
report_worst_slack -min

# Setup at SS and hold at FF; the hold margin covers the difference of flat timing. The shift paths
# between gated branches need many hold buffers: allow up to half the cell count.
set hold_margin 5.0
set buffer_percent 50
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -verbose
# Legalise only the repair's new and resized cells, so that the trees keep the places they were balanced with
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $displacement_limit
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} { error "cts: supply pins on no net after repair: [lrange $unconnected 0 9]" }
set off_clock [srams_off_ungated_clock clk]
if {[llength $off_clock]} { error "cts: SRAM clock pins off clk's ungated tree after repair: $off_clock" }

# Figures
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/hold_endpoints.rpt
report_checks -path_delay max -scenes slow -digits 1 -fields {slew cap fanout} > $out_dir/reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.rpt
set summary [open $out_dir/reports/summary.rpt w]
puts $summary [format "setup_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_slow_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

write_db $out_dir/cgra_cluster.odb
