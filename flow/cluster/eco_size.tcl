# Cluster setup, slew and tile-pin hold ECO on the routed, filled and hold-swapped database: weak repeaters sized up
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
#
# Sizing cannot mend a slew that the wire sets: on run cluster-021's sized database two D pins of
# g_launch[0] still read 340.4 and 339.4 ps at SS, 179 and 172 um from their drivers (a BUFx4f at
# 190 ps and a BUFx16f at 20 ps of output slew), the wire's own resistance adding 105 to 113 ps.
# A slow standard-cell load that far from its driver gets a buffer at the midpoint instead, which
# takes over the loads nearer to it than to the driver; each part of the wire then carries about a
# quarter of the whole wire's RC delay.
#
# The stage also puts a delay buffer in front of the driver of each tile input pin whose hold
# slack at SS or FF is below a margin (see tile_hold_margin_ps), since the tile's timing view reads hold
# at the pin with one figure per pin.
#
# The last tile net of each scan column (a row-0 tile's scan_out to its lockup latch in a strip) is
# kept from repair, since it starts over the array; run cluster-024 drew it 260 um long to
# scan_lockup_2, whose D pin sign-off read at 326.6 ps at SS. A slow standard-cell load on such a net
# gets its midpoint buffer too, moved out of the array into the nearer strip.
#
# Clock pins: register clock pins slow at SS get a buffer near them, and port registers early of
# the mean at SS or FF get delay buffers (clock_pins.tcl).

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
source $flow_dir/hold_corners.tcl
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
# A slow load farther than this from its driver (um, Manhattan) is behind a wire whose RC sets
# its slew, and gets a midpoint buffer; nearer ones get a stronger driver. The two loads above
# were 172 and 179 um away; the launch registers of one bit sit 80 to 90 um apart along the strip
set split_distance_um 80.0
# The midpoint buffer: after the split each part drives about 90 um of wire and two or three pins
set split_buffer BUFx6f_ASAP7_75t_L
# Hold at a tile's input pins (ps at SS and at FF): a tile's timing view gives each input one hold time,
# taken at the tile's own input slew. Flat-006 read scan_in[2] into u_tile_r3c1's first scan
# register at -0.9 ps at FF where the cluster's own sign-off read +1.6 ps at the tile pin, so a
# path into a tile pin below this margin gets a delay buffer in front of its driver. This stage's own
# extraction read every tile pin above 10 ps on the same database, so the margin also covers the
# difference between the two extractions
set tile_hold_margin_ps 20.0
set hold_buffer BUFx2_ASAP7_75t_R
# ...where setup at SS keeps this much room (ps) for the buffer's delay at SS, some 25 ps
set hold_buffer_setup_room_ps 60.0
# Setup endpoints read, at most
set setup_endpoints 200
# Clock-pin slew: sign-off's bar is 60 ps at TT. On run cluster-024 sign-off's TT read 0.86 to 0.94 of
# this stage's SS figure on the four pins over its bar (scan_lockup_7: 156.7 ps here, 147.1 ps there),
# so 55 ps here is at most 51.7 ps there.
set clock_slew_threshold_ps 55.0
set clock_pin_buffer BUFx8_ASAP7_75t_R
# Port registers: sign-off's bar is 50.86 ps about the mean at each corner (5 % of 1,017.2 ps); a
# register farther than the margin before it, at SS or FF, gets one more delay buffer a round
set port_skew_bar_ps 50.86
set port_skew_margin_ps 25.0
# ...where its launched paths keep this much setup (SS) and its captured paths this much hold (SS
# and FF) beyond the buffer's delay at that corner; the routed nets move slack by a few ps. The captured paths include the
# scan input's, which a chain's neighbours keep short: on run cluster-024's database 10 ps of room
# left u_apb_endpoint.response_data[20] 53.5 ps early at FF, with 21.3 ps of hold at one of its pins.
set port_delay_room_ps 5.0
# A captured path that would keep less hold than that may still take the delay where its data pin
# keeps this much setup (ps at SS): the clock ECO's hold buffers need 40 ps there (eco_clock.tcl), and
# the delay gives the pin its own delay back. Without this, run cluster-026's stream-skid registers,
# 55.8 ps early at FF after the ECO stage, would keep their clocks on the SS hold of their inputs.
set port_delay_mend_room_ps 60.0
set port_delay_buffer BUFx2_ASAP7_75t_R
set port_delay_rounds 4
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

