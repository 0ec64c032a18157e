# The clock trunk's drawn width, made visible to later detailed routes
#
# The detailed router reads a routed net's existing wires at each layer's default width and ignores
# the path's non-default rule (OpenROAD's drt io::Parser::updateNetRouting drops the RULE opcode). So
# every detailed route after the trunk's own (route.tcl, route_eco.tcl) took the trunk's 0.544 um
# M6 and M7 wires for 0.072 um ones and routed other nets into them: sign-off's routing check counted
# 48 M6 violations, 32 of them shorts, and lvs 3 shorts, at the spines' stubs (run cluster-019), with
# none in the router's own reports. A rectangle patch (a RECT entry of the dbWire) over each wide
# segment gives the router the drawn shape; the router keeps patches as shapes of the net.

# Opcodes of odb's dbWireDecoder
set trunk_wire_opcodes [dict create \
  PATH $odb::dbWireDecoder_PATH JUNCTION $odb::dbWireDecoder_JUNCTION SHORT $odb::dbWireDecoder_SHORT \
  VWIRE $odb::dbWireDecoder_VWIRE POINT $odb::dbWireDecoder_POINT POINT_EXT $odb::dbWireDecoder_POINT_EXT \
  VIA $odb::dbWireDecoder_VIA TECH_VIA $odb::dbWireDecoder_TECH_VIA RECT $odb::dbWireDecoder_RECT \
  END $odb::dbWireDecoder_END_DECODE]

# Width of the net's non-default rule on a layer, or 0 where the rule is absent or no wider than the layer
proc trunk_rule_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return 0 }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} { return 0 }
  return [$layer_rule getWidth]
}

# Drawn rectangles of the net's wide segments, {layer_name xlo ylo xhi yhi} each, and the origins
# {layer_name x y} of the rectangles that the wire already holds
proc trunk_wide_shapes {net} {
  global trunk_wire_opcodes
  set wire [$net getWire]
  set segments {}
  set patches {}
  if {$wire eq "NULL"} { return [list $segments $patches] }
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
      if {$op == [dict get $trunk_wire_opcodes POINT_EXT]} {
        set point [$decoder getPoint_ext]
      } else {
        lappend point -1
      }
      set width [trunk_rule_width $net $layer]
      if {[llength $last] && $width > 0} {
        lappend segments [trunk_segment_box [$layer getName] $width $last $point]
      }
      set last $point
    } elseif {$op == [dict get $trunk_wire_opcodes VIA] || $op == [dict get $trunk_wire_opcodes TECH_VIA]} {
      # A via ends the segment run; the path goes on from the via's point on its other layer
      set via [expr {$op == [dict get $trunk_wire_opcodes VIA] ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      if {[llength $last]} { set last [list [lindex $last 0] [lindex $last 1] -1] }
    } elseif {$op == [dict get $trunk_wire_opcodes RECT] && [llength $last]} {
      # A rectangle at the path's last point. Tcl reaches no offsets of a RECT entry (getRect takes
      # references), so a patch is known by its layer and origin: patch_trunk_widths puts the origin
      # at the drawn box's lower left corner.
      lappend patches [list [$layer getName] [lindex $last 0] [lindex $last 1]]
    }
  }
  return [list $segments $patches]
}

# The drawn rectangle of one segment between two points {x y ext}; an ext of -1 is the default end,
# half the drawn width beyond the point, as DEF reads a path of a non-default rule
proc trunk_segment_box {layer_name width from to} {
  set half [expr {$width / 2}]
  lassign $from x1 y1 e1
  lassign $to x2 y2 e2
  if {$e1 < 0} { set e1 $half }
  if {$e2 < 0} { set e2 $half }
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
  }
  if {$y1 == $y2} {
    return [list $layer_name [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]
  }
  return [list $layer_name [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]
}

# Adds the missing patches to every trunk net; returns the number added. A patch already there is
# kept, so that the stages can call this after each route without changing an unchanged trunk.
proc patch_trunk_widths {} {
  set tech [ord::get_db_tech]
  set added 0
  foreach net [trunk_nets] {
    lassign [trunk_wide_shapes $net] segments patches
    set missing {}
    foreach box $segments {
      if {[lrange $box 0 2] ni $patches && $box ni $missing} { lappend missing $box }
    }
    if {![llength $missing]} continue
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach box $missing {
      lassign $box layer_name xlo ylo xhi yhi
      # Origin at the box's lower left corner, the rectangle as offsets from it
      $encoder newPath [$tech findLayer $layer_name] ROUTED
      $encoder addPoint $xlo $ylo
      $encoder addRect 0 0 [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]
      incr added
    }
    $encoder end
  }
  return $added
}

# Wide segments without their patch, over all trunk nets (0 once patch_trunk_widths has run)
proc unpatched_trunk_segments {} {
  set count 0
  foreach net [trunk_nets] {
    lassign [trunk_wide_shapes $net] segments patches
    foreach box $segments { if {[lrange $box 0 2] ni $patches} { incr count } }
  }
  return $count
}
