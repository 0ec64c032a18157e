# cgra_tile clock entry: one load on the clk port
#
# The tree builder hangs two buffers on the clk port: the root of the gated tree and the head of
# the delay chain that balances the ungated registers. In the cluster the port's net is one net
# with the trunk's spine, so the last pin common to a launch and a capture clock is the spine
# driver's output: its wire up to each tile is outside the reconvergence credit and takes the
# derates twice. Flat timing of run flat-005 read hold at FF 3.4, 7.4 and 9.1 ps below zero inside
# the tiles of rows 1, 2 and 3, in step with that wire, against +1.3 ps for the tile alone. With a
# single load on the port, the first pin past the wire is common to every register of the tile.
#
# Each other load on the port is a buffer of the root's master; it is removed and its loads move
# to the root's output, so that the root's delay stands in for the removed buffer's and the
# ungated registers keep their place in the tree. Only the changed nets are routed again.

source flow/common/load.tcl
source flow/common/eco.tcl
source flow/common/reroute.tcl
set build $::env(TILE_BUILD)
read_platform $build
set_thread_count $::env(THREADS)
read_db $build/5_route.odb

# The routing stage's layers: signals and clocks on M2 to M5, nothing above M5
set bottom_layer $platform(MIN_ROUTING_LAYER)
set top_layer M5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
# The changed nets' detailed route, capped as the routing stage's; rip-up rounds for what it leaves
set route_iterations 10
set reroute_rounds 4
set reroute_iterations 6
set clock_port clk

# Read again in a new process, the router judges finished clock wires by the non-default
# rules that steered them (587 markers on an unchanged route, run tile-017): the wires stay,
# the rules go, as in the ECO stage
puts "clock_entry: non-default rules taken off [drop_nondefault_rules] clock nets"

set block [ord::get_db_block]
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL"} { error "clock_entry: no port $clock_port" }
set port_net [$bterm getNet]

# The port's loads, each a buffer, and the fanout of each one's output
set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} { error "clock_entry: [$iterm getInst] drives the port net" }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "clock_entry: [$inst getName] on the port net is not a buffer with a driven output"
    }
    lappend loads [list $inst [llength [[$output getNet] getITerms]]]
}
if {[llength $loads] < 1} { error "clock_entry: the port net has no load" }
if {[llength $loads] == 1} {
    puts "clock_entry: the port net has one load already, [[lindex $loads 0 0] getName]"
} else {
    # The root is the load with the widest output net
    set loads [lsort -integer -decreasing -index 1 $loads]
    set root [lindex $loads 0 0]
    set root_net [[$root findITerm Y] getNet]
    set root_master [[$root getMaster] getName]
    global_route -start_incremental
    set nets_before [net_signatures]
    foreach load [lrange $loads 1 end] {
        set inst [lindex $load 0]
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $root_master} {
            error "clock_entry: $name is a [[$inst getMaster] getName], the root [$root getName] a $root_master"
        }
        set removed_net [[$inst findITerm Y] getNet]
        set moved {}
        foreach iterm [$removed_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $root_net
            lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $removed_net
        puts "clock_entry: removed $name; its loads $moved now on [$root_net getName]"
    }
    set changed [destroy_changed_wires $nets_before]
    puts "clock_entry: $changed nets to route again"
    global_route -end_incremental
    set drc_report $build/reports/5_entry_drc.rpt
    file delete $drc_report
    set attempts [detailed_route_past_lost_access [list -output_drc $drc_report -verbose 1 \
        -droute_end_iter [expr {$route_iterations - 1}]]]
    set markers [count_drc_markers $drc_report]
    puts "clock_entry: $markers DRC markers after the detailed route ($attempts runs)"
    lassign [reroute_marked_nets $drc_report $reroute_rounds $reroute_iterations] markers drc_report
    if {$markers > 0} {
        write_db $build/5_entry_failed.odb
        error "clock_entry: $markers DRC markers remain, see $drc_report"
    }
}

# The port must now drive exactly one cell
set count [llength [[$bterm getNet] getITerms]]
if {$count != 1} { error "clock_entry: the port net has $count loads after the change" }
puts "clock_entry: $clock_port drives [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName] alone"
write_db $build/5_entry.odb