# Setup at SS and hold at SS and FF, each in both trunk readings (hold_corners.tcl)
proc size_figures {step} {
  lassign [setup_corner_figures] setup setup_total
  set holds [hold_corner_figures]
  puts "eco size: $step, [setup_text], [hold_text $holds]"
  lappend ::figures [list $step $setup $setup_total $holds]
  return [list $setup [worst_hold $holds]]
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

# Input pins whose slew at SS is above the threshold: a list of {driver load slew}, the worst
# load slew of all, and the count of slow loads on standard cells (the pins that the kit's limit
# judges; a tile's pins carry no limit in its timing view)
proc slow_loads {threshold_ps} {
  set found {}
  set worst 0.0
  set cell_loads 0
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $threshold_ps} continue
        lappend found [list $pin $load $slew]
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} { incr cell_loads }
      }
    }
  }
  return [list $found $worst $cell_loads]
}

# A pin's place in um
proc pin_place_um {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "eco size: [get_full_name $pin] has no place" }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

proc manhattan_um {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The slow loads sorted into wires to split and repeaters to size up: a dict of net name to
# {driver worst-load slew net} for the splits (standard-cell loads on signal nets only, never the
# clock), and a list of repeater instances for the rest
proc sort_slow_loads {loads} {
  set splits [dict create]
  set repeaters {}
  foreach entry $loads {
    lassign $entry driver load slew
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set db_net [[sta::sta_to_db_pin $load] getNet]
    set far [expr {[manhattan_um [pin_place_um $driver] [pin_place_um $load]] > $::split_distance_um}]
    set driver_inst [$driver instance]
    set from_tile [expr {$driver_inst ne "NULL" && [[[sta::sta_to_db_inst $driver_inst] getMaster] isBlock]}]
    if {$far && ![[$load_inst getMaster] isBlock] && [$db_net getSigType] eq "SIGNAL" && (![$db_net isDoNotTouch] || $from_tile)} {
      set name [$db_net getName]
      if {![dict exists $splits $name] || [lindex [dict get $splits $name] 2] < $slew} {
        dict set splits $name [list $driver $load $slew [get_nets -of_objects $load]]
      }
      continue
    }
    set driver_inst [$driver instance]
    if {$driver_inst eq "NULL"} continue
    set db_inst [sta::sta_to_db_inst $driver_inst]
    if {$db_inst in $repeaters || [$db_inst isDoNotTouch]} continue
    if {[stronger_master [[$db_inst getMaster] getName]] eq ""} continue
    lappend repeaters $db_inst
  }
  # A net that is split keeps its driver
  set kept {}
  foreach db_inst $repeaters {
    set split 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $splits [[$iterm getNet] getName]]} { set split 1 }
    }
    if {!$split} { lappend kept $db_inst }
  }
  return [list $splits $kept]
}

# The tile array's box in um: {x0 y0 x1 y1}
proc array_box_um {} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![llength $box]} { set box $edges; continue }
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
  if {![llength $box]} { error "eco size: no cgra_tile instance" }
  return [lmap edge $box { expr {double($edge) / $unit} }]
}

# A place over the array moved to the nearer of the south strip (below the array) and the east strip
# (beyond it), where cells can stand; other places are kept
proc out_of_array {place} {
  lassign $place x y
  lassign [array_box_um] x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { return $place }
  if {$y - $y0 <= $x1 - $x} { return [list $x [expr {$y0 / 2.0}]] }
  set die [[ord::get_db_block] getDieArea]
  set x_die [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {($x1 + $x_die) / 2.0}] $y]
}

# Splits one net: a buffer at the midpoint between the driver and the worst load (out of the array)
# drives every load nearer to that point than to the driver; returns a line for the report. A net
# kept from repair (a tile net) is freed for the insertion and both parts are kept again.
proc split_net {name net driver worst_load index} {
  set from [pin_place_um $driver]
  set to [pin_place_um $worst_load]
  set middle [out_of_array [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]]
  set moved {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set place [pin_place_um $load]
    if {[manhattan_um $place $middle] < [manhattan_um $place $from]} { lappend moved $load }
  }
  set db_net [sta::sta_to_db_net $net]
  set kept [$db_net isDoNotTouch]
  if {$kept} { $db_net setDoNotTouch 0 }
  set buffer [insert_buffer -buffer_cell $::split_buffer -net $net -load_pins $moved \
    -location $middle -buffer_name slew_split_$index -net_name slew_split_net_$index]
  if {$kept} {
    $db_net setDoNotTouch 1
    [buffer_output_net $buffer] setDoNotTouch 1
  }
  return [format "split %s at (%.1f, %.1f) um: %s drives %d of its loads" $name {*}$middle \
    [get_full_name $buffer] [llength $moved]]
}

