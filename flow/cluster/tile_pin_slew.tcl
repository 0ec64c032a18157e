# Slew at the tiles' input pins in the final cluster, at SS on the final extraction
#
# The tile's timing view carries no max_transition on its inputs, so neither sign-off's electrical
# check nor the repair judges the slew at a tile pin. This report lists every tile input pin above
# the kit's slew limit less the repair margin, with its driver, the driver's kind (a tile's output
# or a top cell), the straight distance from driver to pin and the net's fanout, and sums them by
# kind, so that the fix (a stronger tile output, or a repeater in the channel) can be chosen.
# It writes final/reports/tile_pin_slew_slow.txt and fails when the report has no tile pin at all.

set flow_dir [file dirname [file normalize [info script]]]
set cluster_corners [list slow]
source $flow_dir/corners.tcl
set build $::env(CLUSTER_BUILD)

# The kit's max_transition at SS (ps) and the sizing stage's margin below it (eco_size.tcl)
set slew_limit_ps 320.0
set slew_margin_percent 5.0
set threshold_ps [expr {$slew_limit_ps * (1.0 - $slew_margin_percent / 100.0)}]

read_db $build/final/cgra_cluster.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
read_spef $build/final/cgra_cluster_slow.spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc pin_place_um {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} { error "tile pin slew: [get_full_name $pin] has no place" }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

proc is_tile {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

set tile_pins 0
set slow {}
set worst 0.0
foreach cell [get_cells u_tile_r*] {
  if {![is_tile $cell]} continue
  foreach load [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $load name] eq "clk"} continue
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} continue
    incr tile_pins
    set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $threshold_ps} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "tile pin slew: [get_full_name $load] has [llength $drivers] drivers on [get_full_name $net]"
    }
    set driver [lindex $drivers 0]
    set driver_cell [get_cells -of_objects $driver]
    if {[is_tile $driver_cell]} {
      set kind tile_output
    } else {
      set kind [get_property [get_lib_cells -of_objects $driver_cell] name]
    }
    lassign [pin_place_um $driver] dx dy
    lassign [pin_place_um $load] lx ly
    set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    lappend slow [list $slew [get_full_name $load] [get_full_name $driver] $kind $distance $fanout]
  }
}
if {$tile_pins == 0} { error "tile pin slew: no tile input pin found" }

set report [open $build/final/reports/tile_pin_slew_slow.txt w]
puts $report [format "tile_input_pins %d" $tile_pins]
puts $report [format "threshold_ps %.1f" $threshold_ps]
puts $report [format "pins_over_threshold %d" [llength $slow]]
puts $report [format "worst_slew_slow_ps %.1f" $worst]
# Counts, worst slew and mean distance by the driver's kind
set kinds [dict create]
foreach entry $slow {
  lassign $entry slew load driver kind distance fanout
  set figures [list 0 0.0 0.0]
  if {[dict exists $kinds $kind]} { set figures [dict get $kinds $kind] }
  lassign $figures count kind_worst total_distance
  dict set kinds $kind [list [incr count] [expr {max($kind_worst, $slew)}] [expr {$total_distance + $distance}]]
}
dict for {kind figures} $kinds {
  lassign $figures count kind_worst total_distance
  puts $report [format "driver_kind %s pins %d worst_ps %.1f mean_distance_um %.1f" \
    $kind $count $kind_worst [expr {$total_distance / $count}]]
}
foreach entry [lsort -real -decreasing -index 0 $slow] {
  lassign $entry slew load driver kind distance fanout
  puts $report [format "pin %s slew_ps %.1f driver %s kind %s distance_um %.1f fanout %d" \
    $load $slew $driver $kind $distance $fanout]
}
close $report
puts [format "tile pin slew: %d of %d tile input pins above %.1f ps at SS, the worst %.1f ps" \
  [llength $slow] $tile_pins $threshold_ps $worst]
