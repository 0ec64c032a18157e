# Clock-path tracing for the pilot SRAMs' clock pins

# The RTL clocks each pilot SRAM from the free-running clk (Cluster micro-architecture, pilot memories);
# its clock pin must therefore hang on a branch of clk's register tree that passes no clock gate. Run
# cluster-015's clock stage hung both pins on the nearest leaf net, which was a gated branch, and the
# final netlist failed gate-level simulation and equivalence.

# Buffer masters that a clock branch may pass without changing its function
set ::clock_trace_buffer_pattern {^BUFx[0-9]+f?_ASAP7_75t_[LRS]$}
set ::clock_trace_depth_limit 64

# 1 if net is reached from the port port_name through non-inverting buffers only, else 0
proc clock_net_ungated_from {net port_name} {
  for {set depth 0} {$depth < $::clock_trace_depth_limit} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp $::clock_trace_buffer_pattern [[$inst getMaster] getName]]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Names of the pilot SRAMs whose clock pin is not on an ungated branch of port_name
proc srams_off_ungated_clock {port_name} {
  set off {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || ![clock_net_ungated_from $net $port_name]} { lappend off [$inst getName] }
  }
  return $off
}
