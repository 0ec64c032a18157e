# Cluster clock trunk and trees

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/trunk.tcl
source $flow_dir/clock_trace.tcl
source $flow_dir/supply_check.tcl
source $project_dir/flow/common/load.tcl
set out_dir $::env(CLUSTER_BUILD)/cts
file mkdir $out_dir/reports

# Scan-inserted design at both corners; the test pins free as in placement
read_db $::env(CLUSTER_BUILD)/scan/cgra_cluster.odb
read_sdc $::env(CLUSTER_SDC)
free_test_pins
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
source $platform(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um; M5 has 19.
set_wire_rc -clock -layer M5

# Tiles and SRAMs off the clock: the tiles go on the trunk, and the SRAMs, which the tree builder
# would clock apart from the flops, hang on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macros {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master in {cgra_tile fakeram_256x64}} {
    lappend macros $iterm
  }
}
foreach iterm $macros { $iterm disconnect }
puts "cts: [llength $macros] macro clock pins off the clock net"

# Places before the trees: legalisation moves only what the trees added or moved
set places_before [dict create]
foreach inst [$block getInsts] { dict set places_before [$inst getName] [$inst getLocation] }
set displacement_limit 100
set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
proc legalise_new_cells {places_before displacement_limit} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [dict get $places_before $name] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $displacement_limit
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Register trees of clk and pclk. The builder balances the 170 gated branches only in a tree it builds
# whole, so it takes clk from the port with the macros off, and the trunk joins the port net after it.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
repair_clock_inverters
# Leaf clusters of at most 12 sinks within 25 um (the builder's defaults are 20 and 50 um): with the
# defaults the program store's leaf nets, routed partly on M2 and M3, reached 104.2 ps of slew at its
# flops at TT against the 60 ps limit (run cluster-015, sign-off clocks check, 407 pins).
set sink_cluster_size 12
set sink_cluster_diameter 25
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $out_dir/reports/tree.txt

# Long leaves split (leaf_split.tcl); the new buffers are legalised with the trees below.
# With halves of up to 30 um behind a BUFx4 (one level), run cluster-017's worst 24 register clock
# pins (85.6 to 111.9 ps at SS on its final SPEF, 72.8 ps at TT in sign-off against 60) all hung on
# split leaves of 6 to 9 flops spanning 54 to 77 um (half-perimeter with the buffer). The kit's
# slew at TT is about 0.65 of SS there, so the target is about 80 ps at SS: a BUFx8 and halves of
# 20 um. One level: with two (probe on run cluster-017's placement, placement parasitics) the worst
# register slew fell from 94.9 to 49.3 ps at SS, but 2,654 buffers went in and the top registers'
# spread rose from 83.5 to 104.8 ps, since the balance only adds delay and the twice-split leaves
# came latest.
source $flow_dir/leaf_split.tcl
set leaf_span_limit 20.0
set leaf_split_master BUFx8_ASAP7_75t_R
set leaf_split_depth 1
puts "cts: [split_long_leaves $leaf_span_limit $leaf_split_master $leaf_split_depth] buffers split long clock leaves"

# SRAM clock pins on the nearest leaf net of clk's tree that passes no clock gate (clock_trace.tcl),
# each behind a buffer of its own placed beside the pin, outside the SRAM's halo
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_buffer_offset 3.0
set leaf_nets {}
set gated_leaf_nets {}
foreach net [$block getNets] {
  set tree_driver 0
  set flop_loads 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [string match clkbuf* $name]} { set tree_driver 1 }
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flop_loads }
  }
  if {!$tree_driver || !$flop_loads} continue
  if {[clock_net_ungated_from $net clk]} {
    lappend leaf_nets $net
  } else {
    lappend gated_leaf_nets $net
  }
}
puts "cts: [llength $leaf_nets] ungated and [llength $gated_leaf_nets] gated or pclk leaf nets of the register trees"
# The trace must tell the two apart: the program store's step registers sit behind clock gates
if {[llength $leaf_nets] == 0 || [llength $gated_leaf_nets] == 0} {
  error "cts: the clock trace found [llength $leaf_nets] ungated and [llength $gated_leaf_nets] gated leaf nets; both kinds exist"
}
foreach iterm $macros {
  if {[[[$iterm getInst] getMaster] getName] ne "fakeram_256x64"} continue
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "cts: no ungated leaf clock net for [[$iterm getInst] getName]" }
  # A buffer of its own beside the pin: the nearest ungated leaf driver lay 86.0 um from
  # u_pilot1's pin, and the pin read 260.0 ps of slew at SS with the leaf's wire on it (probe on the
  # clock stage's placement parasitics)
  set sram_name [[$iterm getInst] getName]
  set buffer_name clock_sram_[string map {/ _ . _} $sram_name]
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu $sram_buffer_offset] - [$master getWidth]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${buffer_name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "cts: %s/clk behind %s on %s, leaf driver %.1f um away" $sram_name $buffer_name [$best getName] [ord::dbu_to_microns $best_distance]]
}
set off_clock [srams_off_ungated_clock clk]
if {[llength $off_clock]} { error "cts: SRAM clock pins off clk's ungated tree: $off_clock" }

