# The clock trunk read two ways, for the stages that time the routed cluster
#
# The kit's extraction rules hold one width per metal, so they extract the trunk's 0.544 um wires on
# M6 and M7 at the resistance of a 0.032 um wire, about 17 times too high; sign-off's extraction
# reads the trunk so (pending row cluster_clock_trunk). The wire that will be built is the drawn
# one. The two readings put the tiles' clock pins up to about 80 ps apart (run cluster-026: 94.0 ps
# of skew across the tiles' clock pins at SS in the kit's extraction, 13.5 ps at the drawn width),
# so a layout closed on one reading alone can miss on the other: run cluster-027's final database
# met setup at SS in the kit's extraction and read -2.3 ps with the trunk at its drawn width
# (make cluster-trunk-check). The stages that time the routed cluster therefore load four corners:
# slow and fast on the kit's extraction, as sign-off reads it, and slow_drawn and fast_drawn with the
# trunk nets' parasitics taken from an extraction whose M6 and M7 resistance is scaled to the
# trunk's width (the rest of the design as the kit's extraction gives it). They judge setup at both
# slow corners and hold at all four (hold_corners.tcl).
#
# Sourced before corners.tcl, which loads the corners that cluster_corners names. Needs trunk.tcl
# (trunk_nets), eco.tcl (the extraction script), scripts/scale_rules.py and scripts/splice_spef.py.

set cluster_corners {slow fast slow_drawn fast_drawn}
# The threshold swaps (flow/common/vt_swap.tcl) read setup paths at both slow corners and hold
# endpoints at both fast ones
set ::vt_setup_corners {slow slow_drawn}
set ::vt_hold_corners {fast fast_drawn}

# Minimum width of M6 and M7 in the kit's rules, and the trunk's drawn width on both (um); the same
# figures as the project's own trunk check (trunk_wide_check.sh)
set ::trunk_minimum_width_um 0.032
set ::trunk_drawn_width_um 0.544
set ::trunk_metals {6 7}

set ::trunk_readings_project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $::trunk_readings_project flow cluster trunk.tcl]

# The corner whose libraries and delays a corner takes: slow_drawn is slow, fast_drawn is fast
proc corner_base {corner} {
  return [regsub {_drawn$} $corner {}]
}

# The kit's rules with M6 and M7 resistance scaled to the trunk's drawn width, written beside the SPEF
proc drawn_rules {rules folder} {
  set out [file join $folder trunk_drawn.rules]
  set factor [expr {$::trunk_minimum_width_um / $::trunk_drawn_width_um}]
  exec python3 [file join $::trunk_readings_project scripts scale_rules.py] $rules $out \
    --metals {*}$::trunk_metals --factor $factor >@ stdout 2>@ stderr
  return $out
}

# Names of the trunk's nets in the loaded block; at least the seven of the root, the H-tree and the spines
proc drawn_trunk_net_names {} {
  set names [lmap net [trunk_nets] { $net getName }]
  if {[llength $names] < 7} { error "trunk readings: found [llength $names] trunk nets, expected at least 7" }
  return $names
}

# Writes drawn_spef: the kit's SPEF with the trunk nets' sections taken from the drawn-width SPEF
proc splice_drawn_trunk {kit_spef drawn_all_spef drawn_spef} {
  exec python3 [file join $::trunk_readings_project scripts splice_spef.py] $kit_spef $drawn_all_spef $drawn_spef \
    --nets {*}[drawn_trunk_net_names] >@ stdout 2>@ stderr
  if {![file exists $drawn_spef]} { error "trunk readings: the splice wrote no $drawn_spef" }
}

# The SPEF that a corner reads: the kit's extraction, or for a *_drawn corner its copy with the trunk
# at its drawn width
proc corner_spef {spef corner} {
  if {[string match *_drawn $corner]} { return [file rootname $spef]_drawn.spef }
  return $spef
}

proc read_corner_spefs {spef corners} {
  foreach corner $corners { read_spef -corner $corner [corner_spef $spef $corner] }
}

# The SPEF files of an extraction, deleted once read
proc delete_corner_spefs {spef} {
  file delete $spef [corner_spef $spef slow_drawn]
}

# Extraction for the corners of both readings (eco.tcl: extract_into_corners). A child process
# extracts a copy of the block with the kit's rules, as for the plain corners, and a second one
# extracts the same copy at the same time with the trunk metals' resistance scaled; the trunk nets'
# sections of the second SPEF replace those of the first in corner_spef's drawn file.
proc extract_with_drawn_trunk {rules spef corners} {
  set copy [file rootname $spef]_extract.odb
  write_db $copy
  delete_corner_spefs $spef
  set drawn_all [file rootname $spef]_drawn_all.spef
  set drawn_log [file rootname $spef]_drawn_extract.log
  # The drawn extraction's log goes to a file of its own; each child's exit status is checked
  exec sh -c {
    env EXTRACT_DB="$1" EXTRACT_RULES="$2" EXTRACT_SPEF="$3" openroad -no_init -threads "$7" -exit "$6" > "$5" 2>&1 &
    drawn=$!
    env EXTRACT_DB="$1" EXTRACT_RULES="$8" EXTRACT_SPEF="$4" openroad -no_init -threads "$7" -exit "$6"
    kit=$?
    wait $drawn
    drawn_status=$?
    [ $kit -eq 0 ] && [ $drawn_status -eq 0 ]
  } sh $copy [drawn_rules $rules [file dirname $spef]] $drawn_all $spef $drawn_log $::cluster_extract_script \
    $::env(OMP_NUM_THREADS) $rules >@ stdout 2>@ stderr
  file delete $copy
  if {![file exists $spef]} { error "extract: the extraction wrote no $spef" }
  if {![file exists $drawn_all]} { error "extract: the drawn-width extraction wrote no $drawn_all (see $drawn_log)" }
  splice_drawn_trunk $spef $drawn_all [corner_spef $spef slow_drawn]
  file delete $drawn_all
  read_corner_spefs $spef $corners
}
