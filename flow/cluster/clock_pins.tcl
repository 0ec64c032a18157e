# Clock-pin repairs on the routed database, for the sizing stage (eco_size.tcl)
#
# Sign-off holds every register's clock pin to 60 ps of slew at TT in the kit, and the registers on
# port paths to 5 % of the period (50.86 ps) of the mean clock arrival at every corner. The clock
# stage balances on estimated wires; routed on M2 and M3, run cluster-024's sign-off read:
# - scan_lockup_7/CLK at 147.1 ps at TT, 108 um from a level-3 buffer of the ungated tree, and three
#   more pins at 60.1 to 60.8 ps (scan_lockup_1 and two step registers of g_step[48]);
# - u_apb_regs/pilot_lo_q[24] 54.8 ps before the mean at SS and 58.7 ps at FF, and 85 port
#   registers beyond the bar at FF, after the ECO's single delay buffer judged at SS alone.
# Both are mended here, on the stage's own extraction, before its route of the changed nets.
# Needs port_registers.tcl, hold_corners.tcl and the SDC's clock_arrival namespace.

# The database net that a buffer made by insert_buffer drives (insert_buffer with load pins names the
# new net itself, whatever -net_name says)
proc buffer_output_net {buffer} {
  set net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  if {$net eq "NULL"} { error "clock pins: [get_full_name $buffer] drives no net" }
  return $net
}

# Register clock pins (tiles and SRAMs left out) whose slew at SS is above threshold_ps, grouped by
# their net: a dict of net name -> list of pins
proc slow_clock_pins {threshold_ps} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $threshold_ps} continue
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend found [$db_net getName] $pin
  }
  return $found
}

# One clock buffer at the centre of each net's slow pins drives those pins: the long wire then ends
# at the buffer's input, which no clock-pin limit judges, and the pins see the buffer's own edge.
# Returns a line for the report per buffer.
proc buffer_slow_clock_pins {slow master} {
  set lines {}
  set index 0
  dict for {name pins} $slow {
    set net [get_nets $name]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [pin_place_um $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set buffer [insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $centre \
      -buffer_name clock_pin_buffer_$index -net_name clock_pin_buffer_net_$index]
    [buffer_output_net $buffer] setSigType CLOCK
    lappend lines [format "clock-pin buffer %s on %s at (%.1f, %.1f) um drives %d pins: %s" [get_full_name $buffer] $name \
      {*}$centre [llength $pins] [join [lmap pin $pins { get_full_name $pin }] " "]]
    incr index
  }
  return $lines
}

# Port registers of clk and their distance before the mean arrival (ps) at SS and FF: a dict of
# clock pin name -> {early at slow, early at fast}; a negative figure is a late register
proc port_register_earliness {} {
  set early [dict create]
  set pins [port_register_clock_pins]
  foreach corner {slow fast} {
    set arrivals [register_clock_arrivals clk $corner]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {name one} $pins {
      if {![dict exists $arrivals $name]} continue
      dict lappend early $name [expr {$mean - [dict get $arrivals $name]}]
    }
  }
  return $early
}

# Whether a register's clock may take a delay of delay_slow and delay_fast ps (SS, FF): "" if so,
# else the reason. The paths that it launches must keep room_ps of setup at SS beyond the delay. A
# path that it captures loses hold by the delay at each corner (in both trunk readings), about twice
# as much at SS as at FF;
# where it would keep less than room_ps, its data pin must keep mend_room_ps of setup at SS, so that
# the clock ECO's hold buffers (eco_clock.tcl) can mend it. The clock pin is left aside.
proc register_delay_verdict {clock_pin delay_slow delay_fast room_ps mend_room_ps} {
  set inst [$clock_pin instance]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $delay_slow + $room_ps} {
        return [format "setup room %.1f ps at %s" $slack [get_full_name $pin]]
      }
    } elseif {$direction eq "input"} {
      set short {}
      foreach corner $::hold_corners {
        set delay [dict get [dict create slow $delay_slow fast $delay_fast] [corner_base $corner]]
        set slack [hold_through $pin $corner]
        if {[string is double -strict $slack] && $slack < $delay + $room_ps} {
          lappend short [format "hold %.1f ps at %s" $slack [dict get $::hold_corner_labels $corner]]
        }
      }
      if {![llength $short]} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $mend_room_ps} {
        return [format "%s at %s, setup %s ps for a hold buffer" [join $short ", "] [get_full_name $pin] $setup]
      }
    }
  }
  return ""
}

