# Cluster setup swaps on the clock ECO's database, in a process of its own
#
# Run cluster-026's clock ECO left setup at -1.5 ps at SS on its own estimate, from the stream skid's
# out_valid through the stall logic to column 0's bc_stall, where four cells of the path were still
# RVT. This stage extracts the routed database in a new process as the final stage does, picks the
# port budgets' reference register on that extraction (port_reference.tcl), swaps the RVT cells of
# the setup paths below the margin at SS to LVT (flow/common/vt_swap.tcl; a swap that takes hold
# below its floor is taken back), then the capture registers of the paths still below the margin
# (swap_setup_endpoints below), which moves no wire, and writes eco/cgra_cluster_swap.odb. A
# database whose setup meets the margin passes through unchanged. Setup is judged at SS and hold at
# SS and FF, each in both of the trunk's readings (trunk_readings.tcl, hold_corners.tcl).

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/trunk_readings.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco.tcl
source $flow_dir/port_reference.tcl
source $flow_dir/hold_corners.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl
source $project_dir/flow/common/vt_swap.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

read_db $out_dir/cgra_cluster_clock.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]

# Setup repair at the capture register: RVT to LVT at the endpoint of a setup path.
# swap_setup_paths (flow/common/vt_swap.tcl) swaps the combinational cells of a setup path and
# leaves registers as they are. On run cluster-027's routed database the worst setup path at SS
# ran from rst_n through the APB write decode, all LVT, into an RVT register
# (u_apb_regs/noise_var[25], SDFHx1_ASAP7_75t_R) whose library setup time was 36.2 ps; the LVT
# twin's table reads about 10 ps less at the same slews. The twin also launches about 18 ps
# sooner at SS, so a swap is kept only where every path through the register's signal pins keeps
# its hold at SS and FF: at least hold_margin_ps, or no worse than before where it was already
# below, and the worst hold of the design keeps its floor (hold_through: hold_corners.tcl).
# The procedures stand in this file, the only stage that uses them, so that its stamp covers them.

# Worst hold slack (ps) over the hold corners of the paths through each signal pin of an instance (the clock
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
  # The endpoints are read out first: a swap frees the path ends of an earlier search. Each slow
  # corner's are read in turn, worst first, so that an endpoint's first entry is its worst over both
  # trunk readings, as its slack_max after a swap is
  set ends {}
  foreach corner $::setup_corners {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $count \
                          -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_property $path_end endpoint]
      if {[$pin is_top_level_port]} continue
      lappend ends [list $pin [get_property $path_end slack]]
    }
  }
  set ends [lsort -real -index 1 $ends]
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

# Margin (ps at SS) below which a setup path's RVT cells go to LVT: sign-off's extraction of the
# same wires has read within 1 ps of the stages' (run cluster-025: -7.3 ps in both)
set setup_margin 5.0
set passes 4
# Hold (ps, SS and FF) that the paths through a swapped capture register keep (swap_setup_endpoints above):
# sign-off's hold has read within 1.4 ps of the stages' on the same wires (run cluster-026)
set endpoint_hold_margin 10.0
set endpoint_count 1000
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster_swap.spef
extract_into_corners $rules $spef $::cluster_corners
reread_port_reference $spef $::cluster_corners
delete_corner_spefs $spef

# Setup at SS and hold at SS and FF, each in both trunk readings (hold_corners.tcl)
proc figures {step} {
  lassign [setup_corner_figures] setup setup_total
  set holds [hold_corner_figures]
  puts "eco swap: $step, [setup_text], [hold_text $holds]"
  return [list $step $setup $setup_total $holds]
}
# Passes until one swaps nothing: the paths that a pass's swaps left the worst come in the next
set rows [list [figures "extracted"]]
set swap_rows {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  lassign [swap_setup_paths $setup_margin] kept taken_back
  puts "eco swap: pass $pass, $kept cells of setup paths below $setup_margin ps to LVT, $taken_back taken back"
  lappend swap_rows [list $pass $kept $taken_back]
  lappend rows [figures "after pass $pass"]
  if {$kept == 0} break
}
# Capture registers of the paths still below the margin, RVT to LVT (swap_setup_endpoints above)
lassign [swap_setup_endpoints $setup_margin $endpoint_hold_margin $endpoint_count] endpoints_kept endpoints_back endpoint_lines
foreach line $endpoint_lines { puts "eco swap: $line" }
puts "eco swap: $endpoints_kept capture registers of setup paths below $setup_margin ps to LVT, $endpoints_back kept as they were"
lappend rows [figures "after endpoint swaps"]
foreach corner $::setup_corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
foreach corner $::hold_corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end
}

set summary [open $out_dir/reports/setup_swaps.rpt w]
foreach row $rows {
  lassign $row step setup setup_total holds
  puts $summary "[string map {" " _} $step] setup_wns_slow_ps $setup setup_tns_slow_ps $setup_total [hold_fields $holds]"
}
foreach row $swap_rows {
  lassign $row pass kept taken_back
  puts $summary "pass_$pass cells_to_lvt $kept taken_back $taken_back"
}
puts $summary "endpoint_registers_to_lvt $endpoints_kept kept_as_they_were $endpoints_back"
close $summary
write_db $out_dir/cgra_cluster_swap.odb
