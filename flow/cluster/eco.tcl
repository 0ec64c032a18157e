# Cluster routing repairs

# Each signal net's pins with their cells' places and masters, to find what a repair changed
proc net_pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Legalise what a repair added or resized; every cell that kept its master stays where it is
proc legalise_new_cells {masters_before displacement_limit} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $displacement_limit
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Remove the wires of every net whose pins changed or moved, so that only those are routed again
proc unroute_changed_nets {places_before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [net_pin_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  return $count
}

# Markers of the last detailed route, its count held to its report
# In a first pass that keeps its markers (first_pass 1) a report that lists fewer markers than the
# router counts is printed, not fatal: on run cluster-010's first iteration the router counted 56,705
# and its report listed 40,658. A route that must be clean still fails on any difference.
proc route_markers {report {first_pass 0}} {
  set markers [drt::detailed_route_num_drvs]
  if {![string is integer -strict $markers]} { error "route: the router gave no marker count" }
  set listed 0
  if {[file exists $report]} {
    set handle [open $report]
    set listed [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  if {$listed != $markers} {
    set message "route: the router counts $markers markers and $report lists $listed"
    if {!$first_pass || $listed == 0} { error $message }
    puts "$message (first pass: both kept)"
  }
  return $markers
}

# Extracted parasitics, written and read into each corner; ASAP7 has one set of extraction rules.
# extract_parasitics drops the detailed router's patches from the block it runs on (the tile's
# ECO stage lost them so, run tile-017), so a child process extracts from a copy of the block
# (flow/common/extract.tcl) and this one reads the SPEF. Corners of the trunk's drawn-width
# reading take a second extraction (trunk_readings.tcl: extract_with_drawn_trunk).
set ::cluster_extract_script [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  flow common extract.tcl]
proc extract_into_corners {rules spef corners} {
  if {[llength [lsearch -all -glob $corners *_drawn]]} {
    if {[info commands extract_with_drawn_trunk] eq ""} { error "extract: drawn-width corners need trunk_readings.tcl" }
    extract_with_drawn_trunk $rules $spef $corners
    return
  }
  set copy [file rootname $spef]_extract.odb
  write_db $copy
  file delete $spef
  exec env EXTRACT_DB=$copy EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
    openroad -no_init -threads $::env(OMP_NUM_THREADS) -exit $::cluster_extract_script >@ stdout 2>@ stderr
  file delete $copy
  if {![file exists $spef]} { error "extract: the extraction wrote no $spef" }
  foreach corner $corners { read_spef -corner $corner $spef }
}