# Delay buffers in front of the clock pins of port registers that arrive more than margin_ps before
# the mean at SS or at FF, one more per round while the register stays within margin_ps of the mean
# at the other corner and register_delay_verdict allows the buffer's delay; the buffer's delay is
# measured on the first round's buffers. A register's delay counts about half as much at FF as at SS,
# so one judged at SS alone can stay early at FF. Returns {lines, registers still outside the bar}.
proc delay_port_registers {margin_ps bar_ps room_ps mend_room_ps master rounds} {
  # First guess of one buffer's delay (ps) beside its register, SS and FF: a BUFx2 measured 22.1 and
  # 10.9 ps on run cluster-024's database
  set delay_slow 22.0
  set delay_fast 11.0
  set lines {}
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set early [port_register_earliness]
    set chosen {}
    dict for {name figures} $early {
      lassign $figures slow fast
      if {$slow <= $margin_ps && $fast <= $margin_ps} continue
      if {$slow - $delay_slow < -$margin_ps || $fast - $delay_fast < -$margin_ps} continue
      set verdict [register_delay_verdict [get_pins $name] $delay_slow $delay_fast $room_ps $mend_room_ps]
      if {$verdict ne ""} {
        lappend lines [format "port register %s keeps its clock (%.1f and %.1f ps early at SS and FF): %s" \
          $name $slow $fast $verdict]
        continue
      }
      lappend chosen $name
    }
    if {![llength $chosen]} break
    foreach name $chosen {
      set pin [get_pins $name]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      set buffer port_skew_delay_$count
      set made [insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net]
      [buffer_output_net $made] setSigType CLOCK
      lassign [dict get $early $name] slow fast
      lappend lines [format "port register %s %.1f and %.1f ps early at SS and FF, round %d: behind %s" $name $slow $fast [expr {$round + 1}] $buffer]
      incr count
    }
    # The measured delay of one buffer: the mean change of the chosen registers' earliness
    if {$round == 0} {
      set after [port_register_earliness]
      set change_slow {}
      set change_fast {}
      foreach name $chosen {
        lassign [dict get $early $name] slow fast
        lassign [dict get $after $name] new_slow new_fast
        lappend change_slow [expr {$slow - $new_slow}]
        lappend change_fast [expr {$fast - $new_fast}]
      }
      set delay_slow [expr {[tcl::mathop::+ {*}$change_slow] / [llength $change_slow]}]
      set delay_fast [expr {[tcl::mathop::+ {*}$change_fast] / [llength $change_fast]}]
      lappend lines [format "port registers: one %s delays a clock pin by %.1f ps at SS and %.1f ps at FF" $master $delay_slow $delay_fast]
    }
  }
  # Registers still beyond sign-off's bar, on the stage's own figures
  set outside {}
  dict for {name figures} [port_register_earliness] {
    lassign $figures slow fast
    if {abs($slow) > $bar_ps || abs($fast) > $bar_ps} { lappend outside [format "%s %.1f %.1f" $name $slow $fast] }
  }
  return [list $lines $outside]
}

# The spread of clk's port registers about the mean at SS and FF: {most early, most late} per corner
proc port_register_spread {} {
  set figures [dict create slow {0 0} fast {0 0}]
  dict for {name early} [port_register_earliness] {
    foreach corner {slow fast} value $early {
      lassign [dict get $figures $corner] most_early most_late
      dict set figures $corner [list [expr {max($most_early, $value)}] [expr {max($most_late, -$value)}]]
    }
  }
  return $figures
}
