# Cluster clock ECO on the sized database: late port registers brought back toward the mean
#
# The register-tree balance (leaf_balance.tcl) holds port registers near the mean at the clock stage,
# against sign-off's bar of 50.86 ps at each corner, but routing and repair move them. The sizing
# stage can only delay early registers. This stage takes balance buffers (clk_skew_delay_*) out in
# front of late port registers, one level a round: the buffer's loads go back on its input net.
# A buffer comes out only where every port register below it stays within the margin of the mean
# at SS and FF, and every register below it keeps room for the earlier clock: setup on the paths
# it captures and hold on the paths it launches. Then hold buffers that repair put on the failing
# setup paths come out where the path's hold keeps its margin, and so do buffers on them whose one load
# is another buffer close by. Hold misses left at SS or FF get delay buffers in front of their pins
# where setup allows. Setup is judged at SS and hold at SS and at FF throughout, each in both of the
# trunk's readings (trunk_readings.tcl, hold_corners.tcl). The changed nets are routed again, the database is
# extracted afresh and checked, and written to eco/cgra_cluster_clock.odb. A database without a late
# port register, a failing setup path or a hold miss passes through unchanged.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/trunk_readings.tcl
source $flow_dir/corners.tcl
source $flow_dir/legalise.tcl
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
source $flow_dir/port_registers.tcl
source $flow_dir/clock_pins.tcl
source $flow_dir/port_reference.tcl
source $flow_dir/leaf_balance.tcl
source $flow_dir/hold_corners.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

read_db $out_dir/cgra_cluster_size.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7

# Sign-off's port-skew bar (5 % of 1,017.2 ps) and the margin within which a port register must stay
set port_skew_bar_ps 50.86
set port_skew_margin_ps 25.0
# Room (ps) beyond the change that a captured path's setup must keep; a route of the changed nets
# moves slack by a few ps
set clock_room_ps 5.0
# ...and that a launched path's hold must keep. Hold misses that the earlier clock leaves get delay
# buffers afterwards (buffer_hold_misses), so the launch side needs no more than the change itself:
# with 5 ps, run cluster-025's balance buffers in front of the skid's output registers stayed, their
# launched paths holding 18.5 to 22.1 ps at FF against a buffer's 16 to 23 ps
set clock_hold_room_ps 0.0
set rounds 3
# Hold margin (ps at SS and at FF) that a path keeps when a hold buffer on it comes out, as the ECO's hold margin
set hold_keep_ps 18.0
# Hold misses at SS or FF below this (ps) get a delay buffer in front of their pin, one more a round, where
# setup at SS keeps the room for it: run cluster-025's sizing stage ended at -11.5 ps of hold at FF,
# after the eco-hold stage had no LVT cell left to swap on its hold paths
set hold_floor_ps 10.0
set hold_buffer BUFx2_ASAP7_75t_R
# Farthest (um, Manhattan) that a buffer's one buffer load may stand for the pair to count as series
# buffers (remove_series_buffers)
set series_reach_um 20.0
set hold_buffer_setup_room_ps 40.0
set hold_rounds 3
# Hold endpoints read at each corner a round: the sizing stage may delay the clocks of some 700 port
# registers (run cluster-026: 709), each with one to three captured paths
set hold_endpoints 2000
set route_iterations 16
set reroute_rounds 4
set reroute_iterations 6
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster_clock.spef
set figures {}

proc clock_figures {step} {
  lassign [setup_corner_figures] setup setup_total
  set holds [hold_corner_figures]
  puts "eco clock: $step, [setup_text], [hold_text $holds]"
  lappend ::figures [list $step $setup $setup_total $holds]
  return [list $setup [worst_hold $holds]]
}

# The nearest balance buffer (a *_skew_delay_* instance) above a clock pin, through the tree's
# buffers and inverters (the leaf split's and the sizing stage's clock buffers sit below the balance
# buffers), or "": a clock gate or the port ends the search
proc balance_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    # The balance's buffers (clk_skew_delay_*, pclk_skew_delay_*), not the sizing stage's port delays
    if {[string match *_skew_delay_* [$inst getName]] && ![string match port_skew_delay_* [$inst getName]]} { return $inst }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# Register clock pins by database id (OpenSTA's names lack the database's escapes): a dict of id -> STA pin
