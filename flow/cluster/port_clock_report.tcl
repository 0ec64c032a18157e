# Port registers' clock figures, one corner a session

# Registers on port paths capture a timed path from an input (delay limits left out) or lie in the
# fan-in of an output. Each arrival is midway between early and late, as in clock_report.tcl; the mean
# is that of all the clock's registers, macros left out.
set flow_dir [file dirname [file normalize [info script]]]
set cluster_corners [list $::env(REPORT_CORNER)]
source $flow_dir/corners.tcl
source $flow_dir/trunk.tcl
source $flow_dir/port_registers.tcl
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set parasitics $::env(REPORT_PARASITICS)

# Read the stage as clock_report.tcl does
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

# Port registers (port_registers.tcl)
set port_registers [port_register_clock_pins]

# Report each clock's port registers against the mean of all its registers
set report [open $::env(CLUSTER_BUILD)/$stage/reports/port_clock_$corner.txt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set at_ports {}
  set worst 0.0
  set worst_pin ""
  dict for {name arrival} $arrivals {
    if {![dict exists $port_registers $name]} continue
    lappend at_ports $arrival
    if {abs($arrival - $mean) >= $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $name
    }
  }
  puts $report [format "port_registers_%s %d" $clock [llength $at_ports]]
  if {![llength $at_ports]} continue
  set earliest [tcl::mathfunc::min {*}$at_ports]
  set latest [tcl::mathfunc::max {*}$at_ports]
  puts $report [format "registers_mean_%s_%s_ps %.1f" $clock $corner $mean]
  puts $report [format "port_earliest_%s_%s_ps %.1f" $clock $corner $earliest]
  puts $report [format "port_latest_%s_%s_ps %.1f" $clock $corner $latest]
  puts $report [format "port_farthest_from_mean_%s_%s_ps %.1f" $clock $corner $worst]
  puts $report [format "port_farthest_pin_%s_%s %s" $clock $corner $worst_pin]
  puts [format "port clock report: %s %s %s: %d port registers %.1f to %.1f ps, mean of all %d registers %.1f ps,\
    farthest %.1f ps from it (%s)" $stage $corner $clock [llength $at_ports] $earliest $latest [llength $values] $mean \
    $worst $worst_pin]
}
close $report
