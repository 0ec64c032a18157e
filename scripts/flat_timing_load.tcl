# Flat timing design loading

namespace eval ::flat {
    variable tiles {}
}

# Stop the session with a message that the wrapper reads
proc ::flat::fail {message} {
    puts "Error: flat_timing: $message"
    exit 1
}

proc ::flat::note {message} {
    puts "flat_timing: $message"
}

proc ::flat::need_file {path} {
    if {![file readable $path]} {
        ::flat::fail "missing file $path"
    }
}

# Output of a command as a string
proc ::flat::capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$status} {
        ::flat::fail "$script: $result"
    }
    return $text
}

# Liberty of the corner; the kit's Liberty has timing groups on output pins, which OpenSTA skips.
proc ::flat::read_libraries {} {
    global flat
    suppress_msg 1212
    foreach library $flat(libraries) {
        ::flat::need_file $library
        read_liberty $library
    }
}

# Netlists and link; an instance of an unknown cell fails the link
proc ::flat::read_netlists {} {
    global flat
    switch $flat(view) {
        flat {
            set netlists [list $flat(tile_netlist) $flat(top_netlist)]
            set top $flat(top_cell)
        }
        tile {
            set netlists [list $flat(tile_netlist)]
            set top $flat(tile_cell)
        }
        top {
            set netlists [list $flat(top_netlist)]
            set top $flat(top_cell)
        }
        default {
            ::flat::fail "unknown view $flat(view)"
        }
    }
    foreach netlist $netlists {
        ::flat::need_file $netlist
        read_verilog $netlist
    }
    link_design -no_black_boxes $top
    if {![sta::network_is_linked]} {
        ::flat::fail "$top did not link: an instance names a cell that no Liberty or netlist defines"
    }
    ::flat::find_tiles
}

# The hardened block's copies at the top: hierarchical in the flat view, Liberty cells in the top view
proc ::flat::find_tiles {} {
    global flat
    variable tiles
    set tiles {}
    if {$flat(view) eq "tile"} {
        return
    }
    foreach instance [get_cells *] {
        if {[get_property $instance ref_name] eq $flat(tile_cell)} {
            lappend tiles [get_full_name $instance]
        }
    }
    set tiles [lsort $tiles]
    if {[llength $tiles] != $flat(tile_count)} {
        ::flat::fail "found [llength $tiles] instances of $flat(tile_cell), expected $flat(tile_count)"
    }
    # In the flat view each copy must hold the tile's netlist, not a Liberty cell
    foreach tile $tiles {
        set hierarchical [get_property [get_cells $tile] is_hierarchical]
        if {($flat(view) eq "flat") != $hierarchical} {
            ::flat::fail "$tile is [expr {$hierarchical ? {} : {not }}]hierarchical in the $flat(view) view"
        }
    }
    ::flat::note "[llength $tiles] copies of $flat(tile_cell): [lindex $tiles 0] to [lindex $tiles end]"
}

# One SPEF, read with STA's own divider. Sign-off's SPEF declares *DIVIDER | while its names keep
# the flat netlist's escaped '/' names; read with '|' as the divider, 37,050 of the top's drivers found
# no parasitics in run cluster-017's sign-off SPEF (run flat-003 stopped on 41,626 so on run
# cluster-015's), and with '/' all but the 338 drivers without loads did, as with the flow's SPEF.
proc ::flat::read_one_spef {spef {path ""}} {
    ::flat::need_file $spef
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Parasitics of the view; the tile's SPEF goes into each copy
proc ::flat::read_parasitics {} {
    global flat
    variable tiles
    switch $flat(view) {
        flat {
            ::flat::read_one_spef $flat(top_spef)
            foreach tile $tiles {
                ::flat::read_one_spef $flat(tile_spef) $tile
            }
        }
        tile {
            ::flat::read_one_spef $flat(tile_spef)
        }
        top {
            ::flat::read_one_spef $flat(top_spef)
        }
    }
}

# Loads of the net that a driver (a pin or a top port) drives
proc ::flat::load_count {name} {
    set object [get_pins -quiet $name]
    if {[llength $object]} {
        set nets [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]]} {
        # A port's net bears the port's name
        set nets [get_nets -quiet $name]
    } else {
        ::flat::fail "report_parasitic_annotation names $name, which this script can't find"
    }
    set count 0
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                incr count
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr count
            }
        }
    }
    return $count
}

