# Extracted parasitics of a routed block, without losing its router patches

# extract_parasitics drops the detailed router's patches from the block it runs on. Extracted in
# the ECO stage's own process, the routed tile lost them: its incremental route then counted
# 349,728 markers and the sign-off read 7,946 M2 minimum-area violations (run tile-017). Here a
# child process extracts from a copy of the block (flow/common/extract.tcl), and this one reads
# the SPEF into each corner. Sourced after flow/common/eco.tcl, this replaces its procedure of
# the same name, which the routing stage's script still sources.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_routed_parasitics {rules spef corners} {
    set copy [file rootname $spef]_extract.odb
    write_db $copy
    set threads 1
    if {[info exists ::env(THREADS)]} {
        set threads $::env(THREADS)
    }
    file delete $spef
    exec env EXTRACT_DB=$copy EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
        openroad -no_init -threads $threads -exit $::extract_script >@ stdout 2>@ stderr
    file delete $copy
    if {![file exists $spef]} {
        error "extract: the extraction wrote no $spef"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
