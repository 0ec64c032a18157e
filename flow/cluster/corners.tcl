# Cluster libraries at both corners

# Platform settings that synthesis wrote
source $::env(CLUSTER_BUILD)/platform.tcl
# The stage's thread count (cluster.mk pins it through OMP_NUM_THREADS)
set thread_count $::env(OMP_NUM_THREADS)
set_thread_count $thread_count

# Physical views: technology, cells of each Vt, the pilot SRAM and the tile abstract
read_lef $platform(TECH_LEF)
read_lef $platform(SC_LEF)
foreach lef $platform(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Timing views of the corners in cluster_corners (default slow and fast; the stages that time the routed
# cluster add slow_drawn and fast_drawn, trunk_readings.tcl); the tile's come from
# CLUSTER_TIMING_VIEWS, so that the stages after placement can read a newer tile than synthesis did.
source $platform(PLATFORM_TCL)
suppress_message STA 1212
if {![info exists cluster_corners]} { set cluster_corners {slow fast} }
define_corners {*}$cluster_corners
foreach corner $cluster_corners {
  # A drawn-width trunk corner (trunk_readings.tcl) takes its base corner's libraries
  set base [regsub {_drawn$} $corner {}]
  set key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $base]
  set suffix [dict get {slow ss fast ff} $base]
  foreach lib $platform($key) {
    if {[string match */cgra_tile_*.lib $lib]} {
      set lib $::env(CLUSTER_TIMING_VIEWS)/cgra_tile_$suffix.lib
    }
    read_liberty -corner $corner $lib
  }
}
set dont_use_cells $platform(DONT_USE_CELLS)
