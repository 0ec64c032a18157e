# Setup repair at the capture register: RVT to LVT at the endpoint of a setup path
#
# swap_setup_paths (flow/common/vt_swap.tcl) swaps the combinational cells of a setup path and
# leaves registers as they are. On run cluster-027's routed database the worst setup path at SS
# ran from rst_n through the APB write decode, all LVT, into an RVT register
# (u_apb_regs/noise_var[25], SDFHx1_ASAP7_75t_R) whose library setup time was 36.2 ps; the LVT
# twin's table reads about 10 ps less at the same slews. The twin also launches about 18 ps
# sooner at SS, so a swap is kept only where every path through the register's signal pins keeps
# its hold at SS and FF: at least hold_margin_ps, or no worse than before where it was already
# below, and the worst hold of the design keeps its floor. Needs hold_corners.tcl (hold_through).

# Worst hold slack (ps) over SS and FF of the paths through each signal pin of an instance (the clock
# pin left aside): a dict of pin name -> slack, pins without a hold path left out
proc instance_pin_holds {inst} {
  set holds [dict create]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set worst ""
    foreach corner $::hold_corners {
      set slack [hold_through $pin $corner]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst ne ""} { dict set holds [get_full_name $pin] $worst }
  }
  return $holds
}

# Whether the holds after a swap keep those before: each pin at least min(before, margin_ps)
proc holds_kept {before after margin_ps} {
  dict for {name slack} $before {
    if {![dict exists $after $name]} continue
    if {[dict get $after $name] < min($slack, $margin_ps)} { return 0 }
  }
  return 1
}

# Capture registers of the setup paths below margin_ps at SS swapped from RVT to LVT where the
# holds allow it; returns a list of {kept taken_back lines}
proc swap_setup_endpoints {margin_ps hold_margin_ps count} {
  set db [ord::get_db]
  set hold_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  # The endpoints are read out first: a swap frees the path ends of an earlier search
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                        -endpoint_path_count 1 -slack_max $margin_ps] {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} continue
    lappend ends [list $pin [get_property $path_end slack]]
  }
  set kept 0
  set taken_back 0
  set lines {}
  set seen [dict create]
  foreach entry $ends {
    lassign $entry pin setup_before
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [dict exists $seen [$db_inst getName]] || [$db_inst isDoNotTouch]} continue
    dict set seen [$db_inst getName] 1
    set master [$db_inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set from [$master getName]
    if {![string match "*$::vt_setup_from" $from]} continue
    set twin [$db findMaster [string range $from 0 end-[string length $::vt_setup_from]]$::vt_setup_to]
    if {$twin eq "NULL"} continue
    set holds_before [instance_pin_holds $inst]
    $db_inst swapMaster $twin
    set setup_after [get_property $pin slack_max]
    set holds_after [instance_pin_holds $inst]
    set reason ""
    if {![string is double -strict $setup_after] || $setup_after <= $setup_before} {
      set reason "setup $setup_after ps"
    } elseif {![holds_kept $holds_before $holds_after $hold_margin_ps]} {
      set reason "hold at its pins"
    } elseif {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
      set reason "worst hold below $hold_floor ps"
    }
    if {$reason eq ""} {
      incr kept
      lappend lines [format "endpoint %s to %s: setup %.1f to %.1f ps at SS" [get_full_name $pin] [$twin getName] \
        $setup_before $setup_after]
    } else {
      $db_inst swapMaster $master
      incr taken_back
      lappend lines [format "endpoint %s kept %s (setup %.1f ps at SS): %s" [get_full_name $pin] $from $setup_before $reason]
    }
  }
  return [list $kept $taken_back $lines]
}
