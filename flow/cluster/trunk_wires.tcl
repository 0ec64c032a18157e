# Signatures of the clock trunk's routed wires, to show that later routing kept them

# Each trunk net's routed wire as name and "opcodes:data entries" of its dbWire (0:0 without wires);
# it changes whenever the wire does. (dbWire's length and bounding box reach Tcl only as pointers.)
proc trunk_wire_signatures {} {
  set signatures {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    lappend signatures [$net getName] [expr {$wire eq "NULL" ? "0:0" : "[$wire count]:[$wire length]"}]
  }
  return $signatures
}
