# Cluster scan insertion

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/setup.tcl
source $flow_dir/geometry.tcl
source $project_dir/flow/common/scan_stitch.tcl
source $flow_dir/scan_chains.tcl
set out_dir $::env(CLUSTER_BUILD)/scan
file mkdir $out_dir/reports

# Placed design
read_db $::env(CLUSTER_BUILD)/place/cgra_cluster.odb
read_sdc $::env(CLUSTER_SDC)
source $platform(SET_RC_TCL)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Top flops by clock, in chain order
set clk_chains 8
set band_height 5.4
set flops [scan_flops_by_clock {clk pclk}]
set clk_orders [scan_order [dict get $flops clk] $clk_chains $band_height]
set pclk_order [lindex [scan_order [dict get $flops pclk] 1 $band_height] 0]
puts "scan chains: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops pclk]] pclk flops"

# Chains 0 to 7: tiles of a column, lockup latch, the top's clk flops
set buffer_master BUFx4f_ASAP7_75t_R
# The tile chains' input buffer drives the column's height (about 260 um over the array, no repeater)
set tile_input_master BUFx16f_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_R
set report [open $out_dir/reports/scan_chains.txt w]
puts $report "# Scan chains of cgra_cluster; top flops invert (SDFHx1 has only QN), latches and buffers do not"
puts $report "chain clock top_flops lockups tile_segments first_top last_top"
for {set index 0} {$index < $clk_chains} {incr index} {
  set column [expr {$index / 2}]
  set tile_chains [list [expr {2 * ($index % 2)}] [expr {2 * ($index % 2) + 1}]]
  set order [lindex $clk_orders $index]
  lassign [lrange [lindex $order 0] 1 2] first_x first_y
  # The tile chains' input buffer stands in the south strip below its column, so that it drives the
  # column's height only: at the scan_in ports (x 151 to 154 um) it drove column 3's row 3 about
  # 400 um away (78.7 fF, 1,297 ps slew, -179.5 ps at SS after repair, run cluster-011). The port's
  # net to it runs in the strip, where repair can buffer it.
  set column_tile [$block findInst u_tile_r0c$column]
  lassign [scan_centre $column_tile] column_x
  set strip_y [expr {[ord::dbu_to_microns [[$column_tile getBBox] yMin]] / 2}]
  set source [scan_input $index $tile_input_master [list $column_x $strip_y]]
  lassign [scan_chain_tiles $column $tile_chains $source] source segments nets
  lappend tile_nets {*}$nets
  set source [scan_lockup $index $lockup_master $clock_net $source $first_x $first_y]
  set source [scan_chain_flops $order $source]
  scan_output $index $buffer_master $source
  puts $report [format "%d clk %d 1 %s %s %s" $index [llength $order] [join $segments ,] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  puts "scan chains: chain $index, [llength $segments] tile chains of column $column, 1 lockup latch, [llength $order] top flops"
}

# Chain 8: the pclk flops alone
set pclk_index 8
set source [scan_input $pclk_index $buffer_master]
set source [scan_chain_flops $pclk_order $source]
scan_output $pclk_index $buffer_master $source
puts $report [format "%d pclk %d 0 - %s %s" $pclk_index [llength $pclk_order] \
  [[lindex $pclk_order 0 0] getName] [[lindex $pclk_order end 0] getName]]
puts "scan chains: chain $pclk_index, [llength $pclk_order] pclk flops"
close $report

# The nets to and between the tiles cross the array, where no repeater can stand: keep them from repair.
foreach net $tile_nets { $net setDoNotTouch 1 }
puts "scan chains: [llength $tile_nets] nets to and between the tiles kept from repair"

# Legalise the new cells; the rest keep their places
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set displacement_limit 100
set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
detailed_placement -max_displacement $displacement_limit
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect

# Timing after the new links, scan enable held as in each mode's SDC
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/cgra_cluster.odb
write_verilog $out_dir/cgra_cluster.v
