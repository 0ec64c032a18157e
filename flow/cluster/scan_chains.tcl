# Cluster scan chains

# Chains 0 to 7 run on clk: scan_in[i] -> input buffer -> eight tile chains of column i/2 (tile chains
# 2(i%2) and 2(i%2)+1 of rows 3 down to 0) -> lockup latch -> an eighth of the top's clk flops -> output
# buffer -> scan_out[i]. Chain 8 runs on pclk through the top's pclk flops alone.
#
# The latch sits where a chain leaves the tiles' clock trunk for the top's register tree. It is
# transparent while clk is low, so the first top flop takes the tiles' last bit half a cycle after
# the latch opens, whatever the skew between the two trees. The tiles of a column share one trunk
# spine, so the hops between them take no latch.
#
# SDFHx1 has only QN, so every flop inverts; the latch and the buffers do not.

# Move an instance's pin to another net
proc scan_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A new cell at a place (um), unplaced until legalisation
proc scan_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "scan chains: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Centre of an instance or of a port's first pin (um)
proc scan_centre {object} {
  if {[catch {$object getBBox} box]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  }
  list [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}] \
    [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
}

# Remove the tie cell that holds a pin's net, leaving the pin on no net
proc scan_untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    set master [[[$other getInst] getMaster] getName]
    if {![regexp {^TIE(LO|HI)} $master]} {
      error "scan chains: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by $master, not a tie cell"
    }
    odb::dbInst_destroy [$other getInst]
  }
  $iterm disconnect
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# Scan flops of the top by clock: a dict clock -> list of {instance x y}
proc scan_flops_by_clock {clocks} {
  set block [ord::get_db_block]
  set owner [dict create]
  foreach clock $clocks {
    foreach register [all_registers -clock $clock -edge_triggered] {
      dict set owner [[sta::sta_to_db_inst $register] getName] $clock
    }
  }
  set flops [dict create]
  foreach clock $clocks { dict set flops $clock {} }
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $owner $name]} { error "scan chains: $name is clocked by none of $clocks" }
    dict lappend flops [dict get $owner $name] [concat $inst [scan_centre $inst]]
  }
  return $flops
}

# A synchroniser's first stage is followed by its own last stage, so that it feeds nothing else
# and no chain ends on it.
proc scan_keep_synchronisers {order} {
  set last_stage [dict create]
  foreach entry $order {
    set name [[lindex $entry 0] getName]
    if {[regexp {^(.*_sync)[./]q\$} $name -> synchroniser]} { dict set last_stage $synchroniser $entry }
  }
  set result {}
  foreach entry $order {
    set name [[lindex $entry 0] getName]
    if {[regexp {^(.*_sync)[./]q\$} $name]} continue
    lappend result $entry
    if {[regexp {^(.*_sync)[./]first_stage\$} $name -> synchroniser]} {
      if {![dict exists $last_stage $synchroniser]} { error "scan chains: $name has no last stage" }
      lappend result [dict get $last_stage $synchroniser]
      dict unset last_stage $synchroniser
    }
  }
  if {[dict size $last_stage]} { error "scan chains: last stages without a first: [dict keys $last_stage]" }
  return $result
}

# Flops in chain order: count strips of equal size west to east, each climbing its west half and
# coming down its east half (scan_serpentine of flow/common/scan_stitch.tcl)
proc scan_order {flops count band_height} {
  set orders {}
  foreach strip [scan_split [lsort -real -index 1 $flops] $count] {
    lassign [scan_split $strip 2] west east
    set order [concat [scan_serpentine $west $band_height 1] [scan_serpentine $east $band_height 0]]
    lappend orders [scan_keep_synchronisers [scan_group_by_clock $order]]
  }
  return $orders
}

# Keep the flops of one clock net (the port's or a clock gate's) together in the order, groups in the
# order of their mean place in it. A shift hop between two branches of the register tree takes their
# skew as hold; inside a branch it takes almost none.
proc scan_group_by_clock {order} {
  set groups [dict create]
  set positions [dict create]
  set index 0
  foreach entry $order {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $entry
    dict lappend positions $key $index
    incr index
  }
  set ranked {}
  dict for {key members} $positions {
    lappend ranked [list $key [expr {[tcl::mathop::+ {*}$members] / double([llength $members])}]]
  }
  set result {}
  foreach group [lsort -real -index 1 $ranked] {
    lappend result {*}[dict get $groups [lindex $group 0]]
  }
  return $result
}

# Chain the top's flops from a source net; returns the last QN net
proc scan_chain_flops {order source} {
  foreach entry $order {
    set inst [lindex $entry 0]
    scan_reconnect [$inst findITerm SI] $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} { error "scan chains: [$inst getName] has no net on QN" }
  }
  return $source
}

# Input buffer between a scan_in port and its chain, at the given place (um) or else at the port;
# returns the buffered net
proc scan_input {index master {place {}}} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $port_net
  }
  if {$place eq {}} { set place [scan_centre $port] }
  lassign $place x y
  set buffer [scan_cell $master scan_in_buffer_$index $x $y]
  set net [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Output buffer from a chain's last net to its scan_out port, in place of the RTL's tie
proc scan_output {index master source} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^TIELO} $master_name]} { error "scan chains: scan_out\[$index\] is driven by $master_name, not a tie cell" }
      odb::dbInst_destroy [$iterm getInst]
    }
  } else {
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $port connect $port_net
  }
  lassign [scan_centre $port] x y
  set buffer [scan_cell $master scan_out_buffer_$index $x $y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
}

# Tile chains of one column, rows 3 down to 0, from a source net; returns the last tile's scan_out
# net, the segments as tile:chain and the nets that reach the tiles' pins. The chain climbs the
# column on the top's own input buffer and comes down tile by tile, so that it leaves the array from
# row 0: ending at row 3, a tile's scan_out drove 300 um to the south strip (80.5 fF, 1,594 ps slew
# at SS, and the lockup latch 255.5 ps late in run cluster-009), with no repeater possible over the array.
proc scan_chain_tiles {column chains source} {
  set block [ord::get_db_block]
  set segments {}
  set nets {}
  for {set row 3} {$row >= 0} {incr row -1} {
    set tile [$block findInst u_tile_r${row}c$column]
    if {$tile eq "NULL"} { error "scan chains: no tile u_tile_r${row}c$column" }
    foreach chain $chains {
      set scan_in [$tile findITerm "scan_in\[$chain\]"]
      scan_untie $scan_in
      $scan_in connect $source
      lappend nets $source
      set source [odb::dbNet_create $block scan_tile_r${row}c${column}_$chain]
      [$tile findITerm "scan_out\[$chain\]"] connect $source
      lappend segments [$tile getName]:$chain
    }
  }
  lappend nets $source
  return [list $source $segments $nets]
}

# Lockup latch on clk between the tiles' last scan_out and the top's first flop; returns its output net
proc scan_lockup {index master clock_net source x y} {
  set block [ord::get_db_block]
  set latch [scan_cell $master scan_lockup_$index $x $y]
  set net [odb::dbNet_create $block scan_lockup_net_$index]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $net
  return $net
}
