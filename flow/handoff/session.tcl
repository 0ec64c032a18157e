# Hand-off sessions: one level's database at one corner, with its parasitics
#
# Environment: HANDOFF_LEVEL (tile or cluster), HANDOFF_DB (the level's database), HANDOFF_CORNER
# (slow or fast), HANDOFF_PARASITICS (the corner's SPEF, or "placement" for a database that has none:
# placement parasitics, an estimate, for a stand-in only). The tile reads TILE_BUILD's platform.tcl;
# the cluster reads CLUSTER_BUILD's with the tile's timing views from CLUSTER_TIMING_VIEWS
# (flow/cluster/corners.tcl). One corner a session: with several loaded, OpenSTA mixes the corners'
# clock-to-output into a timing model, and sign-off judges each corner in a session of its own.

set handoff_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $handoff_dir]]

proc handoff_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff: $name is not set" }
  return $::env($name)
}

set handoff_level [handoff_env HANDOFF_LEVEL]
set handoff_corner [handoff_env HANDOFF_CORNER]
set handoff_parasitics [handoff_env HANDOFF_PARASITICS]
if {$handoff_level ni {tile cluster}} { error "handoff: level $handoff_level is neither tile nor cluster" }
if {$handoff_corner ni {slow fast}} { error "handoff: corner $handoff_corner is neither slow nor fast" }
set handoff_cell [dict get {tile cgra_tile cluster cgra_cluster} $handoff_level]
set handoff_suffix [dict get {slow ss fast ff} $handoff_corner]

# The kit's clock gates (ICG cells) time CLK to GCLK only "when (ENA) + (!ENA * SE)". OpenSTA reads
# that condition as off where the test enable SE is held at 1 and ENA is free, so in the shift mode no
# clock passes a gate and the registers behind the gates have no arrival: the shift files' reference
# pin was then an ungated register 40.4 ps before sign-off's at FF (run cluster-024), and hold from
# the scan inputs read -35.7 ps where sign-off read +4.8 ps. Sign-off reads the kit's sequential
# Liberty with that condition dropped from the arc, as flat timing does (scripts/flat_timing_liberty.py).
# With HANDOFF_ICG_LIBERTY set (a folder), read_liberty takes that script's copy of each library that
# has such an arc; handoff_open_db fails if no library had one.
proc handoff_icg_liberty {folder} {
  file mkdir $folder
  set ::handoff_icg_copies 0
  rename ::read_liberty ::handoff_kit_read_liberty
  proc ::read_liberty {args} {
    set path [lindex $args end]
    set chosen [exec python3 $::project_dir/scripts/flat_timing_liberty.py $::env(HANDOFF_ICG_LIBERTY) $path 2>@ stdout]
    set chosen [lindex [split [string trim $chosen] "\n"] end]
    if {$chosen ne $path} {
      incr ::handoff_icg_copies
      puts "handoff: $path read as $chosen"
    }
    return [::handoff_kit_read_liberty {*}[lrange $args 0 end-1] $chosen]
  }
}

# Libraries of the corner and the database
proc handoff_open_db {} {
  global platform handoff_level handoff_corner project_dir
  if {[info exists ::env(HANDOFF_ICG_LIBERTY)] && $::env(HANDOFF_ICG_LIBERTY) ne ""} {
    handoff_icg_liberty $::env(HANDOFF_ICG_LIBERTY)
  }
  if {$handoff_level eq "cluster"} {
    set ::cluster_corners [list $handoff_corner]
    uplevel #0 [list source $project_dir/flow/cluster/corners.tcl]
  } else {
    uplevel #0 [list source $project_dir/flow/common/load.tcl]
    read_platform [handoff_env TILE_BUILD]
    read_corners [list $handoff_corner]
  }
  if {[info exists ::handoff_icg_copies] && $::handoff_icg_copies == 0} {
    error "handoff: no library had a clock-gate arc condition to drop (HANDOFF_ICG_LIBERTY)"
  }
  set db [handoff_env HANDOFF_DB]
  if {![file exists $db]} { error "handoff: no database $db" }
  read_db $db
  if {[[ord::get_db_block] getName] ne $::handoff_cell} {
    error "handoff: $db holds [[ord::get_db_block] getName], not $::handoff_cell"
  }
}

# The corner's parasitics; again after an SDC, so that a port load the SDC set is timed with them
proc handoff_read_parasitics {} {
  global platform handoff_parasitics
  if {$handoff_parasitics eq "placement"} {
    source $platform(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    if {![file exists $handoff_parasitics]} { error "handoff: no parasitics $handoff_parasitics" }
    read_spef $handoff_parasitics
  }
}

# The clock source ports of the constraints read so far
proc handoff_clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
  }
  return $names
}

# An SDC for a timing model: the clock ports keep no driving cell, since write_timing_model counts
# it into every arc (Implementation, Tile abstract views). The commands named in held are not applied
# but returned, each as {command arguments}, to be applied later in the session.
proc handoff_read_view_sdc {sdc {held {}}} {
  set ::handoff_held {}
  foreach command $held {
    rename ::$command ::handoff_sdc_$command
    proc ::$command {args} "lappend ::handoff_held \[list $command \$args\]"
  }
  rename ::set_driving_cell ::handoff_sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set clock_ports [handoff_clock_ports]
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
    }
    if {[llength $ports]} { ::handoff_sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports }
  }
  set status [catch {read_sdc $sdc} message options]
  foreach command [concat set_driving_cell $held] {
    rename ::$command {}
    rename ::handoff_sdc_$command ::$command
  }
  if {$status} { return -options $options $message }
  return $::handoff_held
}