proc register_clock_pins_by_id {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] { dict set found [[sta::sta_to_db_pin $pin] getId] $pin }
  return $found
}

# Register clock pins below a tree cell's output: a list of STA pins
proc registers_below {inst} {
  set found {}
  set net [leaf_output_net $inst]
  if {$net eq ""} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[leaf_is_tree_cell $load] && [leaf_output_net $load] ne ""} {
      set found [concat $found [registers_below $load]]
    } elseif {[dict exists $::register_pins [$iterm getId]]} {
      lappend found [dict get $::register_pins [$iterm getId]]
    }
  }
  return $found
}

# Setup room (ps) of the paths a register captures and hold room of the paths it launches at SS and
# at FF, each the worse of the trunk's two readings, its clock pin aside: an earlier clock takes from
# both. Returns {setup hold_slow hold_fast}.
proc earlier_room {clock_pin} {
  set inst [$clock_pin instance]
  set setup 1e9
  set hold [dict create slow 1e9 fast 1e9]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $setup} { set setup $slack }
    } elseif {$direction eq "output"} {
      foreach corner $::hold_corners {
        set base [corner_base $corner]
        set slack [hold_through $pin $corner]
        if {[string is double -strict $slack] && $slack < [dict get $hold $base]} { dict set hold $base $slack }
      }
    }
  }
  return [list $setup [dict get $hold slow] [dict get $hold fast]]
}

# One buffer's delay (ps) at a corner, from the clock arrivals at its input and output pins
proc buffer_arc_delay {input output corner} {
  set found [dict create]
  foreach pin [list $input $output] {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::edges $vertex rise max]
    set value ""
    dict for {key time} $times {
      if {[lindex $key 1] eq $corner} { set value $time }
    }
    if {$value eq ""} { error "eco clock: no $corner clock arrival at [get_full_name $pin]" }
    dict set found [get_full_name $pin] $value
  }
  return [sta::time_sta_ui [expr {[dict get $found [get_full_name $output]] - [dict get $found [get_full_name $input]]}]]
}

# Rounds: the balance buffers in front of late port registers, judged and taken out
proc bring_late_port_registers {} {
  set lines {}
  for {set round 0} {$round < $::rounds} {incr round} {
    set ::register_pins [register_clock_pins_by_id]
    set early [port_register_earliness]
    set candidates [dict create]
    dict for {name figures} $early {
      lassign $figures slow fast
      if {-$slow <= $::port_skew_margin_ps && -$fast <= $::port_skew_margin_ps} continue
      set buffer [balance_driver [get_pins $name]]
      if {$buffer eq ""} {
        lappend lines [format "port register %s %.1f and %.1f ps late at SS and FF: no balance buffer drives it" $name [expr {-$slow}] [expr {-$fast}]]
        continue
      }
      dict set candidates [$buffer getName] $buffer
    }
    if {![dict size $candidates]} break
    set taken 0
    dict for {name buffer} $candidates {
      set delay_slow [buffer_arc_delay [sta::find_pin $name/A] [sta::find_pin $name/Y] slow]
      set delay_fast [buffer_arc_delay [sta::find_pin $name/A] [sta::find_pin $name/Y] fast]
      set verdict ""
      foreach pin [registers_below $buffer] {
        set pin_name [get_full_name $pin]
        if {[dict exists $early $pin_name]} {
          lassign [dict get $early $pin_name] slow fast
          if {$slow + $delay_slow > $::port_skew_margin_ps || $fast + $delay_fast > $::port_skew_margin_ps} {
            set verdict [format "port register %s would be %.1f / %.1f ps early" $pin_name [expr {$slow + $delay_slow}] [expr {$fast + $delay_fast}]]
            break
          }
        }
        lassign [earlier_room $pin] setup hold_slow hold_fast
        if {$setup < $delay_slow + $::clock_room_ps || $hold_slow < $delay_slow + $::clock_hold_room_ps
            || $hold_fast < $delay_fast + $::clock_hold_room_ps} {
          set verdict [format "%s has %.1f ps of setup room, %.1f ps of hold room at SS and %.1f ps at FF" \
            $pin_name $setup $hold_slow $hold_fast]
          break
        }
      }
      if {$verdict ne ""} {
        lappend lines [format "round %d: %s kept (%.1f / %.1f ps at SS / FF): %s" [expr {$round + 1}] $name $delay_slow $delay_fast $verdict]
        continue
      }
      set count [llength [registers_below $buffer]]
      leaf_remove_delay $buffer
      incr ::taken_out
      lappend lines [format "round %d: %s taken out (%.1f / %.1f ps at SS / FF), %d registers below it" [expr {$round + 1}] $name $delay_slow $delay_fast $count]
      incr taken
    }
    if {!$taken} break
  }
  return $lines
}

