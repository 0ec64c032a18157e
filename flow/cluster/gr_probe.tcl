# Global-route probe: the routing stage's global route on any stage's database, congestion kept
#
# Reads PROBE_DB, routes with the routing stage's layers and held-back resources, and writes
# PROBE_OUT/congestion.rpt after PROBE_ITERATIONS congestion iterations (overflow allowed), so
# that a placement can be judged before the clock stage. Run from the project folder:
#   env CLUSTER_BUILD=build/cgra_cluster CLUSTER_SDC=constraints/cgra_cluster.func.sdc \
#     CLUSTER_TIMING_VIEWS=<tile views> OMP_NUM_THREADS=4 PROBE_DB=<odb> PROBE_OUT=<dir> \
#     PROBE_ITERATIONS=5 openroad -no_init -no_splash -threads 4 -exit flow/cluster/gr_probe.tcl
# Then scripts/congestion_regions.py PROBE_OUT/congestion.rpt sums the overflow by region.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/route_resources.tcl
source [file dirname [file dirname $flow_dir]]/flow/common/load.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
# PROBE_CLOCK_LAYERS tries other clock layers than the stage's
set clock_layers M2-M7
if {[info exists ::env(PROBE_CLOCK_LAYERS)]} { set clock_layers $::env(PROBE_CLOCK_LAYERS) }
set_routing_layers -signal M2-M7 -clock $clock_layers
# As in the routing stage: only the trunk keeps a non-default rule
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} { $net setNonDefaultRule NULL }
}
# PROBE_ADJUSTMENTS (layer figure pairs) tries other held-back resources than the stage's
if {[info exists ::env(PROBE_ADJUSTMENTS)]} { set cluster_routing_adjustments $::env(PROBE_ADJUSTMENTS) }
puts "probe: held back $cluster_routing_adjustments"
hold_back_routing $cluster_routing_adjustments
file mkdir $::env(PROBE_OUT)
global_route -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -verbose -allow_congestion \
  -congestion_iterations $::env(PROBE_ITERATIONS)

# PROBE_TIMING=1: slack on the global route's parasitics, as the routing stage reads it
if {[info exists ::env(PROBE_TIMING)] && $::env(PROBE_TIMING) eq "1"} {
  set ::clock_tree_built 1
  read_sdc $::env(CLUSTER_SDC)
  free_test_pins
  source $platform(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts "probe: clocks on $clock_layers"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -format full_clock_expanded
}
