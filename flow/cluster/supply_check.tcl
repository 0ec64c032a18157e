# Supply pins on no net

# Every instance's power and ground pins, as "instance/pin", that are on no net. The clock stage
# counts them before and after global_connect: the trunk's new buffers give a count before it.
proc unconnected_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  return $open
}
