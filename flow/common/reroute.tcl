# Detailed routing of a routed block after a repair, past the router's lost pin access
#
# An incremental detailed route on a routed block can stop with DRT-1231 (a pin without an
# access point) on a net that the repair did not touch: run tile-017's hold repair stopped so
# twice, in the third iteration, at the same scan pin, with 14 and with 196 buffers. The nets
# of that pin's cell then lose their wires, so that the router routes them from their guides,
# and the router runs again, a bounded number of times.

# Take every net's non-default rule off, keeping its wires; returns how many nets had one.
# Read again in a new process, the router judges finished wires by the rules that steered them.
proc drop_nondefault_rules {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr count
        }
    }
    return $count
}

# Maximum number of router runs; each stop on DRT-1231 frees one more cell's nets
set ::reroute_attempts 6

# The cell named by the router's DRT-1231 message in a captured log, or "" if there is none
proc lost_access_instance {log} {
    if {![regexp {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log all pin]} {
        return ""
    }
    # The router names the pin as instance/terminal; the instance name may hold '/' of its own
    set separator [string last / $pin]
    if {$separator < 0} {
        error "reroute: cannot split the pin name $pin"
    }
    return [string range $pin 0 [expr {$separator - 1}]]
}

# Remove the wires of every signal net on the named cell; returns their names
proc destroy_instance_wires {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "reroute: the router named cell $name, which the block does not hold"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend nets [$net getName]
    }
    return $nets
}

# detailed_route with the given options; on DRT-1231 the named cell's nets are routed again
# from their guides. Any other error, or DRT-1231 once the attempts are spent, stops the stage.
proc detailed_route_past_lost_access {options} {
    for {set attempt 1} {$attempt <= $::reroute_attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$options} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return $attempt
        }
        set name [lost_access_instance $log]
        if {$name eq ""} {
            error "reroute: detailed_route stopped: $message"
        }
        set nets [destroy_instance_wires $name]
        puts "reroute: attempt $attempt stopped on DRT-1231 at $name; [llength $nets] nets of it routed again: $nets"
    }
    error "reroute: detailed_route still stopped on DRT-1231 after $::reroute_attempts attempts"
}

# Signal nets named by the markers of a detailed-routing report. Supply nets and instance
# shapes cannot be ripped up; a marker that names neither a signal net is counted apart.
proc marked_nets {report} {
    set block [ord::get_db_block]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets [dict create]
    set markers 0
    set unnamed 0
    foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        incr markers
        set found 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source 4 end]
            # The report may give a name with its brackets escaped or not
            set net "NULL"
            foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} {
                    break
                }
            }
            if {$net eq "NULL"} {
                error "reroute: marker names net $name, which the block does not hold"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [$net getName] $net
            set found 1
        }
        if {!$found} {
            incr unnamed
        }
    }
    set listed [regexp -all -line {^\s*violation type} $text]
    if {$listed != $markers} {
        error "reroute: $report lists $listed markers but $markers source lines"
    }
    return [list $markers $unnamed [dict values $nets]]
}

# Rip-up and reroute: the wires of every signal net that a marker of the report names are
# removed and routed again within a capped run of the router, up to the given number of rounds,
# while the nets around them keep their wires. Returns the markers left and the last report.
proc reroute_marked_nets {report rounds iterations} {
    set markers [count_drc_markers $report]
    set report_base [file rootname $report]
    for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
        lassign [marked_nets $report] listed unnamed nets
        if {[llength $nets] == 0} {
            puts "reroute: round $round, $markers markers name no signal net"
            break
        }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set report ${report_base}_reroute_$round.rpt
        file delete $report
        detailed_route_past_lost_access [list -output_drc $report -verbose 1 \
            -droute_end_iter [expr {$iterations - 1}]]
        set markers [count_drc_markers $report]
        puts "reroute: round $round, [llength $nets] nets ripped up and routed again, $markers markers"
    }
    return [list $markers $report]
}