# Drivers without parasitics, from report_parasitic_annotation. A driver whose net has no load
# needs none; above the limit, loaded drivers without parasitics fail the session.
proc ::flat::check_annotation {} {
    global flat
    set text [::flat::capture {report_parasitic_annotation -report_unannotated}]
    set file [open $flat(out)/annotation.rpt w]
    puts $file $text
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        ::flat::fail "report_parasitic_annotation gave no counts that this script can read"
    }
    # Driver lines are indented by one space, their unannotated loads by two
    set section ""
    set drivers {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
            set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
            lappend drivers $name
        }
    }
    if {[llength $drivers] != $unannotated} {
        ::flat::fail "report_parasitic_annotation counts $unannotated unannotated drivers and lists [llength $drivers]"
    }
    set dangling 0
    foreach name $drivers {
        if {[::flat::load_count $name] == 0} {
            incr dangling
        }
    }
    set missing [expr {$unannotated - $dangling + $partial}]
    ::flat::note "parasitics: $unannotated unannotated drivers ($dangling with no load), $partial partially unannotated; $missing count against the limit of $flat(unannotated_limit)"
    set ::flat::figures(unannotated_drivers) $unannotated
    set ::flat::figures(unannotated_drivers_without_load) $dangling
    set ::flat::figures(partially_unannotated_drivers) $partial
    if {$missing > $flat(unannotated_limit)} {
        ::flat::fail "$missing loaded drivers lack parasitics (limit $flat(unannotated_limit)); see $flat(out)/annotation.rpt"
    }
}

# Register clock pins under the tiles; the top's port budgets count from its own registers only
proc ::flat::outside_tiles {pins} {
    variable tiles
    set kept {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set inside 0
        foreach tile $tiles {
            if {[string first "$tile/" $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $pin
        }
    }
    return $kept
}

# Constraints of the view's level and mode. In the flat view the top's SDC governs; its port
# budgets count from the mean clock arrival at the top's registers (Cluster implementation,
# Cluster constraints), so the tiles' registers are kept out of that mean while the SDC is read.
proc ::flat::read_constraints {} {
    global flat
    set built [expr {$flat(view) eq "tile" ? $flat(tile_clock_built) : $flat(top_clock_built)}]
    if {$built} {
        set ::clock_tree_built 1
    }
    if {$flat(view) eq "flat" && $built} {
        # The original stays in namespace sta, where its body finds parse_key_args
        rename ::sta::all_registers ::sta::flat_all_registers
        proc ::sta::all_registers {args} {
            set found [::sta::flat_all_registers {*}$args]
            if {"-clock_pins" in $args} {
                set found [::flat::outside_tiles $found]
            }
            return $found
        }
    }
    foreach sdc $flat(sdc) {
        ::flat::need_file $sdc
        set status [catch {read_sdc $sdc} message]
        if {$status} {
            ::flat::fail "reading $sdc: $message"
        }
    }
    if {[info commands ::sta::flat_all_registers] ne ""} {
        rename ::sta::all_registers {}
        rename ::sta::flat_all_registers ::sta::all_registers
    }
    ::flat::clock_propagation
}

# Clock propagation: a level with its tree is timed through it; a level without one has an
# ideal clock. In the flat view with the tiles built and the top not, the top's clock is ideal
# up to each tile's clock pin, where the tile's own tree takes over from an arrival of 0 and the
# slew that the tile's own constraints give its clock pin.
proc ::flat::clock_propagation {} {
    global flat
    variable tiles
    set ::flat::figures(top_latency_ps) 0
    set tile_built $flat(tile_clock_built)
    set top_built $flat(top_clock_built)
    switch $flat(view) {
        tile {
            if {$tile_built} {
                set_propagated_clock [all_clocks]
            }
        }
        top {
            if {$top_built} {
                set_propagated_clock [all_clocks]
            }
        }
        flat {
            if {$top_built && !$tile_built} {
                ::flat::fail "the top has a clock tree and the tile has none; there is no such build"
            }
            if {$top_built} {
                set_propagated_clock [all_clocks]
            } elseif {$tile_built} {
                ::flat::ideal_top_clock
            }
        }
    }
    set ::flat::figures(top_clock) [expr {$top_built ? "propagated" : "ideal"}]
    set ::flat::figures(tile_clock) [expr {$tile_built ? "propagated" : "ideal"}]
}

# The tile's clock root pins: the loads of each copy's clock net inside the copy; in the tile
# view, the loads of the clock port's net, under the name ""
proc ::flat::tile_clock_roots {} {
    global flat
    variable tiles
    set roots {}
    set owners [expr {$flat(view) eq "tile" ? [list ""] : $tiles}]
    foreach tile $owners {
        set found {}
        # A port's net bears the port's name
        set net [get_nets [expr {$tile eq "" ? $flat(clock_port) : "$tile/$flat(clock_port)"}]]
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port] || [get_property $pin is_hierarchical]} {
                continue
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {$tile ne "" && [string first "$tile/" [get_full_name $pin]] != 0} {
                continue
            }
            lappend found $pin
        }
        if {![llength $found]} {
            ::flat::fail "$tile: its clock net has no load inside the copy"
        }
        dict set roots $tile $found
    }
    return $roots
}

