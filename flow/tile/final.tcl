# cgra_tile final database, DEF, netlist, parasitics and reports

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/parasitics.tcl
set build $::env(TILE_BUILD)
read_platform $build
set_thread_count $::env(THREADS)

# The platform's extraction rules, which sign-off uses for ASAP7 too
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

read_db $build/5_eco.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_sdc constraints/cgra_tile.func.sdc
free_test_pins
source $platform(SET_RC_TCL)
set_propagated_clock [all_clocks]

# Every supply pin on its net, then the final files; the database and DEF before
# extraction, which drops the router's patches
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build/6_final.v

# Extracted parasitics for the reports and the views, read into each corner
set corners {slow fast}
extract_routed_parasitics $extraction_rules $build/6_final.spef $corners
# The reference register of the port budgets from the extracted tree, then the loads again
read_sdc constraints/cgra_tile.func.sdc
free_test_pins
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# Reports
write_stage_reports $build 6_final
set supply_volts 0.63
write_ir_report $build 6_final $supply_volts
write_layout_image $build/reports/6_final.png
