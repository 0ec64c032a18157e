# Long clock leaves split in two

# The tree builder's leaf clusters are larger than asked where the sequencer packs densely: after
# legalisation a program-store leaf buffer drove 13 flops spread over 22 x 42 um from 20 um beside them,
# 117.1 ps of clock slew at SS on placement parasitics (probe on the clock stage with leaves of at most
# 12 sinks within 25 um), and run cluster-015's routed store reached 104.2 ps at TT against the 60 ps
# limit. Each leaf net whose sinks span more than span_limit um in x or y gets its sinks split at the
# median of the longer side, each half behind a new buffer at its sinks' centre; the halves are split
# again while they are too long, up to max_depth levels. The balance step that follows evens out the
# added buffer.

# Centre (dbu) of an instance
proc leaf_split_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks of a leaf net (clock pins of registers and latches), or {} if the net drives anything else
proc leaf_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|DHL|DLL)} $master]} { return {} }
    lappend sinks $iterm
  }
  return $sinks
}

proc split_long_leaves {span_limit buffer_master max_depth} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} { error "leaf split: no cell $buffer_master" }
  set limit [ord::microns_to_dbu $span_limit]
  set split 0
  set pending {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    lappend pending [list $net 0]
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    set sinks [leaf_split_sinks $net]
    if {[llength $sinks] < 2 || $depth >= $max_depth} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [leaf_split_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
    set half [expr {[llength $order] / 2}]
    foreach group [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
      set name clock_split_$split
      incr split
      set sx 0
      set sy 0
      foreach index $group {
        set sx [expr {$sx + [lindex $xs $index]}]
        set sy [expr {$sy + [lindex $ys $index]}]
      }
      set count [llength $group]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$sx / $count - [$master getWidth] / 2}] [expr {$sy / $count}]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      foreach index $group {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $output
      }
      lappend pending [list $output [expr {$depth + 1}]]
    }
  }
  return $split
}
