# Worst setup and hold slack of the final cluster database on a given SPEF (trunk_wide_check.sh)
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl

read_db $::env(CLUSTER_BUILD)/final/cgra_cluster.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(REPORT_SPEF) }
# The reference register of the port budgets from the parasitics just read
read_sdc $::env(CLUSTER_SDC)
free_test_pins
foreach corner {slow fast} { read_spef -corner $corner $::env(REPORT_SPEF) }

# Setup and hold at SS and at FF
set report [open $::env(REPORT_OUT) w]
puts $report "parasitics $::env(REPORT_SPEF)"
foreach corner {slow fast} {
  lassign [slack_figures $corner max] setup setup_total
  lassign [slack_figures $corner min] hold hold_total
  puts $report "setup_wns_${corner}_ps $setup setup_tns_${corner}_ps $setup_total"
  puts $report "hold_wns_${corner}_ps $hold hold_tns_${corner}_ps $hold_total"
}
close $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_OUT)
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_OUT)
}
