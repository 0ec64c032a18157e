# Cluster setup and slew ECO on the routed, filled and hold-swapped database: weak repeaters sized up
#
# Run cluster-021's ECO left one setup endpoint at -12.6 ps at SS after its last swaps: pilot SRAM
# 1's rd_out[27] to g_launch[0].u_launch/bc_pilot[91], through two BUFx2 repeaters that the repair
# had put on the long net to the south strip, each driving 36 to 38 fF at 248 to 255 ps of slew,
# 400 ps at the register's D pin and 92 ps of setup time there. A threshold swap cannot help there
# (the repeaters are LVT already). This stage gives each repeater on a failing setup path that
# drives above the slew floor, and each repeater whose loads see a slew near the kit's limit, the
# family member of at least twice its drive, legalises only those
# cells, routes their nets again and checks the result on a fresh extraction. A database without
# a setup miss or a slow load passes through unchanged.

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
source $flow_dir/trunk.tcl
source $flow_dir/trunk_patches.tcl
source $flow_dir/eco.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

read_db $out_dir/cgra_cluster_hold.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# A repeater is sized up when its output slew at SS is above this floor (ps): the kit's limit is
# 320 ps, and a repeater near it spends most of the path's delay in its own edge
set slew_floor_ps 150.0
# The kit's slew limit (ps) and a margin on it: a repeater whose loads see more than the limit less
# the margin at SS is sized up too. The margin is smaller than the ECO's 15 % (route_eco.tcl), which
# covers a whole second route; here only the resized cells' nets are routed again. Run cluster-021's sign-off counted 15
# pins over 320 ps at SS, the worst 469.7 ps, all D pins of the broadcast launch registers behind
# the pilot SRAMs' long read-data nets.
set slew_limit_ps 320.0
set slew_margin_percent 5.0
# Setup endpoints read, at most
set setup_endpoints 200
# Each family's drives in order; a repeater takes the first with at least twice its drive
set families {
  BUF {2 BUFx2 3 BUFx3 4 BUFx4f 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12f 16 BUFx16f 24 BUFx24}
  INV {1 INVx1 2 INVx2 3 INVx3 4 INVx4 5 INVx5 6 INVx6 8 INVx8 11 INVx11 13 INVx13}
}
set route_iterations 16
set reroute_rounds 4
set reroute_iterations 6
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster_size.spef
set figures {}

proc size_figures {step} {
  lassign [slack_figures slow max] setup setup_total
  lassign [slack_figures fast min] hold hold_total
  puts "eco size: $step, setup WNS $setup ps TNS $setup_total ps at SS, hold WNS $hold ps TNS $hold_total ps at FF"
  lappend ::figures [list $step $setup $setup_total $hold $hold_total]
  return [list $setup $hold]
}

# The stronger master for a repeater's master, or "" if it is none or the strongest
proc stronger_master {name} {
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_([LR])$} $name -> family drive fine vt]} { return "" }
  foreach {candidate_drive candidate} [dict get $::families $family] {
    if {$candidate_drive >= 2 * $drive} {
      set master [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$vt]
      if {$master ne "NULL"} { return $master }
    }
  }
  return ""
}

# Repeaters whose loads see more than the limit less the margin at SS, and the worst load slew
proc slow_load_repeaters {threshold_ps} {
  set found {}
  set worst 0.0
  foreach cell [get_cells *] {
    set master_name [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $threshold_ps && [stronger_master $master_name] ne ""} {
          set db_inst [sta::sta_to_db_inst $cell]
          if {$db_inst ni $found && ![$db_inst isDoNotTouch]} { lappend found $db_inst }
        }
      }
    }
  }
  return [list $found $worst]
}

extract_into_corners $rules $spef {slow fast}
lassign [size_figures "extracted"] setup hold
set slew_threshold [expr {$slew_limit_ps * (1.0 - $slew_margin_percent / 100.0)}]
lassign [slow_load_repeaters $slew_threshold] slew_candidates worst_slew
puts [format "eco size: worst load slew %.1f ps at SS; %d repeaters drive loads above %.1f ps" \
  $worst_slew [llength $slew_candidates] $slew_threshold]