# Tile input pins on hold paths below the tile hold margin at SS or FF (hold_corners.tcl). The nets into the tiles are kept
# from repair (they cross the array, where no cell can stand), so the delay goes in front of the
# pin's driver when that is a buffer or an inverter: a list of {driver input, hold slack, tile pin}
# with one entry for each driver, where setup at SS through that input has room for a buffer
proc tile_hold_inputs {} {
  # The pins and slacks are read out first: a later search frees these path ends
  set hold_ends {}
  foreach entry [hold_endpoints_below $::tile_hold_margin_ps 1000] {
    lassign $entry pin slack
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] ne "cgra_tile"} continue
    lappend hold_ends [list $pin $slack]
  }
  set found [dict create]
  foreach entry $hold_ends {
    lassign $entry pin slack
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_cell [expr {[llength $drivers] == 1 ? [get_cells -of_objects $drivers] : ""}]
    if {$driver_cell eq "" || ![regexp {^(BUF|INV)x} [get_property $driver_cell ref_name]]} {
      puts "eco size: [get_full_name $pin] keeps its hold slack ($slack ps): its driver is no repeater"
      continue
    }
    set input [get_pins -of_objects $driver_cell -filter "direction==input"]
    set name [get_full_name $input]
    if {[dict exists $found $name] && [lindex [dict get $found $name] 1] <= $slack} continue
    dict set found $name [list $input $slack $pin]
  }
  set kept {}
  dict for {name entry} $found {
    lassign $entry input slack pin
    set setup [setup_through $input]
    if {$setup eq "" || $setup < $::hold_buffer_setup_room_ps} {
      puts "eco size: [get_full_name $pin] keeps its hold slack ($slack ps): no setup room at SS through $name"
      continue
    }
    lappend kept $entry
  }
  return $kept
}

# A delay buffer in front of a tile pin's driver, placed at the driver's input
proc buffer_hold_input {input slack pin index} {
  set buffer [insert_buffer -buffer_cell $::hold_buffer -load_pins [list $input] \
    -location [pin_place_um $input] -buffer_name tile_hold_$index -net_name tile_hold_net_$index]
  return [format "hold buffer %s before %s, driver of %s (hold %.1f ps at SS or FF)" [get_full_name $buffer] \
    [get_full_name $input] [get_full_name $pin] $slack]
}

extract_into_corners $rules $spef $::cluster_corners
reread_port_reference $spef $::cluster_corners
lassign [size_figures "extracted"] setup hold
set slew_threshold [expr {$slew_limit_ps * (1.0 - $slew_margin_percent / 100.0)}]
lassign [slow_loads $slew_threshold] loads worst_slew cell_loads
lassign [sort_slow_loads $loads] splits slew_candidates
puts [format "eco size: worst load slew %.1f ps at SS; %d loads above %.1f ps (%d on standard cells); %d wires to split, %d repeaters to size up for them" \
  $worst_slew [llength $loads] $slew_threshold $cell_loads [dict size $splits] [llength $slew_candidates]]

set hold_pins [tile_hold_inputs]
puts "eco size: [llength $hold_pins] drivers of tile pins below $tile_hold_margin_ps ps of hold at SS or FF get a delay buffer in front"

set slow_clocks [slow_clock_pins $clock_slew_threshold_ps]
puts "eco size: [llength [concat {*}[dict values $slow_clocks]]] register clock pins on [dict size $slow_clocks] nets above $clock_slew_threshold_ps ps at SS"
set port_spread [port_register_spread]
puts [format "eco size: clk port registers up to %.1f ps early and %.1f ps late at SS, %.1f and %.1f ps at FF" \
  {*}[dict get $port_spread slow] {*}[dict get $port_spread fast]]
set port_early [expr {max([lindex [dict get $port_spread slow] 0], [lindex [dict get $port_spread fast] 0]) > $port_skew_margin_ps}]