# Hold buffers (repair's hold*) on the failing setup paths at SS, taken out where the path through
# them keeps hold_keep_ps of hold at SS and at FF after losing the buffer's delay at each
proc remove_hold_buffers {} {
  set lines {}
  set chosen {}
  # The hold buffers' output pins on the failing paths first: a later path search frees these paths'
  # points (such a search inside the loop over them ended a probe of remove_series_buffers with signal 11)
  set outputs {}
  foreach corner $::setup_corners {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {set inst [$pin instance]}] || $inst eq "NULL"} continue
        if {![string match hold* [file tail [get_full_name $inst]]] || ![regexp {^BUF} [get_property $inst ref_name]]} continue
        if {[get_full_name $pin] ni $outputs} { lappend outputs [get_full_name $pin] }
      }
    }
  }
  foreach pin_name $outputs {
    set pin [get_pins $pin_name]
    set inst [$pin instance]
    set name [get_full_name $inst]
    set input [get_pins -of_objects $inst -filter "direction==input"]
    lassign [hold_after_removal $input $pin] verdict keeps
    if {$verdict eq ""} continue
    if {!$keeps} {
      lappend lines "hold buffer $name kept: $verdict"
      continue
    }
    lappend chosen $name
    lappend lines "hold buffer $name taken out: $verdict"
  }
  if {[llength $chosen]} { remove_buffers [get_cells $chosen] }
  incr ::taken_out [llength $chosen]
  return $lines
}

# Whether the hold paths through a buffer keep hold_keep_ps at SS and at FF once it is taken out: the
# buffer's delay at each corner comes off that corner's hold. Returns {verdict keeps}, with an empty
# verdict where no hold path passes the buffer.
proc hold_after_removal {input output} {
  set parts {}
  set keeps 1
  foreach corner $::hold_corners {
    set hold [hold_through $input $corner]
    if {$hold eq ""} continue
    set delay [buffer_arc_delay_data $input $output $corner]
    if {$hold - $delay < $::hold_keep_ps} { set keeps 0 }
    lappend parts [format "hold %.1f ps at %s, the buffer's %.1f ps" $hold [dict get $::hold_corner_labels $corner] $delay]
  }
  return [list [join $parts "; "] $keeps]
}

