# Cluster hold swaps on the filled ECO database, in a process of its own
#
# Run cluster-020's ECO read +8.8 ps of hold at FF after its last extraction and swaps, and the
# final stage, extracting the same wires again in a new process, -13.1 ps on 14 program-store
# flops (u_apb_regs/window_data into step_q[12], through LVT hold buffers). This stage extracts in
# a new process as the final stage does, swaps LVT cells of the hold paths below the margin to
# RVT (hold_swaps.tcl), which moves no wire, and writes eco/cgra_cluster_hold.odb.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/trunk_readings.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
source $flow_dir/hold_swaps.tcl
source $flow_dir/port_reference.tcl
source $flow_dir/hold_corners.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

read_db $out_dir/cgra_cluster.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]

# The ECO's margin (route_eco.tcl); the swaps leave setup at or above its floor
set hold_margin 18.0
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster_hold.spef
# The port budgets' reference register picked again on the extraction (port_reference.tcl)
extract_into_corners $rules $spef $::cluster_corners
reread_port_reference $spef $::cluster_corners
delete_corner_spefs $spef

# Setup at SS and hold at SS and FF, each in both trunk readings (hold_corners.tcl)
proc figures {step} {
  lassign [setup_corner_figures] setup setup_total
  set holds [hold_corner_figures]
  puts "eco hold: $step, [setup_text], [hold_text $holds]"
  return [list $step $setup $setup_total $holds]
}
# Passes until one swaps nothing: a pass takes each path's worst path as it finds it, and paths
# that its swaps made the worst come in the next
set passes 4
set rows [list [figures "extracted"]]
set swap_rows {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  lassign [swap_hold_paths $hold_margin] kept taken_back paths
  puts "eco hold: pass $pass, $paths hold paths below $hold_margin ps, $kept cells to RVT, $taken_back taken back"
  lappend swap_rows [list $pass $paths $kept $taken_back]
  lappend rows [figures "after pass $pass"]
  if {$kept == 0} break
}

set summary [open $out_dir/reports/hold_swaps.rpt w]
foreach row $rows {
  lassign $row step setup setup_total holds
  puts $summary "[string map {" " _} $step] setup_wns_slow_ps $setup setup_tns_slow_ps $setup_total [hold_fields $holds]"
}
foreach row $swap_rows {
  lassign $row pass paths kept taken_back
  puts $summary "pass_$pass hold_paths $paths cells_to_rvt $kept taken_back $taken_back"
}
close $summary
write_db $out_dir/cgra_cluster_hold.odb
