# Probe: the detailed router's view of a routed tile, read in a new process
#
# Runs one detailed-routing iteration on RECHECK_DB and writes its markers to RECHECK_REPORT. On a
# finished route the first iteration changes little and counts what the router, started afresh,
# holds against the wires. RECHECK_STRIP_NDR=1 first takes the clock nets' non-default rules off,
# as the ECO stage does. Run from the project folder, e.g.
#   TILE_BUILD=build/cgra_tile RECHECK_DB=build/cgra_tile/5_route.odb RECHECK_REPORT=/tmp/recheck.rpt \
#     openroad -no_init -threads 10 -exit flow/tile/route_recheck.tcl

source flow/common/load.tcl
source flow/common/reroute.tcl
read_platform $::env(TILE_BUILD)
read_db $::env(RECHECK_DB)
set_routing_layers -signal $platform(MIN_ROUTING_LAYER)-M5 -clock $platform(MIN_ROUTING_LAYER)-M5
if {[info exists ::env(RECHECK_STRIP_NDR)] && $::env(RECHECK_STRIP_NDR) eq "1"} {
    puts "recheck: non-default rules taken off [drop_nondefault_rules] nets"
}
file delete $::env(RECHECK_REPORT)
detailed_route -output_drc $::env(RECHECK_REPORT) -verbose 1 -droute_end_iter 0
puts "recheck: [drt::detailed_route_num_drvs] markers after one iteration"
