# North-east keep-out on a routed block
#
# keepout_contents (keepout.tcl) serves the stages before routing: its count of signal wires asks
# the wire for a shape list, which this OpenROAD's dbWire does not offer (the cluster's ECO stage
# stopped on it, run cluster-015). Here the wires are read by their decoder instead; cells, pins
# and supply wires are counted as keepout_contents counts them.

# Shapes of the design inside the keep-out itself: cells, pins, signal wires and vias, supply wires and vias
proc keepout_routed_contents {} {
  set block [ord::get_db_block]
  lassign [lmap value [keepout_box] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set inside [list $x1 $y1 $x2 $y2]
  set counts [dict create cells 0 pins 0 wires 0 supply 0]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    if {[box_overlaps [$inst getBBox] $inside]} { dict incr counts cells }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[box_overlaps $box $inside]} { dict incr counts pins }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[box_overlaps $box $inside]} { dict incr counts supply }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict incr counts wires [wire_segments_inside $wire $inside]
  }
  return $counts
}

# Segments and vias of a routed wire that lie in or cross a box of four database units: each
# path's points in turn, a segment between consecutive points, a via at a point
proc wire_segments_inside {wire inside} {
  lassign $inside x1 y1 x2 y2
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      if {min($x, $px) < $x2 && max($x, $px) > $x1 && min($y, $py) < $y2 && max($y, $py) > $y1} {
        incr count
      }
      set previous [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE]} {
      # A new path starts at its next point
      set previous {}
    }
  }
  $decoder -delete
  return $count
}