set resized {}
if {$setup < 0 || [llength $slew_candidates]} {
  # Repeaters on the failing paths, collected before any change
  set candidates $slew_candidates
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $setup_endpoints \
                        -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {set inst [$pin instance]}] || $inst eq "NULL"} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || $db_inst in $candidates} continue
      # The property is in the SDC's units (ps) already
      set slew [get_property $pin slew_max_rise]
      set slew_fall [get_property $pin slew_max_fall]
      if {max($slew, $slew_fall) < $slew_floor_ps} continue
      if {[stronger_master [[$db_inst getMaster] getName]] eq ""} continue
      lappend candidates $db_inst
    }
  }
  puts "eco size: [llength $candidates] repeaters to size up, [llength $slew_candidates] of them for their loads' slew"

  # The global router's incremental mode first: a master change marks the cell's nets in it
  global_route -start_incremental
  set masters_before [instance_masters]
  set nets_before [net_signatures]
  foreach db_inst $candidates {
    set from [[$db_inst getMaster] getName]
    set master [stronger_master $from]
    $db_inst swapMaster $master
    lappend resized "[$db_inst getName] $from [$master getName]"
  }
  foreach line $resized { puts "eco size: $line" }
  size_figures "sized (old wires' parasitics)"

  # Room for the wider cells: fillers out, only the resized cells legalised, fillers back later
  remove_fillers
  set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
  set locked [legalise_changed_cells $masters_before]
  puts "eco size: $locked cells held in place"
  set changed [destroy_changed_wires $nets_before]
  global_route -end_incremental -congestion_report_file $out_dir/reports/size_congestion.rpt
  # Nets that the incremental global route marked lose their wires there too
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "eco size: $changed nets changed, $unrouted nets to route"
  set drc_report $out_dir/reports/size_drc.rpt
  file delete $drc_report
  set attempts [detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter [expr {$route_iterations - 1}]]]
  set markers [count_drc_markers $drc_report]
  puts "eco size: $markers markers after the detailed route ($attempts runs)"
  lassign [reroute_marked_nets $drc_report $reroute_rounds $reroute_iterations] markers drc_report
  if {$markers > 0} {
    write_db $out_dir/cgra_cluster_size_failed.odb
    error "eco size: $markers markers remain, see $drc_report"
  }
  puts "eco size: [patch_trunk_widths] trunk width patches added after the route"
  fill_rows {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
}

# Every signal net with two or more pins keeps a wire; the keep-out stays empty
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
if {[llength $unwired]} {
  write_db $out_dir/cgra_cluster_size_failed.odb
  error "eco size: [llength $unwired] nets have no wire: [lrange $unwired 0 9]"
}
set keepout [keepout_routed_contents]
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_size_failed.odb
  error "eco size: the keep-out is not empty: $keepout"
}

# The result on a fresh extraction of the new wires
if {[llength $resized]} {
  extract_into_corners $rules $spef {slow fast}
  lassign [size_figures "resized and routed"] setup hold
  lassign [slow_load_repeaters $slew_threshold] slew_candidates worst_slew
  puts [format "eco size: resized and routed, worst load slew %.1f ps at SS; %d repeaters still drive loads above %.1f ps" \
    $worst_slew [llength $slew_candidates] $slew_threshold]
}
file delete $spef

set summary [open $out_dir/reports/size.rpt w]
foreach entry $figures {
  lassign $entry step setup_wns setup_total hold_wns hold_total
  puts $summary "[string map {" " _ "(" "" ")" "" "'" ""} $step] setup_wns_slow_ps $setup_wns setup_tns_slow_ps $setup_total hold_wns_fast_ps $hold_wns hold_tns_fast_ps $hold_total"
}
puts $summary [format "worst_load_slew_slow_ps %.1f repeaters_over_threshold %d" $worst_slew [llength $slew_candidates]]
foreach line $resized { puts $summary "resized $line" }
puts $summary "keepout $keepout"
close $summary
write_db $out_dir/cgra_cluster_size.odb
