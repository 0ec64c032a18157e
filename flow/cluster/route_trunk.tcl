# Cluster clock trunk, routed alone before every other net

# Routed with everything else (run cluster-015), column 3's spine left M7 at y 198 um and reached
# tile r3c3 on M2, M3 and M4 around r3c3's cfg_wdata and cfg_addr wires, 58.0 ps late at the drawn
# width (make cluster-trunk-check). The trunk's nets routed alone, then kept as initial routes of the
# full route, run straight on M7 (probe on run cluster-015's clock stage: 0 markers after five
# iterations, 18 min on 4 threads).

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/corners.tcl
source $flow_dir/geometry.tcl
source $flow_dir/trunk.tcl
source $flow_dir/trunk_patches.tcl
source $flow_dir/trunk_width_check.tcl
source $flow_dir/eco.tcl
source $project_dir/flow/common/load.tcl
set out_dir $::env(CLUSTER_BUILD)/route
file mkdir $out_dir/reports

read_db $::env(CLUSTER_BUILD)/cts/cgra_cluster.odb
source $platform(SET_RC_TCL)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7
source $flow_dir/route_resources.tcl

# The layers of the trunk's horizontal nets. The global router, routing the trunk into an empty die,
# takes the lowest layer with room: the root and level nets run 87 to 172 um on minimum-width M2, about
# 46 ohm/um, whether M2 is held back as in the full route (55 %) or nearly all (90 %) (trunk routes of
# run cluster-017). Held to M6 and M7 it stopped on GRT-0228 and GRT-0229 (edge usage over its limit
# beside the SRAMs' pins, as a layer range for all nets or for clock nets), and with M2 and M4 both
# nearly all held back it overflowed at the cells' pins. The routing stage balances the top's
# registers again on the routed trunk (route_global.tcl). M2 stays held back at 90 %: it moved
# nothing, and it is the setting that routed run cluster-017's trunk.
set trunk_m2_adjustment 0.9
hold_back_routing [dict replace $cluster_routing_adjustments M2 $trunk_m2_adjustment]

# The rule's M6 width down from the clock stage's 0.544 um to 0.288 um (in the kit's width table, an odd
# multiple of 32 nm as M6.W.3 asks). M6 carries the trunk only in via landings and stubs, and two
# landings of one spine closer than 0.544 um merge taller than sign-off's 640 nm (M6.W.2, run
# cluster-025); at 0.288 um two such landings merge to 0.544 um at most. M7, the spines' layer, keeps
# 0.544 um. Estimate: at most about 1.4 ohm more per spine.
set trunk_m6_width 0.288
set trunk_m6_rule [[$block findNonDefaultRule clock_trunk] getLayerRule [[ord::get_db_tech] findLayer M6]]
if {$trunk_m6_rule eq "NULL"} { error "route trunk: the clock_trunk rule has no M6 width" }
$trunk_m6_rule setWidth [ord::microns_to_dbu $trunk_m6_width]
puts "route trunk: clock_trunk rule at $trunk_m6_width um on M6"

set trunk [trunk_nets]
if {[llength $trunk] < 7} { error "route trunk: found [llength $trunk] trunk nets, expected at least 7" }
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} { error "route trunk: [$net getName] lacks the clock_trunk rule" }
}
set names [lmap net $trunk { $net getName }]
puts "route trunk: [llength $names] nets: $names"
set_nets_to_route $names
global_route -congestion_report_file $out_dir/reports/trunk_congestion.rpt -verbose

# The trunk must come out clean: a marker stops the stage
set trunk_iterations 16
set drc_report $out_dir/reports/trunk_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter [expr {$trunk_iterations - 1}]
set markers [route_markers $drc_report]
puts "route trunk: $markers markers"
if {$markers > 0} { error "route trunk: $markers markers, see $drc_report" }

# Every trunk net routed, and no other net
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getName] ni $names} { error "route trunk: [$net getName] was routed too" }
  incr routed
}
if {$routed != [llength $names]} { error "route trunk: $routed of [llength $names] trunk nets routed" }

# Patches of the drawn width over the wide segments, for the later routes (trunk_patches.tcl)
set patched [patch_trunk_widths]
set unpatched [unpatched_trunk_segments]
puts "route trunk: $patched width patches, $unpatched wide segments without one"
if {$patched == 0 || $unpatched > 0} { error "route trunk: $patched width patches added, $unpatched wide segments without one" }

# No merged trunk shape beyond sign-off's widest M6 or M7 (trunk_width_check.tcl)
set over [trunk_width_violations]
puts "route trunk: [llength $over] trunk shapes over [set trunk_max_cross_extent_nm] nm across their layer"
if {[llength $over]} { error "route trunk: trunk shapes over $trunk_max_cross_extent_nm nm: $over" }

write_db $out_dir/cgra_cluster_trunk.odb
