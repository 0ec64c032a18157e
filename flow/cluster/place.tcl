# Cluster placement

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/setup.tcl
source $flow_dir/geometry.tcl
set out_dir $::env(CLUSTER_BUILD)/place
file mkdir $out_dir/reports

# Floorplan and constraints
read_db $::env(CLUSTER_BUILD)/floorplan/cgra_cluster.odb
read_sdc $::env(CLUSTER_SDC)
source $platform(SET_RC_TCL)

# The test controls are free here, so that port buffering and repair build their trees for the shift mode;
# sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan flops may be sized after the swap; only their low-edge twins stay barred.
set place_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
set_dont_use $place_dont_use

# Scan flops, by the tile flow's swap
source $project_dir/flow/common/scan_swap.tcl
swap_scan_flops scan_en

# Synthesis buffers out, a buffer at every port
remove_buffers
buffer_ports

# Tiles' branches: strong drivers in the strips, no repair over the array
source $flow_dir/tile_nets.tcl
set branch_buffer BUFx12f_ASAP7_75t_R
set max_drive 8
protect_tile_nets $branch_buffer $max_drive $place_dont_use
global_connect

# Global placement in the strips, timing- and routability-driven. At a density of 0.55 the
# sequencer (14,181 cells, most of them its program store's flops) packed solid in the east
# strip from the SRAMs to mid height with the strip's upper third empty, and the first
# detailed-routing iteration left 26,673 of its 40,658 listed markers there (run cluster-010).
# The strips' rows are 35.2 % filled (run cluster-009); at 0.45 the placer spreads further, and
# its routability mode reads held-back resources (route_resources.tcl).
source $flow_dir/route_resources.tcl
hold_back_routing $cluster_placement_adjustments
# CLUSTER_PLACE_DENSITY (cluster.mk) sets the target; the wide east strip leaves room below 0.45.
set placement_density $::env(CLUSTER_PLACE_DENSITY)
set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left $legalisation_padding -pad_right $legalisation_padding
estimate_parasitics -placement
puts "After global placement:"
report_worst_slack -max
report_tns

# Electrical and setup repair at SS
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Slew and capacitance again: timing repair leaves a few drivers weaker than their new loads.
repair_design -verbose
puts "After repair:"
report_worst_slack -max
report_tns

# Detailed placement: a repair buffer that lands over the array moves to the nearest strip; a failure
# keeps its database for inspection.
set displacement_limit 100
if {[catch {detailed_placement -max_displacement $displacement_limit} message]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error $message
}
improve_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "After detailed placement:"
report_worst_slack -max
report_tns

write_db $out_dir/cgra_cluster.odb
