# Hold repair by threshold swaps along whole hold paths, on a routed and filled database
#
# The kit's LVT and RVT cells share one layout, so a swap moves no pin and needs no routing. Each
# hold endpoint below the margin at SS or FF (hold_corners.tcl) has every LVT cell of its worst path swapped to
# RVT (combinational cells and buffers; registers too, as swap_hold_launches does for the launch);
# a path's swaps that take the worst setup slack at the slow corner below its floor (zero, or its
# value before if that was negative) are taken back. The paths' cells are collected before any
# swap: a path found before a swap can no longer be expanded (record 032).

# Suffixes of the kit's flavours: the swap goes from the first to the second
set ::hold_swap_from _L
set ::hold_swap_to _R
# Endpoints read, at most
set ::hold_swap_endpoints 5000

# Swaps along hold paths below margin_ps at either corner; returns {kept taken_back paths}, a path
# below the margin at both corners counted twice
proc swap_hold_paths {margin_ps} {
  set db [ord::get_db]
  set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
  # Each corner's paths are read into cells before the next search, which frees them
  set path_cells {}
  foreach corner $::hold_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $::hold_swap_endpoints \
                          -endpoint_path_count 1 -slack_max $margin_ps] {
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {set inst [$pin instance]}] || $inst eq "NULL"} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL" && $db_inst ni $cells} { lappend cells $db_inst }
      }
      lappend path_cells $cells
    }
  }
  set seen [dict create]
  set kept 0
  set taken_back 0
  foreach cells $path_cells {
    set swapped {}
    foreach db_inst $cells {
      if {[dict exists $seen [$db_inst getName]] || [$db_inst isDoNotTouch]} continue
      dict set seen [$db_inst getName] 1
      set master [$db_inst getMaster]
      if {[$master isBlock]} continue
      set from [$master getName]
      if {![string match "*$::hold_swap_from" $from]} continue
      set twin [$db findMaster [string range $from 0 end-[string length $::hold_swap_from]]$::hold_swap_to]
      if {$twin eq "NULL"} continue
      $db_inst swapMaster $twin
      lappend swapped [list $db_inst $master]
    }
    if {![llength $swapped]} continue
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
      foreach entry $swapped {
        lassign $entry db_inst master
        $db_inst swapMaster $master
      }
      incr taken_back [llength $swapped]
    } else {
      incr kept [llength $swapped]
    }
  }
  return [list $kept $taken_back [llength $path_cells]]
}
