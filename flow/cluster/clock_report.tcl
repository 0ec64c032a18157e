# Cluster clock figures, one corner a session

# Arrival, skew and slew at the sixteen tile clock pins, the tiles' registers (pin arrival plus the
# tile view's clock-to-register latency), the SRAM clock pins and the top's registers. Each arrival
# is midway between early and late, as sign-off takes it.
set flow_dir [file dirname [file normalize [info script]]]
set cluster_corners [list $::env(REPORT_CORNER)]
source $flow_dir/corners.tcl
source $flow_dir/trunk.tcl
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set parasitics $::env(REPORT_PARASITICS)

# Database, constraints and parasitics of the stage
read_db $::env(CLUSTER_BUILD)/$stage/cgra_cluster.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $platform(SET_RC_TCL)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  assign_trunk_wires [trunk_nets] 0.544 0.25
} else {
  read_spef $parasitics
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Arrival and worst slew at a pin (ps)
proc pin_figures {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk]} { error "clock report: clk does not reach $pin_name" }
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  return [list $arrival $slew]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Tile clock pins
set report [open $::env(CLUSTER_BUILD)/$stage/reports/clock_$corner.txt w]
set suffix [dict get {slow ss fast ff} $corner]
set tile_latency [tile_clock_latency $::env(CLUSTER_TIMING_VIEWS)/cgra_tile_$suffix.lib]
set arrivals {}
set worst_slew 0.0
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    lassign [pin_figures u_tile_r${row}c$column/clk] arrival slew
    lappend arrivals $arrival
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $report [format "tile_pin_r%dc%d_ps %.1f" $row $column $arrival]
  }
}
lassign [spread $arrivals] tile_mean tile_earliest tile_latest
puts $report [format "tile_pin_insertion_%s_ps %.1f" $corner $tile_mean]
puts $report [format "tile_pin_earliest_%s_ps %.1f" $corner $tile_earliest]
puts $report [format "tile_pin_latest_%s_ps %.1f" $corner $tile_latest]
puts $report [format "tile_pin_skew_%s_ps %.1f" $corner [expr {$tile_latest - $tile_earliest}]]
puts $report [format "tile_pin_slew_%s_ps %.1f" $corner $worst_slew]
puts $report [format "tile_view_latency_%s_ps %.1f" $corner $tile_latency]
puts $report [format "tile_register_insertion_%s_ps %.1f" $corner [expr {$tile_mean + $tile_latency}]]

# SRAM clock pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lassign [pin_figures [$inst getName]/clk] arrival slew
  puts $report [format "sram_pin_%s_%s_ps %.1f" [lindex [split [$inst getName] /.] 0] $corner $arrival]
}

# The top's registers, macros left out
set register_arrivals {}
set register_slew 0.0
set register_slew_pin ""
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend register_arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  if {$slew > $register_slew} {
    set register_slew $slew
    set register_slew_pin [get_full_name $pin]
  }
}
lassign [spread $register_arrivals] top_mean top_earliest top_latest
puts $report [format "top_registers %d" [llength $register_arrivals]]
puts $report [format "top_insertion_%s_ps %.1f" $corner $top_mean]
puts $report [format "top_earliest_%s_ps %.1f" $corner $top_earliest]
puts $report [format "top_latest_%s_ps %.1f" $corner $top_latest]
puts $report [format "top_skew_%s_ps %.1f" $corner [expr {$top_latest - $top_earliest}]]
# Worst clock slew at the top's register clock pins (sign-off's clock slew limit is 60 ps at TT)
puts $report [format "top_register_slew_%s_ps %.1f %s" $corner $register_slew $register_slew_pin]
puts $report [format "tiles_after_top_%s_ps %.1f" $corner [expr {$tile_mean + $tile_latency - $top_mean}]]
close $report
puts [format "clock report: %s %s: tile pins %.1f ps (%.1f to %.1f, skew %.1f, slew %.1f), tile registers %.1f ps,\
  top registers %.1f ps (%.1f to %.1f, skew %.1f) over %d registers" $stage $corner $tile_mean $tile_earliest $tile_latest \
  [expr {$tile_latest - $tile_earliest}] $worst_slew [expr {$tile_mean + $tile_latency}] $top_mean $top_earliest $top_latest \
  [expr {$top_latest - $top_earliest}] [llength $register_arrivals]]
