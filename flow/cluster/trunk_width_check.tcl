# Trunk width check: no merged M6 shape of a trunk net may be taller than 640 nm, no merged M7 shape
# wider than 640 nm. Sign-off's KLayout deck flags exactly these (M6.W.2 = m6.sized(0,-320nm).sized(0,320nm),
# M7.W.2 = m7.sized(-320nm,0).sized(320nm,0)); the detailed router checks neither, since the tech LEF
# gives M6 and M7 no MAXWIDTH (run cluster-025: 0 trunk markers in its trunk route, one M6.W.2 marker at
# sign-off, where two M6 via landings of column 1's spine 0.512 um apart merged 1.056 um tall).
# Needs trunk.tcl and trunk_patches.tcl.
#
# Shapes per trunk net: each path segment at the layer's width, or the clock_trunk rule's where wider,
# with its extensions as DEF reads them (trunk_patches.tcl: trunk_segment_box), and each via's boxes.
# The width patches (RECT entries) are left out: Tcl reaches no RECT offsets, and patch_trunk_widths
# draws each one exactly over a segment's box, so they add no area.

# Sign-off's maximum extent across the preferred direction, nm (deck rules M6.W.2, M7.W.2)
set trunk_max_cross_extent_nm 640
# Layer -> axis that the deck measures: M6 is horizontal (extent in y), M7 vertical (extent in x)
set trunk_checked_layers {M6 y M7 x}

# The net's boxes on one layer as {xlo ylo xhi yhi} (dbu)
proc trunk_layer_boxes {net layer_name} {
  global trunk_wire_opcodes
  set wire [$net getWire]
  set boxes {}
  if {$wire eq "NULL"} { return $boxes }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == [dict get $trunk_wire_opcodes END]} break
    if {$op in [dict values [dict filter $trunk_wire_opcodes key PATH JUNCTION SHORT VWIRE]]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op == [dict get $trunk_wire_opcodes POINT] || $op == [dict get $trunk_wire_opcodes POINT_EXT]} {
      set point [$decoder getPoint]
      if {$op == [dict get $trunk_wire_opcodes POINT_EXT]} { set point [$decoder getPoint_ext] } else { lappend point -1 }
      if {[llength $last] && [$layer getName] eq $layer_name} {
        set width [trunk_rule_width $net $layer]
        if {$width == 0} { set width [$layer getWidth] }
        lappend boxes [lrange [trunk_segment_box $layer_name $width $last $point] 1 4]
      }
      set last $point
    } elseif {$op == [dict get $trunk_wire_opcodes VIA] || $op == [dict get $trunk_wire_opcodes TECH_VIA]} {
      set via [expr {$op == [dict get $trunk_wire_opcodes VIA] ? [$decoder getVia] : [$decoder getTechVia]}]
      # The via sits at the path's last point
      if {[llength $last]} {
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getName] ne $layer_name} continue
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      if {[llength $last]} { set last [list [lindex $last 0] [lindex $last 1] -1] }
    }
  }
  return $boxes
}

# Merged shapes of the net on the layer whose extent along axis exceeds the limit, as
# {xlo ylo xhi yhi} bounding boxes of what the deck's shrink-and-grow keeps (dbu)
proc trunk_overwide_shapes {net layer_name axis} {
  global trunk_max_cross_extent_nm
  set half [expr {[ord::microns_to_dbu [expr {$trunk_max_cross_extent_nm / 1000.0}]] / 2}]
  set merged NULL
  foreach box [trunk_layer_boxes $net $layer_name] {
    set set [odb::newSetFromRect {*}$box]
    set merged [expr {$merged eq "NULL" ? $set : [odb::orSet $merged $set]}]
  }
  if {$merged eq "NULL"} { return {} }
  # Shrinking by half the limit on both sides of the axis leaves only what is wider than the limit
  set kept [expr {$axis eq "y" ? [odb::shrinkSet $merged 0 $half] : [odb::shrinkSet $merged $half 0]}]
  set grown [expr {$axis eq "y" ? [odb::bloatSet $kept 0 $half] : [odb::bloatSet $kept $half 0]}]
  set found {}
  foreach rect [odb::getRectangles $grown] {
    lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $found
}

# Every over-wide trunk shape, {net layer xlo ylo xhi yhi} (um); empty when the trunk is clean
proc trunk_width_violations {} {
  global trunk_checked_layers
  set violations {}
  foreach net [trunk_nets] {
    dict for {layer_name axis} $trunk_checked_layers {
      foreach box [trunk_overwide_shapes $net $layer_name $axis] {
        lappend violations [list [$net getName] $layer_name {*}[lmap v $box { ord::dbu_to_microns $v }]]
      }
    }
  }
  return $violations
}
