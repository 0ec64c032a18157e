# Port budgets' reference register picked again on the parasitics just read
#
# The SDC's at_mean_arrival picks, when the SDC is read, the register nearest the mean clock arrival,
# and the port budgets count from that register's arrival. A stage that reads the SDC before its
# extraction picks it on wire-less delays: on run cluster-026's hold-swapped ECO database the register
# so picked lay 69 ps after the mean at SS on the extraction, so every input path read 69 ps of setup
# too little and hold too much. As final.tcl does, the SDC is read again on the extracted parasitics,
# and the parasitics after it, since a load changed later is timed wrongly until the SPEF is read again.
# Needs load.tcl (free_test_pins) and trunk_readings.tcl (read_corner_spefs).
proc reread_port_reference {spef corners} {
  read_sdc $::env(CLUSTER_SDC)
  free_test_pins
  read_corner_spefs $spef $corners
}
