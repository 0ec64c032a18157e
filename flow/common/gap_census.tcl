# Probe: gaps between neighbouring cells in the rows, in sites, for cells whose name starts
# with GAPS_PREFIX (both cells of a pair), on GAPS_DB. Taps, fillers and decaps are left out.
# The cluster's setup is read when CLUSTER_BUILD is set, else the tile's platform (TILE_BUILD).
# Run from the project folder, e.g.
#   CLUSTER_BUILD=build/cgra_cluster CLUSTER_SDC=constraints/cgra_cluster.func.sdc OMP_NUM_THREADS=1 \
#     GAPS_DB=build/cgra_cluster/cts/cgra_cluster.odb GAPS_PREFIX=u_seq \
#     openroad -no_init -no_splash -exit flow/common/gap_census.tcl

if {[info exists ::env(CLUSTER_BUILD)]} {
    source flow/cluster/setup.tcl
} else {
    source flow/common/load.tcl
    read_platform $::env(TILE_BUILD)
}
read_db $::env(GAPS_DB)
set block [ord::get_db_block]
set prefix $::env(GAPS_PREFIX)
# Gaps of this many sites and more are counted together
set wide_gap 5

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] [string match "$prefix*" [$inst getName]]]
}
set census [dict create]
set pairs 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_match
        lassign [lindex $cells $i] right_x0 right_x1 right_match
        if {!$left_match || !$right_match} {
            continue
        }
        set gap [expr {min(($right_x0 - $left_x1) / $site_width, $wide_gap)}]
        dict incr census $gap
        incr pairs
    }
}
if {$pairs == 0} {
    error "gaps: no neighbouring pair of cells named $prefix*"
}
puts "gaps ($prefix*): $pairs neighbouring pairs"
foreach gap [lsort -integer [dict keys $census]] {
    set label [expr {$gap == $wide_gap ? "$gap or more" : $gap}]
    puts [format "  gap %s sites: %.1f %%" $label [expr {100.0 * [dict get $census $gap] / $pairs}]]
}
