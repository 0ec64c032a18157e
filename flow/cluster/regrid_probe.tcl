# Probe: a routed cluster database with its power grid built again from a grid script, for
# sign-off's IR check on a grid change without the whole flow:
#   PROBE_ODB   the database (such as a run's final/cgra_cluster.odb)
#   PROBE_PDN   the grid script (such as a changed copy of flow/cluster/pdn.tcl)
#   PROBE_OUT   a build folder: writes final/cgra_cluster.odb and feed_points.toml there
# then: signoff run signoff/cgra_cluster.toml --only ir -D cluster_build=PROBE_OUT --out FOLDER
# (with PROBE_OUT/synth/cgra_cluster.v and final/cgra_cluster.gds linked from the run, and the
# feed points equal to flow/cluster/feed_points.toml). The supply nets' M9 pins go too: pdngen
# left 7 to 10 of a rail's 40 M9 straps beside the old pins, which sign-off's IR check took for
# straps.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/geometry.tcl
source $flow_dir/keepout.tcl
source $flow_dir/feed_points.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
}
source $::env(PROBE_PDN)
file mkdir $::env(PROBE_OUT)/final
write_db $::env(PROBE_OUT)/final/cgra_cluster.odb
write_feed_points $::env(PROBE_OUT)/feed_points.toml
