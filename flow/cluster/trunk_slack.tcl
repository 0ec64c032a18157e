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

lassign [slack_figures slow max] setup setup_total
lassign [slack_figures fast min] hold hold_total
set report [open $::env(REPORT_OUT) w]
puts $report "parasitics $::env(REPORT_SPEF)"
puts $report "setup_wns_slow_ps $setup setup_tns_slow_ps $setup_total"
puts $report "hold_wns_fast_ps $hold hold_tns_fast_ps $hold_total"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_OUT)
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_OUT)
