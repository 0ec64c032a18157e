# Port registers: the registers on the cluster's port paths, whose clock arrival sign-off holds to
# the mean of all registers (the port skew bar)

# Clock pin names of the registers that capture a timed path from an input (delay limits left
# out) or lie in the fan-in of an output; a dict of name -> 1
proc port_register_clock_pins {} {
  set register_cells [dict create]
  foreach cell [all_registers -cells] { dict set register_cells [get_full_name $cell] 1 }
  set port_registers [dict create]
  set input_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $input_ends {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} continue
    dict set port_registers [get_full_name [$clock_path pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    if {![dict exists $register_cells [get_full_name [$pin instance]]]} continue
    dict set port_registers [get_full_name $pin] 1
  }
  if {![dict size $port_registers]} { error "port registers: no register on a port path" }
  return $port_registers
}

# Clock arrival (ps, midway between early and late) at every register clock pin of one clock at one
# corner, macros left out, as clock_report.tcl takes it: a dict of pin name -> arrival
proc register_clock_arrivals {clock corner} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $found $clock]} { error "port registers: $clock reaches no register" }
  set arrivals [dict create]
  dict for {pin corners} [dict get $found $clock] {
    if {![dict exists $corners $corner]} { error "port registers: no $corner arrival at [get_full_name $pin]" }
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrivals
}

# Port registers of clk whose clock arrives more than margin_ps before the mean of all its
# registers at the slow corner (where sign-off's port skew failed, run cluster-017) each get one
# buffer of buffer_master in front of their clock pin, beside the register; returns how many.
# Only early registers can be mended so: the tree has nothing to take away from a late one.
proc delay_early_port_registers {margin_ps buffer_master} {
  set arrivals [register_clock_arrivals clk slow]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set block [ord::get_db_block]
  set count 0
  dict for {name one} [port_register_clock_pins] {
    if {![dict exists $arrivals $name]} continue
    set arrival [dict get $arrivals $name]
    if {$mean - $arrival <= $margin_ps} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set buffer port_clock_delay_$count
    insert_buffer -buffer_cell $buffer_master -net $net -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    puts [format "port registers: %s %.1f ps before the mean %.1f ps at SS, behind %s" $name [expr {$mean - $arrival}] $mean $buffer]
    incr count
  }
  return $count
}