# Buffers on the failing setup paths at SS whose one load is another buffer's input within
# series_reach_um: the pair spends a stage's delay for no drive, so the first comes out and the second
# takes its input net, where the path through it keeps hold_keep_ps of hold at SS and at FF after
# losing the buffer's delay. Run cluster-026's sizing stage left rst_n to m_axis_tvalid at -8.7 ps at SS through
# u_scol/rebuffer13399 (BUFx6f, 35.5 ps), whose one load, u_scol/place11577, stands 12 um away.
proc remove_series_buffers {} {
  set lines {}
  set chosen {}
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  # The buffers' output pins on the failing paths first: a later path search frees these paths' points
  set outputs {}
  foreach corner $::setup_corners {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {set inst [$pin instance]}] || $inst eq "NULL"} continue
        if {![regexp {^BUF} [get_property $inst ref_name]]} continue
        if {[get_full_name $pin] ni $outputs} { lappend outputs [get_full_name $pin] }
      }
    }
  }
  foreach pin_name $outputs {
    set pin [get_pins $pin_name]
    set inst [$pin instance]
    set name [get_full_name $inst]
    set db_output [sta::sta_to_db_pin $pin]
    set db_inst [$db_output getInst]
    set output_net [$db_output getNet]
    set input_net [[$db_inst findITerm A] getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL" || [$output_net isDoNotTouch] || [$input_net isDoNotTouch]
        || [$db_inst isDoNotTouch] || [$output_net getSigType] ne "SIGNAL"} continue
    set loads [lsearch -all -inline -not -exact [lmap iterm [$output_net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $loads] != 1 || [$output_net getBTermCount] > 0} continue
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    lassign [$db_output getAvgXY] ok_out x_out y_out
    lassign [$load getAvgXY] ok_load x_load y_load
    if {!$ok_out || !$ok_load} continue
    set reach [expr {double(abs($x_out - $x_load) + abs($y_out - $y_load)) / $unit}]
    if {$reach > $::series_reach_um} continue
    set input [get_pins -of_objects $inst -filter "direction==input"]
    lassign [hold_after_removal $input $pin] verdict keeps
    if {$verdict eq ""} continue
    if {!$keeps} {
      lappend lines "series buffer $name kept: $verdict"
      continue
    }
    lappend chosen $db_inst
    lappend lines [format "series buffer %s taken out: its one load %s %.1f um away; %s" \
      $name [[$load getInst] getName] $reach $verdict]
  }
  # Taken out in the database: the resizer's remove_buffers keeps a buffer on a path from an input to
  # an output port (RSZ-0097 on u_scol/rebuffer13399)
  foreach db_inst $chosen { remove_series_buffer $db_inst }
  incr ::taken_out [llength $chosen]
  return $lines
}