# Worst slew at the tile's clock root in the tile view, in ps
proc ::flat::clock_root_slew {} {
    set slew 0.0
    foreach pin [dict get [::flat::tile_clock_roots] ""] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

proc ::flat::ideal_top_clock {} {
    global flat
    set slew $flat(tile_clock_pin_slew)
    set driver [get_ports $flat(clock_port)]
    set count 0
    dict for {tile pins} [::flat::tile_clock_roots] {
        foreach pin $pins {
            set_assigned_delay -net -from $driver -to $pin 0.0
            set_assigned_transition $slew $pin
            incr count
        }
        set_propagated_clock $pins
    }
    ::flat::note "top clock ideal; tiles' trees propagated from $count root pins at 0 ps and $slew ps"

    # The plan balances the top's registers to the tiles' internal insertion delay
    if {$flat(top_latency) != 0} {
        set_clock_latency $flat(top_latency) [get_clocks $flat(clock_port)]
        ::flat::note "top registers at an ideal latency of $flat(top_latency) ps"
    }
    set ::flat::figures(top_latency_ps) $flat(top_latency)
}

# Mean register arrival and clock root arrival of the tile view, in ps
proc ::flat::tile_insertion {} {
    global flat
    set root 0.0
    set pins [dict get [::flat::tile_clock_roots] ""]
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $flat(clock_port)]} {
            ::flat::fail "[get_full_name $pin]: no clock arrival at the tile's clock root"
        }
        set root [expr {$root + [sta::time_sta_ui [lindex [dict get $times $flat(clock_port)] 1]]}]
    }
    return [list [mean_clock_arrival $flat(clock_port)] [expr {$root / [llength $pins]}]]
}

# The whole load in order, with the session's figures kept for its report. The settings file
# fills flat():
#   view             flat (tile netlist in every copy), tile (the tile alone), top (tiles by Liberty)
#   mode, corner     names for the reports
#   libraries        Liberty files of the corner (kit, SRAM; the tile's view for the top view)
#   sdc              the constraint files of the level and mode
#   tile_netlist, top_netlist, tile_spef, top_spef, tile_cell, top_cell
#   tile_count       copies that the top must hold
#   tile_clock_built, top_clock_built   1 once that level has its clock tree
#   clock_port       the clock's port at both levels
#   unannotated_limit, unconstrained_limit   loaded drivers without parasitics and
#                    unconstrained endpoints that may remain
#   tile_clock_pin_slew  slew at the tiles' clock roots while the top's clock is ideal (ps)
#   top_latency      ideal latency of the top's registers while the top has no clock tree (ps)
#   loop_from_regexp, loop_to_regexp   registers of the accumulate loop
#   link_register_regexp  the link output registers (clock report)
#   threads, out     OpenSTA threads, folder of the session's reports
proc ::flat::load {} {
    global flat
    array unset ::flat::figures
    file mkdir $flat(out)
    set start [clock seconds]
    ::flat::read_libraries
    ::flat::read_netlists
    ::flat::read_parasitics
    ::flat::read_constraints
    ::flat::check_annotation
    ::flat::note "loaded $flat(view) view, mode $flat(mode), corner $flat(corner) in [expr {[clock seconds] - $start}] s"
}
