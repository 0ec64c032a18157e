# Cluster clock trunk

# The clock reaches the sixteen tiles over a trunk of the project's own: a root buffer in the south
# strip at the middle of the tile columns, a one-dimensional H-tree of two levels to a driver under
# each column, and one spine per column, straight up over the array on M7, with a via stack to each
# tile's clk pin. Every root-to-driver path has the same length and load, and the four spines are
# alike, so the columns see the same latency; within a column the wide spine keeps rows 0 and 3 close.

# Clock pins of the tiles: a dict column -> {x {row y ...}} (um), the column's pins on one x
proc trunk_tile_pins {} {
  set block [ord::get_db_block]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    if {![regexp {u_tile_r([0-3])c([0-3])$} [$inst getName] -> row column]} {
      error "trunk: tile [$inst getName] has no row and column in its name"
    }
    set box [[$inst findITerm clk] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [$box yMin]]
    if {[dict exists $columns $column x] && abs([dict get $columns $column x] - $x) > 1e-3} {
      error "trunk: the clk pins of column $column are not on one x"
    }
    dict set columns $column x $x
    dict set columns $column rows $row $y
  }
  if {[dict size $columns] != 4} { error "trunk: found [dict size $columns] tile columns, expected 4" }
  return $columns
}

# A new buffer whose output pin lands near x (um) at height y, on a new net; returns the output net
proc trunk_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "trunk: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set half_width [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $half_width}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk from a source net to the tile clk pins, which must be on no net; returns the trunk's nets
proc build_clock_trunk {source_net root_master level_master column_master heights} {
  lassign $heights root_y level_y column_y
  set block [ord::get_db_block]
  set columns [trunk_tile_pins]
  set column_x [lmap column {0 1 2 3} { dict get $columns $column x }]

  # H-tree in x: root at the middle of the four columns, one level buffer between each pair
  set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
  set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
  set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
  set root_net [trunk_buffer $root_master clock_trunk_root $root_x $root_y $source_net]
  set level_nets [list \
    [trunk_buffer $level_master clock_trunk_west $west_x $level_y $root_net] \
    [trunk_buffer $level_master clock_trunk_east $east_x $level_y $root_net]]
  set nets [concat $root_net $level_nets]
  puts [format "trunk: root at x %.3f um, level buffers at %.3f and %.3f um" $root_x $west_x $east_x]

  # A driver under each column and its spine to the column's four tiles
  foreach column {0 1 2 3} {
    set x [lindex $column_x $column]
    set spine [trunk_buffer $column_master clock_spine_c$column $x $column_y [lindex $level_nets [expr {$column / 2}]]]
    dict for {row y} [dict get $columns $column rows] {
      set pin [[$block findInst u_tile_r${row}c$column] findITerm clk]
      if {[$pin getNet] ne "NULL"} { error "trunk: u_tile_r${row}c$column/clk is still on [[$pin getNet] getName]" }
      $pin connect $spine
    }
    lappend nets $spine
    puts [format "trunk: column %d spine at x %.3f um to rows 0-3 at y %s um" $column $x [dict values [dict get $columns $column rows]]]
  }
  return $nets
}

# Mean of the tile's clock-to-register latency (ps), midway between the Liberty view's
# min_clock_tree_path and max_clock_tree_path at the clk pin, rising edge
proc tile_clock_latency {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "trunk: $liberty is not in ps" }
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "trunk: $liberty has no clk pin" }
  set pin_text [string range $text $start [expr {$start + 2000}]]
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" $pin_text -> value]} {
      error "trunk: $liberty gives no ${kind}_clock_tree_path at clk"
    }
    set latency($kind) $value
  }
  return [expr {($latency(min) + $latency(max)) / 2}]
}

# Arrival (ps) of the clock at a pin at one corner, midway between early and late, as sign-off takes it
proc clock_pin_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk $corner]} { error "trunk: clk does not reach $pin_name at $corner" }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

# Mean arrival at the tiles' registers less the mean at the top's registers (ps) at one corner
proc trunk_offset {corner tile_latency} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
      set total [expr {$total + [clock_pin_arrival u_tile_r${row}c$column/clk $corner]}]
    }
  }
  return [expr {$total / 16 + $tile_latency - [mean_clock_arrival clk $corner]}]
}

# One buffer more in front of input pins on one net, placed beside the first pin's instance
proc delay_in_front {iterms master_name name} {
  set net [[lindex $iterms 0] getNet]
  set box [[[lindex $iterms 0] getInst] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} { error "trunk: the pins to delay are on different nets" }
    $iterm disconnect
  }
  set output [trunk_buffer $master_name $name $x $y $net]
  foreach iterm $iterms { $iterm connect $output }
  return $output
}

# Placement parasitics take every clock wire at M5's minimum width, about 17 times the resistance of the
# trunk's wide M7, and would make the spines look 200 ps slow. Until the trunk is routed, assign its
# wires an Elmore delay on the wide rule instead: each load's branch (up, down, east or west of the
# driver) is a line with the loads as taps, and the transition at a load is the driver's, widened by
# the wire (ramp of 2.2 time constants). The capacitance per um is an estimate.
proc assign_trunk_wires {nets width capacitance_per_um} {
  set resistance_per_um [expr {12.5311 * 0.032 / $width}]
  set count 0
  foreach net $nets {
    set driver ""
    set branches [dict create]
    foreach iterm [$net getITerms] {
      lassign [trunk_pin_centre $iterm] x y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_x $x
        set driver_y $y
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq ""} { error "trunk: [$net getName] has no driver" }
    foreach load $loads {
      lassign $load iterm x y
      set dx [expr {$x - $driver_x}]
      set dy [expr {$y - $driver_y}]
      set side [expr {abs($dy) >= abs($dx) ? ($dy >= 0 ? "up" : "down") : ($dx >= 0 ? "east" : "west")}]
      dict lappend branches $side [list $iterm [expr {abs($dx) + abs($dy)}]]
    }
    unset loads
    set driver_name [trunk_pin_name $driver]
    dict for {side taps} $branches {
      set taps [lsort -real -index 1 $taps]
      set far [lindex $taps end 1]
      set delay 0.0
      set previous 0.0
      for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] iterm distance
        set pins 0.0
        foreach tap [lrange $taps $index end] { set pins [expr {$pins + [trunk_pin_capacitance [lindex $tap 0]]}] }
        set segment [expr {$distance - $previous}]
        set downstream [expr {$capacitance_per_um * ($segment / 2 + $far - $distance) + $pins}]
        set delay [expr {$delay + $resistance_per_um * $segment * $downstream / 1000.0}]
        set previous $distance
        set load_name [trunk_pin_name $iterm]
        foreach scene [trunk_scenes] {
          set_assigned_delay -net -scene $scene -from [get_pins $driver_name] -to [get_pins $load_name] $delay
          set vertex [lindex [[get_pins $driver_name] vertices] 0]
          set driver_slew [sta::time_sta_ui [$vertex slew rise max]]
          set slew [expr {sqrt($driver_slew * $driver_slew + pow(2.2 * $delay, 2))}]
          set_assigned_transition -scene $scene $slew [get_pins $load_name]
        }
        incr count
      }
    }
  }
  puts "trunk: wide-rule wire delays assigned to $count loads"
}

# Scenes of the session: the corners' names, or none with one corner
proc trunk_scenes {} {
  global cluster_corners
  return $cluster_corners
}

proc trunk_pin_centre {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Input capacitance of a pin (fF), from the first Liberty view of its cell
proc trunk_pin_capacitance {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]
}

# The trunk's nets: from the root's input to the tile pins
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|spine)_} [$inst getName]]} continue
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}
