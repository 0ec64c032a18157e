# Timing repair on a routed block

# Each signal net's pins and their cells' masters and places, to find what a repair changed
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Each instance's master, to find what a repair added or resized
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalise only what a repair added or resized: every other placed cell is locked meanwhile,
# so that its wires stay valid
proc legalise_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

# Remove the wires of every net whose pins changed or moved since the signatures were taken,
# so that the detailed router routes them again; returns how many
proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# Markers that the last detailed route left; its own count, held to its report
proc count_drc_markers {report} {
    set markers [drt::detailed_route_num_drvs]
    if {![string is integer -strict $markers]} {
        error "drc: the router gave no marker count"
    }
    set listed 0
    if {[file exists $report]} {
        set handle [open $report]
        set listed [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    if {$listed != $markers} {
        error "drc: the router counts $markers markers and its report $report lists $listed"
    }
    return $markers
}

# Extracted parasitics of the routed block, read into each corner. The kit has one set of
# extraction rules, so one process corner serves both timing corners.
proc extract_routed_parasitics {rules spef corners} {
    if {![info exists ::extraction_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner_defined 1
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Fill every free site of every row, and prove that none is left
proc fill_rows {fill_cells} {
    set block [ord::get_db_block]
    set_placement_padding -global -left 0 -right 0
    filler_placement $fill_cells
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    # Macros (the cluster's tiles and SRAMs) stand outside the rows, so they do not count
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set free [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
    if {abs($free) > 1e-6} {
        error [format "fill: %.4f um2 of the rows left free" $free]
    }
    puts "fill: every site of the rows is taken"
}
