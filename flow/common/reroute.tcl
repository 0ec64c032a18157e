# Detailed routing of a routed block after a repair, past the router's lost pin access
#
# An incremental detailed route on a routed block can stop with DRT-1231 (a pin without an
# access point) on a net that the repair did not touch: run tile-017's hold repair stopped so
# twice, in the third iteration, at the same scan pin, with 14 and with 196 buffers. The nets
# of that pin's cell then lose their wires, so that the router routes them from their guides,
# and the router runs again, a bounded number of times.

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