set resized {}
set port_outside {}
if {$setup < 0 || [llength $slew_candidates] || [dict size $splits] || [llength $hold_pins] || [dict size $slow_clocks] || $port_early} {
  # The global router's incremental mode first: a master change marks the cell's nets in it
  global_route -start_incremental
  set masters_before [instance_masters]
  set nets_before [net_signatures]
  # Clock pins first, so that the port registers' delays count from the buffered arrivals, and the
  # setup paths that the new clock arrivals leave short are among the repeaters' paths below
  set resized [buffer_slow_clock_pins $slow_clocks $clock_pin_buffer]
  lassign [delay_port_registers $port_skew_margin_ps $port_skew_bar_ps $port_delay_room_ps $port_delay_mend_room_ps \
    $port_delay_buffer $port_delay_rounds] \
    port_lines port_outside
  set resized [concat $resized $port_lines]
  puts "eco size: [llength $port_outside] clk port registers beyond $port_skew_bar_ps ps of the mean on the stage's estimate: [lrange $port_outside 0 9]"
  size_figures "clock pins buffered (old wires' parasitics)"

  # Repeaters on the failing paths
  set candidates $slew_candidates
  foreach corner $::setup_corners {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $setup_endpoints \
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
  }
  puts "eco size: [llength $candidates] repeaters to size up, [llength $slew_candidates] of them for their loads' slew"

  foreach db_inst $candidates {
    set from [[$db_inst getMaster] getName]
    set master [stronger_master $from]
    $db_inst swapMaster $master
    lappend resized "resized [$db_inst getName] $from [$master getName]"
  }
  set index 0
  dict for {name entry} $splits {
    lassign $entry driver worst_load slew net
    lappend resized [split_net $name $net $driver $worst_load $index]
    incr index
  }
  set index 0
  foreach entry $hold_pins {
    lappend resized [buffer_hold_input {*}$entry $index]
    incr index
  }
  foreach line $resized { puts "eco size: $line" }
  size_figures "sized (old wires' parasitics)"

  # Room for the wider cells: fillers out, only the resized cells legalised, fillers back later
  remove_fillers
  set_placement_padding -global -left $legalisation_padding -right $legalisation_padding
  set locked [legalise_repaired_cells $masters_before]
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
  extract_into_corners $rules $spef $::cluster_corners
  reread_port_reference $spef $::cluster_corners
  lassign [size_figures "resized and routed"] setup hold
  lassign [slow_loads $slew_threshold] loads worst_slew cell_loads
  puts [format "eco size: resized and routed, worst load slew %.1f ps at SS; %d loads above %.1f ps, %d of them on standard cells" \
    $worst_slew [llength $loads] $slew_threshold $cell_loads]
  set hold_pins [tile_hold_inputs]
  puts "eco size: resized and routed, [llength $hold_pins] drivers of tile pins below $tile_hold_margin_ps ps of hold at SS or FF"
  set slow_clocks [slow_clock_pins $clock_slew_threshold_ps]
  set port_spread [port_register_spread]
}
set slow_clock_count [llength [concat {*}[dict values $slow_clocks]]]
puts "eco size: $slow_clock_count register clock pins above $clock_slew_threshold_ps ps at SS: [lrange [concat {*}[dict values $slow_clocks]] 0 9]"
puts [format "eco size: clk port registers up to %.1f ps early and %.1f ps late at SS, %.1f and %.1f ps at FF" \
  {*}[dict get $port_spread slow] {*}[dict get $port_spread fast]]
delete_corner_spefs $spef

set summary [open $out_dir/reports/size.rpt w]
foreach entry $figures {
  lassign $entry step setup_wns setup_total holds
  puts $summary "[string map {" " _ "(" "" ")" "" "'" ""} $step] setup_wns_slow_ps $setup_wns setup_tns_slow_ps $setup_total [hold_fields $holds]"
}
puts $summary [format "worst_load_slew_slow_ps %.1f loads_over_threshold %d standard_cell_loads_over_threshold %d tile_pin_drivers_below_hold_margin %d" \
  $worst_slew [llength $loads] $cell_loads [llength $hold_pins]]
puts $summary [format "clock_pins_over_threshold %d port_early_slow_ps %.1f port_late_slow_ps %.1f port_early_fast_ps %.1f port_late_fast_ps %.1f" \
  $slow_clock_count {*}[dict get $port_spread slow] {*}[dict get $port_spread fast]]
foreach line $resized { puts $summary $line }
puts $summary "keepout $keepout"
close $summary
write_db $out_dir/cgra_cluster_size.odb
