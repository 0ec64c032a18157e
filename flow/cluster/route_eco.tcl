# Cluster ECO on the routed database: repair on extracted parasitics, then fill.
#
# Each round first swaps threshold flavours, which needs no routing (the kit's LVT and RVT cells
# share one layout): setup paths' cells to LVT, then the launch registers of hold misses to RVT, as
# the tile's ECO does (flow/common/vt_swap.tcl). What is left gets buffers and sizes, and then every signal net but the clock
# trunk is routed again from its guides. An incremental route of only the touched nets diverged
# here (run cluster-017: 3,502 nets, 12,082 / 5,869 / 12,485 markers, twice stopped on DRT-1231
# at untouched scan pins), while the full route of the same design converged in six iterations.

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/trunk_readings.tcl
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/keepout.tcl
source $flow_dir/keepout_routed.tcl
source $project_dir/flow/common/load.tcl
source $project_dir/flow/common/reports.tcl
source $project_dir/flow/common/eco.tcl
source $project_dir/flow/common/reroute.tcl
source $project_dir/flow/common/vt_swap.tcl
source $flow_dir/trunk.tcl
source $flow_dir/legalise.tcl
source $flow_dir/trunk_patches.tcl
source $flow_dir/port_registers.tcl
source $flow_dir/port_reference.tcl
source $flow_dir/hold_corners.tcl
# extract_into_corners: extraction in a child process, which keeps the router's patches
source $flow_dir/eco.tcl
set out_dir $::env(CLUSTER_BUILD)/eco
file mkdir $out_dir/reports

# Routed design with its trees, constraints against the tree's mean arrival
read_db $::env(CLUSTER_BUILD)/route/cgra_cluster.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
free_test_pins
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_placement_padding -global -left $legalisation_padding -right $legalisation_padding

# Every net but the trunk is routed again from its guides after a repair, so the non-default rules
# stay: the trunk, routed in a process of its own, kept its rule through the routing stage's full
# route without a marker (run cluster-017). dont_touch keeps the trunk from repair. The router sees
# the trunk's drawn width only through its width patches (trunk_patches.tcl).
set trunk_names [lmap net [trunk_nets] { $net getName }]
if {[llength $trunk_names] < 7} { error "eco: found [llength $trunk_names] trunk nets, expected at least 7" }

# Rounds of repair. CLUSTER_ECO_ROUNDS = 0 reports only.
# Margins: a full route again moves slack by a few ps (within 7 ps on a top in the kit's closing
# notes); the flow's own FF figure read 21.7 ps worse than sign-off's on run cluster-017.
# Run cluster-019: the repair's own last hold figure was +5.0 ps at FF (new nets estimated), and the
# whole second route and its extraction read -8.5 ps on 7 endpoints: a 13.5 ps gap, hence 18 ps.
set hold_margin 18.0
set setup_margin 10.0
# Run cluster-019: repair_design met the kit's 320 ps slew on its estimates, and the second route left
# 17 pins at SS over it, the worst at 343.5 ps (7 % over); a margin of 15 % of the limit covers that.
set slew_margin 15
set cap_margin 10
# Port registers more than port_skew_margin before the mean clock arrival get a clock buffer
# (sign-off's bar is 50.86 ps; run cluster-017 routed u_scol/m_axis_tvalid 62.4 ps early)
set port_skew_margin 30.0
set port_clock_buffer BUFx2_ASAP7_75t_R
set eco_rounds 1
if {[info exists ::env(CLUSTER_ECO_ROUNDS)] && $::env(CLUSTER_ECO_ROUNDS) ne ""} {
  set eco_rounds $::env(CLUSTER_ECO_ROUNDS)
}
set route_iterations 16
set reroute_rounds 4
set reroute_iterations 6
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out_dir/cgra_cluster.spef
set figures {}

# Slack figures after a step, printed and kept for the summary; setup at SS and hold at SS and FF, each
# in both trunk readings (hold_corners.tcl)
proc eco_figures {step} {
  lassign [setup_corner_figures] setup setup_total
  set holds [hold_corner_figures]
  puts "eco: after $step, [setup_text], [hold_text $holds]"
  lappend ::figures [list $step $setup $setup_total $holds]
  return [list $setup [worst_hold $holds]]
}

