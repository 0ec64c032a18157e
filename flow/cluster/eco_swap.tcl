# Cluster setup swaps on the clock ECO's database, in a process of its own
#
# Run cluster-026's clock ECO left setup at -1.5 ps at SS on its own estimate, from the stream skid's
# out_valid through the stall logic to column 0's bc_stall, where four cells of the path were still
# RVT. This stage extracts the routed database in a new process as the final stage does, picks the
# port budgets' reference register on that extraction (port_reference.tcl), swaps the RVT cells of
# the setup paths below the margin at SS to LVT (flow/common/vt_swap.tcl; a swap that takes hold
# below its floor is taken back), then the capture registers of the paths still below the margin
# (endpoint_swaps.tcl), which moves no wire, and writes eco/cgra_cluster_swap.odb. A database whose
# setup meets the margin passes through unchanged.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
source $flow_dir/port_reference.tcl
source $flow_dir/hold_corners.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl
source $project_dir/flow/common/vt_swap.tcl
source $flow_dir/endpoint_swaps.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

read_db $out_dir/cgra_cluster_clock.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]

# Margin (ps at SS) below which a setup path's RVT cells go to LVT: sign-off's extraction of the
# same wires has read within 1 ps of the stages' (run cluster-025: -7.3 ps in both)
set setup_margin 5.0
set passes 4
# Hold (ps, SS and FF) that the paths through a swapped capture register keep (endpoint_swaps.tcl):
# sign-off's hold has read within 1.4 ps of the stages' on the same wires (run cluster-026)
set endpoint_hold_margin 10.0
set endpoint_count 1000
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster_swap.spef
extract_into_corners $rules $spef {slow fast}
reread_port_reference $spef {slow fast}
file delete $spef

# Hold at SS and FF (hold_corners.tcl)
proc figures {step} {
  lassign [slack_figures slow max] setup setup_total
  set holds [hold_corner_figures]
  puts "eco swap: $step, setup WNS $setup ps TNS $setup_total ps at SS, [hold_text $holds]"
  return [list $step $setup $setup_total $holds]
}
# Passes until one swaps nothing: the paths that a pass's swaps left the worst come in the next
set rows [list [figures "extracted"]]
set swap_rows {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  lassign [swap_setup_paths $setup_margin] kept taken_back
  puts "eco swap: pass $pass, $kept cells of setup paths below $setup_margin ps to LVT, $taken_back taken back"
  lappend swap_rows [list $pass $kept $taken_back]
  lappend rows [figures "after pass $pass"]
  if {$kept == 0} break
}
# Capture registers of the paths still below the margin, RVT to LVT (endpoint_swaps.tcl)
lassign [swap_setup_endpoints $setup_margin $endpoint_hold_margin $endpoint_count] endpoints_kept endpoints_back endpoint_lines
foreach line $endpoint_lines { puts "eco swap: $line" }
puts "eco swap: $endpoints_kept capture registers of setup paths below $setup_margin ps to LVT, $endpoints_back kept as they were"
lappend rows [figures "after endpoint swaps"]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end

set summary [open $out_dir/reports/setup_swaps.rpt w]
foreach row $rows {
  lassign $row step setup setup_total holds
  puts $summary "[string map {" " _} $step] setup_wns_slow_ps $setup setup_tns_slow_ps $setup_total [hold_fields $holds]"
}
foreach row $swap_rows {
  lassign $row pass kept taken_back
  puts $summary "pass_$pass cells_to_lvt $kept taken_back $taken_back"
}
puts $summary "endpoint_registers_to_lvt $endpoints_kept kept_as_they_were $endpoints_back"
close $summary
write_db $out_dir/cgra_cluster_swap.odb
