# Cluster libraries and layers

# Platform settings that synthesis wrote: libraries, cells and the dont-use list of config.mk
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

# Slow-corner timing views only: the flow places and repairs at SS
source $platform(PLATFORM_TCL)
foreach lib $platform(SLOW_LIB_FILES) {
  read_liberty $lib
}
set dont_use_cells $platform(DONT_USE_CELLS)
