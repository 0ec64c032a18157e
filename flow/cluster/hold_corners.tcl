# Hold judged at every loaded corner, setup at the slow ones, for the ECO stages
#
# Sign-off judges hold at SS, TT and FF. The SDC's 5 % early and late derates act on a clock
# insertion of about 900 ps at SS and 520 ps at FF, so the on-chip variation between a launch and a
# capture register is nearly twice as large at SS, and a path that holds at FF can miss at SS. Run
# cluster-026's sign-off read -16.2 ps at SS and -0.06 ps at TT on stream inputs into the skid
# registers, and +6.6 ps at FF, after the ECO stages had judged hold at FF alone. The ECO stages load
# SS and FF (corners.tcl) and judge hold at both; TT lies between them on these paths.
# Needs reports.tcl (slack_figures).

# The stages that time the routed cluster also load the trunk's drawn-width readings
# (trunk_readings.tcl): hold is judged at every loaded corner, setup at the slow ones.
set ::hold_corners $::cluster_corners
set ::setup_corners [lsearch -all -inline -glob $::cluster_corners slow*]
set ::hold_corner_labels {slow SS fast FF slow_drawn "SS (trunk drawn)" fast_drawn "FF (trunk drawn)"}

# Worst and total negative setup slack (ps) over the slow corners: the worst of each
proc setup_corner_figures {} {
  set worst ""
  set total ""
  foreach corner $::setup_corners {
    lassign [slack_figures $corner max] one one_total
    if {$worst eq "" || $one < $worst} { set worst $one }
    if {$total eq "" || $one_total < $total} { set total $one_total }
  }
  return [list $worst $total]
}

# The slow corners' setup figures as a log phrase: "setup WNS a ps TNS b ps at SS, c ps TNS d ps at SS (trunk drawn)"
proc setup_text {} {
  set parts [lmap corner $::setup_corners {
    lassign [slack_figures $corner max] worst total
    format "%s ps TNS %s ps at %s" $worst $total [dict get $::hold_corner_labels $corner]
  }]
  return "setup WNS [join $parts {, }]"
}

# Worst setup slack (ps) of the paths through a pin over the slow corners, or "" where none passes
proc setup_through {pin} {
  set worst ""
  foreach corner $::setup_corners {
    # One path end a path group: the worst of them
    foreach path_end [find_timing_paths -through $pin -path_delay max -corner $corner] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# The loaded corners that take a base corner's libraries (slow: slow and slow_drawn)
proc corners_of_base {base} {
  return [lsearch -all -inline -regexp $::cluster_corners "^${base}(_drawn)?\$"]
}

# Worst and total negative hold slack (ps) at each corner: a dict of corner -> {worst total}
proc hold_corner_figures {} {
  set figures [dict create]
  foreach corner $::hold_corners { dict set figures $corner [slack_figures $corner min] }
  return $figures
}

# The worst hold slack (ps) over the corners of a hold_corner_figures dict
proc worst_hold {figures} {
  return [tcl::mathfunc::min {*}[lmap corner $::hold_corners { lindex [dict get $figures $corner] 0 }]]
}

# The figures as a log phrase: "hold WNS a ps TNS b ps at SS, c ps TNS d ps at FF"
proc hold_text {figures} {
  set parts [lmap corner $::hold_corners {
    lassign [dict get $figures $corner] worst total
    format "%s ps TNS %s ps at %s" $worst $total [dict get $::hold_corner_labels $corner]
  }]
  return "hold WNS [join $parts {, }]"
}

# The figures as summary fields: hold_wns_slow_ps, hold_tns_slow_ps, hold_wns_fast_ps, hold_tns_fast_ps
proc hold_fields {figures} {
  set fields {}
  foreach corner $::hold_corners {
    lassign [dict get $figures $corner] worst total
    lappend fields hold_wns_${corner}_ps $worst hold_tns_${corner}_ps $total
  }
  return [join $fields " "]
}

# Worst hold slack (ps) of the paths through a pin at a corner, or "" where none passes
proc hold_through {pin corner} {
  set path [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

# Hold endpoints below slack_max_ps at any corner, each with its worst slack and that corner: a list
# of {pin slack corner}, worst first, ports included
proc hold_endpoints_below {slack_max_ps count} {
  set worst [dict create]
  foreach corner $::hold_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $count \
                          -endpoint_path_count 1 -slack_max $slack_max_ps] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $pin $slack $corner]
      }
    }
  }
  return [lsort -real -index 1 [dict values $worst]]
}