# Legal places for the trees before they are measured; later legalisations move only what comes after
legalise_new_cells $places_before $displacement_limit
proc snapshot_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
  return $places
}
set places_before [snapshot_places]

# Delay the early branches of each register tree up to its latest registers, and its port registers to
# near the mean (leaf_balance.tcl). The tree builder balances
# the gated branches against the free flops only coarsely (run cluster-007: 327 ps of skew at SS). The
# buffers are legalised before each measurement, so that each step sees the places they keep. SS and FF
# weigh alike: balanced at SS alone, the tree met 44.5 ps at SS but spread 120.9 ps at FF (run
# cluster-009-skew-4).
source $flow_dir/leaf_balance.tcl
source $flow_dir/port_registers.tcl
set_propagated_clock [all_clocks]
set skew_delay_master BUFx4_ASAP7_75t_R
set skew_threshold 20.0
set skew_overshoot 12.0
set skew_chain_step 40.0
set skew_fast_weight 1.0
set skew_steps 16
# Port registers end between the mean less (threshold - margin) and the mean plus (margin + overshoot):
# -10 to +22 ps of SS delay, inside sign-off's port skew bar (5 % of the period, 50.9 ps) with room for
# routing and repair (run cluster-025 moved its port registers by 2.4 to 3.4 ps from the clock stage to
# the final one at SS).
set skew_port_margin 10.0
set skew_parasitics {
  legalise_new_cells $places_before $displacement_limit
  estimate_parasitics -placement
}
# Port registers by clock pin database id (port_registers.tcl), both clocks together
set skew_port_ids [dict create]
dict for {name one} [port_register_clock_pins] {
  dict set skew_port_ids [[sta::sta_to_db_pin [get_pins $name]] getId] 1
}
puts "cts: [dict size $skew_port_ids] port registers"
foreach port {clk pclk} {
  set added [balance_register_tree $port [[$block findBTerm $port] getNet] $skew_delay_master $skew_threshold \
    $skew_overshoot $skew_chain_step $skew_fast_weight $skew_steps $skew_port_ids $skew_port_margin $skew_parasitics]
  puts "cts: $added delay buffers in the $port register tree"
}
set places_before [snapshot_places]

# Trunk to the tiles from the port net, and its wide rule: the kit's width table allows 0.544 um on M6
# and M7 (an even multiple of the minimum width breaks M7.W.3), at twice the wide-wire spacing.
set trunk_heights {10.8 16.2 21.6}
set trunk_nets [build_clock_trunk $clock_net BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R $trunk_heights]
create_ndr -name clock_trunk -width {M6:M7 0.544} -spacing {M6:M7 0.144}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legal places for the trees and the trunk before they are measured
legalise_new_cells $places_before $displacement_limit

# Trunk wires on the wide rule until they are routed (estimate)
set trunk_width 0.544
set trunk_capacitance 0.25
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
assign_trunk_wires $trunk_nets $trunk_width $trunk_capacitance

# Balance the top's registers to the tiles' registers: the tiles' mean clock pin arrival plus their
# Liberty's clock-to-register latency. Delay the early side one buffer at a time, at SS.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set tile_latency [tile_clock_latency $::env(CLUSTER_TIMING_VIEWS)/cgra_tile_ss.lib]
puts [format "cts: tile clock-to-register latency %.1f ps at SS (Liberty)" $tile_latency]
set trunk_delay_master BUFx4_ASAP7_75t_R
set register_delay_master BUFx12f_ASAP7_75t_R
set balance_tolerance 8.0
set balance_steps 32
set register_roots [lsearch -all -inline -not -exact [lmap iterm [$clock_net getITerms] {
  expr {[[$iterm getInst] getName] eq "clock_trunk_root" ? "" : $iterm}}] ""]
set trunk_root [[$block findInst clock_trunk_root] findITerm A]
for {set step 0} {$step < $balance_steps} {incr step} {
  estimate_parasitics -placement
  assign_trunk_wires [trunk_nets] $trunk_width $trunk_capacitance
  set offset [trunk_offset slow $tile_latency]
  puts [format "cts: balance step %d, tiles' registers %.1f ps after the top's at SS" $step $offset]
  if {abs($offset) <= $balance_tolerance} break
  if {$offset > 0} {
    set net [delay_in_front $register_roots $register_delay_master clock_register_delay_$step]
  } else {
    set net [delay_in_front [list $trunk_root] $trunk_delay_master clock_trunk_delay_$step]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets $net
  }
}
if {abs($offset) > $balance_tolerance} { puts "cts: WARNING: balance left $offset ps after $balance_steps steps" }

# Supply pins of the trunk and delay buffers before dont_touch, which global_connect skips: run
# cluster-015's 32 trunk-buffer supply pins stayed on no net and failed sign-off's grid check.
puts "cts: [llength [unconnected_supply_pins]] supply pins on no net before global_connect"
global_connect
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} { error "cts: supply pins on no net: [lrange $unconnected 0 9]" }

# Keep the trunk from repair
foreach net $trunk_nets { $net setDoNotTouch 1 }
set_dont_touch [get_cells {clock_trunk_* clock_spine_*}]

# Legal places for the delay buffers
legalise_new_cells $places_before $displacement_limit
check_placement -verbose

write_db $out_dir/cgra_cluster_tree.odb