# One buffer out of the database: its loads go on its input net
proc remove_series_buffer {db_inst} {
  set input_net [[$db_inst findITerm A] getNet]
  set output_net [[$db_inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [lmap iterm [$output_net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  foreach iterm $loads { $iterm disconnect }
  odb::dbInst_destroy $db_inst
  odb::dbNet_destroy $output_net
  foreach iterm $loads { $iterm connect $input_net }
}

# Delay buffers in front of standard-cell data pins whose hold at SS or FF is below hold_floor_ps, one a
# round, where setup at SS through the pin keeps hold_buffer_setup_room_ps; nets kept from repair
# (tile nets, the trunk) are left alone. Returns a line per buffer or pin kept.
proc buffer_hold_misses {} {
  set lines {}
  set index 0
  for {set round 0} {$round < $::hold_rounds} {incr round} {
    set pins {}
    foreach entry [hold_endpoints_below $::hold_floor_ps $::hold_endpoints] {
      lassign $entry pin slack corner
      if {[$pin is_top_level_port]} continue
      lappend pins [list $pin $slack [dict get $::hold_corner_labels $corner]]
    }
    set made 0
    foreach entry $pins {
      lassign $entry pin slack corner
      set db_pin [sta::sta_to_db_pin $pin]
      if {[[[$db_pin getInst] getMaster] isBlock]} continue
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $::hold_buffer_setup_room_ps} {
        lappend lines [format "hold %s kept at %.1f ps at %s: setup %s ps at SS" [get_full_name $pin] $slack $corner $setup]
        continue
      }
      set buffer [insert_buffer -buffer_cell $::hold_buffer -load_pins [list $pin] -location [pin_place_um $pin] \
        -buffer_name hold_clock_$index -net_name hold_clock_net_$index]
      lappend lines [format "hold %s at %.1f ps at %s: %s in front, round %d" [get_full_name $pin] $slack $corner \
        [get_full_name $buffer] [expr {$round + 1}]]
      incr index
      incr made
    }
    incr ::taken_out $made
    if {!$made} break
  }
  return $lines
}

# A pin's place in um
proc pin_place_um {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "eco clock: [get_full_name $pin] has no place" }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# A data buffer's delay (ps) at a corner, from its pins' early arrivals
proc buffer_arc_delay_data {input output corner} {
  set arrivals {}
  foreach pin [list $input $output] {
    set path [find_timing_paths -through $pin -path_delay min -corner $corner]
    if {$path eq ""} { error "eco clock: no hold path through [get_full_name $pin]" }
    set found ""
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set found [get_property $point arrival] }
    }
    if {$found eq ""} { error "eco clock: no arrival at [get_full_name $pin]" }
    lappend arrivals $found
  }
  return [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
}

extract_into_corners $rules $spef $::cluster_corners
reread_port_reference $spef $::cluster_corners
lassign [clock_figures "extracted"] setup hold
set spread [port_register_spread]
puts [format "eco clock: clk port registers up to %.1f ps early and %.1f ps late at SS, %.1f and %.1f ps at FF" \
  {*}[dict get $spread slow] {*}[dict get $spread fast]]
set late [expr {max([lindex [dict get $spread slow] 1], [lindex [dict get $spread fast] 1]) > $port_skew_margin_ps}]

set changes {}
set taken_out 0
if {$late || $setup < 0 || $hold < $hold_floor_ps} {
  global_route -start_incremental
  set masters_before [instance_masters]
  set nets_before [net_signatures]
  set changes [bring_late_port_registers]
  foreach line $changes { puts "eco clock: $line" }
  clock_figures "late port registers (old wires' parasitics)"
  set hold_lines [remove_hold_buffers]
  foreach line $hold_lines { puts "eco clock: $line" }
  set changes [concat $changes $hold_lines]
  clock_figures "hold buffers (old wires' parasitics)"
  set series_lines [remove_series_buffers]
  foreach line $series_lines { puts "eco clock: $line" }
  set changes [concat $changes $series_lines]
  clock_figures "series buffers (old wires' parasitics)"
  set miss_lines [buffer_hold_misses]
  foreach line $miss_lines { puts "eco clock: $line" }
  set changes [concat $changes $miss_lines]
  clock_figures "hold misses buffered (old wires' parasitics)"
}
puts "eco clock: $taken_out buffers taken out"

# Only a changed database is routed again
if {$taken_out} {
  remove_fillers
  set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
  set locked [legalise_repaired_cells $masters_before]
  puts "eco clock: $locked cells held in place"
  set changed [destroy_changed_wires $nets_before]
  global_route -end_incremental -congestion_report_file $out_dir/reports/clock_congestion.rpt
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "eco clock: $changed nets changed, $unrouted nets to route"
  set drc_report $out_dir/reports/clock_drc.rpt
  file delete $drc_report
  set attempts [detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter [expr {$route_iterations - 1}]]]
  set markers [count_drc_markers $drc_report]
  puts "eco clock: $markers markers after the detailed route ($attempts runs)"
  lassign [reroute_marked_nets $drc_report $reroute_rounds $reroute_iterations] markers drc_report
  if {$markers > 0} {
    write_db $out_dir/cgra_cluster_clock_failed.odb
    error "eco clock: $markers markers remain, see $drc_report"
  }
  puts "eco clock: [patch_trunk_widths] trunk width patches added after the route"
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
  write_db $out_dir/cgra_cluster_clock_failed.odb
  error "eco clock: [llength $unwired] nets have no wire: [lrange $unwired 0 9]"
}
set keepout [keepout_routed_contents]
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_clock_failed.odb
  error "eco clock: the keep-out is not empty: $keepout"
}

if {$taken_out} {
  extract_into_corners $rules $spef $::cluster_corners
  reread_port_reference $spef $::cluster_corners
  lassign [clock_figures "changed and routed"] setup hold
  set spread [port_register_spread]
}
puts [format "eco clock: clk port registers up to %.1f ps early and %.1f ps late at SS, %.1f and %.1f ps at FF" \
  {*}[dict get $spread slow] {*}[dict get $spread fast]]
delete_corner_spefs $spef

set summary [open $out_dir/reports/clock.rpt w]
foreach entry $figures {
  lassign $entry step setup_wns setup_total holds
  puts $summary "[string map {" " _ "(" "" ")" "" "'" ""} $step] setup_wns_slow_ps $setup_wns setup_tns_slow_ps $setup_total [hold_fields $holds]"
}
puts $summary [format "port_early_slow_ps %.1f port_late_slow_ps %.1f port_early_fast_ps %.1f port_late_fast_ps %.1f" \
  {*}[dict get $spread slow] {*}[dict get $spread fast]]
foreach line $changes { puts $summary $line }
puts $summary "keepout $keepout"
close $summary
write_db $out_dir/cgra_cluster_clock.odb