for {set round 0} {1} {incr round} {
  # The port budgets' reference register picked again on the extraction (port_reference.tcl): read
  # before it, on wire-less delays, it lay 69 ps off the mean at SS on run cluster-026's database
  extract_into_corners $rules $spef $::cluster_corners
  reread_port_reference $spef $::cluster_corners
  lassign [eco_figures "extraction $round"] setup hold
  if {$setup >= 0 && $hold >= 0} break
  if {$eco_rounds == 0} {
    puts "eco: report only"
    break
  }

  # Threshold swaps on the same wires: setup paths to LVT first, then hold misses' launch registers
  # back to RVT where setup allows (flow/common/vt_swap.tcl). The global router's incremental mode
  # starts first: a swap marks the cell's nets dirty in it (a swap before it crashed in
  # GlobalRouter::addDirtyNet, run cluster-018).
  global_route -start_incremental
  lassign [swap_setup_paths $setup_margin] kept taken_back
  puts "eco: round [expr {$round + 1}], $kept setup-path cells to LVT, $taken_back taken back"
  lassign [swap_hold_launches $hold_margin] kept taken_back
  puts "eco: round [expr {$round + 1}], $kept launch registers to RVT, $taken_back taken back"
  lassign [eco_figures "swaps [expr {$round + 1}]"] setup hold
  # Swaps move no pin, so the global router's incremental mode is left open after them: ending it
  # routes the nets that the swaps marked again and takes their detailed wires away (run cluster-020:
  # 138 last swaps left 337 nets without a wire, which the ECO's own figures did not show and
  # sign-off's lvs read as opens)
  if {$setup >= 0 && $hold >= 0} break
  # The last round swaps only: a round with buffers costs a whole detailed route
  if {$round == $eco_rounds} {
    puts "eco: timing still open after $eco_rounds rounds of buffers and the last swaps"
    break
  }

  # Buffers and sizes, legalised with every unchanged cell held in place. Port registers whose
  # clock comes early get a buffer in front of it first, so that the repair sees their new arrival.
  set masters_before [instance_masters]
  set delayed [delay_early_port_registers $port_skew_margin $port_clock_buffer]
  puts "eco: round [expr {$round + 1}], $delayed port registers' clocks delayed"
  # Slew and capacitance first: on the three-iteration route of run cluster-013 (its SPEF, SS),
  # gates sized for placement estimates drove routed loads at up to 348 ps slew.
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  set locked [legalise_repaired_cells $masters_before]
  puts "eco: round [expr {$round + 1}], $locked cells held in place"
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_[expr {$round + 1}].rpt

  # Every signal net but the trunk loses its wires and is routed again from its guides
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $trunk_names} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts "eco: round [expr {$round + 1}], $unrouted nets to route again, the trunk's [llength $trunk_names] kept"
  set drc_report $out_dir/reports/drc_[expr {$round + 1}].rpt
  file delete $drc_report
  set attempts [detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter [expr {$route_iterations - 1}]]]
  set markers [count_drc_markers $drc_report]
  puts "eco: round [expr {$round + 1}], $markers markers after the detailed route ($attempts runs)"
  lassign [reroute_marked_nets $drc_report $reroute_rounds $reroute_iterations] markers drc_report
  if {$markers > 0} {
    write_db $out_dir/cgra_cluster_failed.odb
    error "eco: $markers markers remain, see $drc_report"
  }
  # Width patches again on any trunk net that the router took up (trunk_patches.tcl)
  puts "eco: round [expr {$round + 1}], [patch_trunk_widths] trunk width patches added after the route"
  write_db $out_dir/cgra_cluster_round_[expr {$round + 1}].odb
}
delete_corner_spefs $spef

# Every signal net with two or more pins keeps a wire: a net without one stops the stage
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
if {[llength $unwired]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "eco: [llength $unwired] nets have no wire: [lrange $unwired 0 9]"
}

# Fill after the repair: fillers only, since a decap's metal can break spacing to a routed wire.
# Both threshold flavours: the clock tree's LVT buffers need LVT fillers beside them (with RVT
# fillers alone the filler placement stopped on DPL-0050, run cluster-011).
fill_rows {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Checks and figures
set antenna_nets [check_antennas -report_file $out_dir/reports/antennas.rpt]
set keepout [keepout_routed_contents]
puts "eco: keep-out contents $keepout, $antenna_nets nets with antenna violations"
if {[dict get $keepout cells] || [dict get $keepout pins] || [dict get $keepout wires] || [dict get $keepout supply]} {
  write_db $out_dir/cgra_cluster_failed.odb
  error "eco: the keep-out is not empty: $keepout"
}
set summary [open $out_dir/reports/summary.rpt w]
foreach entry $figures {
  lassign $entry step setup setup_total holds
  puts $summary "[string map {" " _} $step] setup_wns_slow_ps $setup setup_tns_slow_ps $setup_total [hold_fields $holds]"
}
puts $summary "antenna_nets $antenna_nets"
puts $summary "keepout $keepout"
close $summary

write_db $out_dir/cgra_cluster.odb
