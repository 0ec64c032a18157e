# Probe: the detailed router's own check around a trunk stub, with or without the trunk's width
# patches (trunk_patches.tcl), on a routed cluster database.
#   PROBE_ODB    the database (such as a run's final/cgra_cluster.odb)
#   PROBE_BOX    the box in um, "xlo ylo xhi yhi"
#   PROBE_OUT    folder for the report
#   PROBE_PATCH  1 to add the patches first, 0 to check the wires as they are
# Prints "probe: N markers, P patches added". One check a process: a second check_drc in the same
# process judged the router's copy of the design from the first and missed the patches. The gcell
# grid follows sign-off's routing check, whose tile of 13.1 um it uses.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/trunk.tcl
source $flow_dir/trunk_patches.tcl
set gcell_tile_um 13.1

proc check_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap um $::env(PROBE_BOX) { expr {round($um * $dbu)} }]
  drt::check_drc -box $box -output_file $::env(PROBE_OUT)/$name.rpt -marker_name $name
  return [[$block findMarkerCategory $name] getMarkerCount]
}

file mkdir $::env(PROBE_OUT)
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] { foreach guide [$net getGuides] { odb::dbGuide_destroy $guide } }
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int($gcell_tile_um * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set added [expr {$::env(PROBE_PATCH) ? [patch_trunk_widths] : 0}]
set name [expr {$::env(PROBE_PATCH) ? "patched" : "unpatched"}]
puts "probe: [check_box $name] markers, $added patches added"
