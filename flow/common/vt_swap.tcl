# Hold repair on a routed block without new cells: slower launch registers
#
# A register of one threshold flavour and its twin of another share one layout (the kit's LVT,
# RVT and SLVT libraries differ only in implant), so a swap needs no placement and no routing.
# Each endpoint whose hold slack at the fast corner lies below the margin gets its launching
# register swapped from LVT to RVT; a swap that takes the worst setup slack at the slow corner
# below zero (or below its value before, if that was already negative) is taken back.
# Incremental detailed routing after buffer insertion could not be made clean here (run tile-018:
# 196 hold buffers, 23 shorts beside the buffers' pins that rip-up and reroute reproduced exactly).

# Suffixes of the kit's flavours: the swap goes from the first to the second
set ::vt_swap_from _L
set ::vt_swap_to _R
# Endpoints read per pass, at most
set ::vt_swap_endpoints 5000
# Corners whose hold endpoints (swap_hold_launches) and setup paths (swap_setup_paths) are read; a
# flow that loads more corners than the fast and the slow one sets these before sourcing this file
if {![info exists ::vt_hold_corners]} { set ::vt_hold_corners {fast} }
if {![info exists ::vt_setup_corners]} { set ::vt_setup_corners {slow} }

# The database instance that launches a timing path, or "" for a port
proc launch_instance {path_end} {
    set pin [get_property $path_end startpoint]
    if {[catch {set inst [$pin instance]}] || $inst eq "NULL"} {
        return ""
    }
    # A port's pin belongs to the top instance, which has no database instance
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
        return ""
    }
    return $db_inst
}

# Swap launch registers of hold endpoints below margin_ps at the hold corners; returns the
# number of swaps kept and the number taken back
proc swap_hold_launches {margin_ps} {
    set db [ord::get_db]
    set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    set candidates [dict create]
    foreach corner $::vt_hold_corners {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $::vt_swap_endpoints \
                              -endpoint_path_count 1 -slack_max $margin_ps] {
            set inst [launch_instance $path_end]
            if {$inst ne ""} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    set kept 0
    set taken_back 0
    dict for {name inst} $candidates {
        set master [$inst getMaster]
        set from [$master getName]
        if {![string match "*$::vt_swap_from" $from]} {
            continue
        }
        set twin [$db findMaster [string range $from 0 end-[string length $::vt_swap_from]]$::vt_swap_to]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
            $inst swapMaster $master
            incr taken_back
        } else {
            incr kept
        }
    }
    return [list $kept $taken_back]
}

# Setup repair without new cells: the combinational cells of each path below margin_ps at the slow
# corner go from RVT to LVT (registers keep their flavour, which the hold swaps above set). A
# path's swaps that take the worst hold slack below zero (or below its value before, if that was
# already negative) are taken back. OpenROAD's own threshold move (repair_timing -sequence vt_swap)
# crashed in the global router's callback on the cluster's routed database (run cluster-018).
set ::vt_setup_from _R
set ::vt_setup_to _L

# Swaps cells on setup paths; returns the number of swaps kept and the number taken back
proc swap_setup_paths {margin_ps} {
    set db [ord::get_db]
    set hold_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    set seen [dict create]
    set kept 0
    set taken_back 0
    # The paths' cells are collected before any swap: a swap updates the timing graph, and a path
    # found before it can no longer be expanded (an assertion in sta::Path::prevArc, run cluster-018)
    set path_cells {}
    foreach corner $::vt_setup_corners {
        foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $::vt_swap_endpoints \
                              -endpoint_path_count 1 -slack_max $margin_ps] {
            set cells {}
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[catch {set inst [$pin instance]}] || $inst eq "NULL"} {
                    continue
                }
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst ne "NULL"} {
                    lappend cells $db_inst
                }
            }
            lappend path_cells $cells
        }
    }
    foreach cells $path_cells {
        set swapped {}
        foreach db_inst $cells {
            if {[dict exists $seen [$db_inst getName]] || [$db_inst isDoNotTouch]} {
                continue
            }
            dict set seen [$db_inst getName] 1
            set master [$db_inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            set from [$master getName]
            if {![string match "*$::vt_setup_from" $from]} {
                continue
            }
            set twin [$db findMaster [string range $from 0 end-[string length $::vt_setup_from]]$::vt_setup_to]
            if {$twin eq "NULL"} {
                continue
            }
            $db_inst swapMaster $twin
            lappend swapped [list $db_inst $master]
        }
        if {![llength $swapped]} {
            continue
        }
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
            foreach entry $swapped {
                lassign $entry db_inst master
                $db_inst swapMaster $master
            }
            incr taken_back [llength $swapped]
        } else {
            incr kept [llength $swapped]
        }
    }
    return [list $kept $taken_back]
}
