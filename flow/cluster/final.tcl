# Cluster final database, DEF, netlist and parasitics

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/trunk_readings.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
source $flow_dir/hold_corners.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl
set out_dir $::env(CLUSTER_BUILD)/final
file mkdir $out_dir/reports

read_db $::env(CLUSTER_BUILD)/eco/cgra_cluster_swap.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance; take the extraction rules' values, or the
# supply analysis stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin on its net, then the database and DEF before extraction, which drops the router's patches
global_connect
write_db $out_dir/cgra_cluster.odb
write_def $out_dir/cgra_cluster.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/cgra_cluster.v

# Parasitics: ASAP7 has one set of extraction rules, so both corners' files hold the same extraction.
# The trunk's drawn-width reading (trunk_readings.tcl) goes to cgra_cluster_slow_drawn.spef.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster_slow.spef
extract_into_corners $rules $spef $cluster_corners
file copy -force $spef $out_dir/cgra_cluster_fast.spef

# The reference register of the port budgets from the extracted tree
read_sdc $::env(CLUSTER_SDC)
free_test_pins
read_corner_spefs $spef $cluster_corners

# Figures: the kit's extraction (as sign-off reads it) in the plain reports, the trunk's drawn width
# in the *_drawn ones
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/hold_endpoints.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/hold_endpoints_slow.rpt
report_checks -path_delay max -scenes slow -digits 1 -fields {slew cap fanout} > $out_dir/reports/setup_paths.rpt
report_checks -path_delay max -scenes slow_drawn -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/setup_endpoints_drawn.rpt
report_checks -path_delay min -scenes fast_drawn -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/hold_endpoints_drawn.rpt
report_checks -path_delay min -scenes slow_drawn -group_path_count 20 -endpoint_path_count 1 -format end > $out_dir/reports/hold_endpoints_slow_drawn.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.rpt
set summary [open $out_dir/reports/summary.rpt w]
foreach corner {slow slow_drawn} {
  lassign [slack_figures $corner max] worst total
  puts $summary "setup_wns_${corner}_ps $worst"
  puts $summary "setup_tns_${corner}_ps $total"
}
foreach corner $hold_corners {
  puts $summary "hold_wns_${corner}_ps [lindex [slack_figures $corner min] 0]"
}
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_masters} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
puts "final: [string trim [exec cat $out_dir/reports/summary.rpt]]"
