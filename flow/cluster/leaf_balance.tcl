# Register-tree balance

# The tree builder takes the clock gates as sinks and balances their gated branches against the free
# flops only coarsely. This step delays early branches after the tree: it puts delay buffers in front of
# each group of a tree net's loads whose whole subtree is still early, measures again, and repeats.
#
# A buffer adds cell delay, which shrinks at FF about twice as much as a long wire's does, so a tree
# balanced at SS alone is unbalanced at FF where its branches differ in wire. Each register is therefore
# balanced on a metric that weighs its FF arrival against its SS arrival, scaled to SS delay by the
# corners' delay ratio; a weight of 1 splits the corners' residual evenly, 0 balances SS alone. Only
# delay is added: the latest registers set the target.
#
# Port registers (those on the cluster's port paths) have a target of their own: the mean of all the
# clock's registers plus a margin, measured again each step, since sign-off holds them to the mean and
# the port budgets count from it. Balanced to the latest registers with the rest, the stream skid's
# registers ended 68.8 ps after the mean at SS while the mean stayed 57 ps below the target (run
# cluster-025).

# Clock arrival (ps) at each register clock pin of one clock at the slow and fast corners, midway
# between early and late, keyed by the pin's database id (OpenSTA's names lack the database's escapes)
proc leaf_register_arrivals {clock} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $found $clock]} { error "leaf balance: $clock reaches no register" }
  set arrivals [dict create slow {} fast {}]
  dict for {pin corners} [dict get $found $clock] {
    set id [[sta::sta_to_db_pin $pin] getId]
    foreach corner {slow fast} {
      if {![dict exists $corners $corner]} { error "leaf balance: no $corner arrival at [sta::get_full_name $pin]" }
      dict set arrivals $corner $id [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return $arrivals
}

# The balance metric (ps of SS delay) of each register: (SS + w FF arrival) / (1 + w FF-to-SS delay
# ratio), with w the weight of the fast corner (::leaf_fast_weight)
proc leaf_metric {arrivals ratio} {
  set weight $::leaf_fast_weight
  set metric [dict create]
  dict for {id slow} [dict get $arrivals slow] {
    dict set metric $id [expr {($slow + $weight * [dict get $arrivals fast $id]) / (1.0 + $weight * $ratio)}]
  }
  return $metric
}

# Cells that carry the clock on through their output: the tree's buffers and inverters and the clock gates
set leaf_tree_masters {BUF* INV* ICG* CKINV*}

proc leaf_is_tree_cell {inst} {
  global leaf_tree_masters
  set master [[$inst getMaster] getName]
  foreach pattern $leaf_tree_masters {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc leaf_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# The loads of a net: a list of {iterm kind} with kind register, cell (carries the clock on) or other
# (an SRAM or anything else that takes the clock and passes it nowhere)
proc leaf_loads {net metric} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $metric [$iterm getId]]} {
      lappend loads [list $iterm register]
    } elseif {[leaf_is_tree_cell $inst] && [leaf_output_net $inst] ne ""} {
      lappend loads [list $iterm cell]
    } else {
      lappend loads [list $iterm other]
    }
  }
  return $loads
}

# The target (ps of SS delay) of one register: the tree's, or for a port register the port target
# (::leaf_port_target) where that is earlier
proc leaf_register_target {id target} {
  if {[dict exists $::leaf_port_ids $id]} { return [expr {min($target, $::leaf_port_target)}] }
  return $target
}

# Delay still needed (ps) below a net: the least over its registers of own target less metric; empty
# when no register hangs below it. Records the need of every tree net by name in ::leaf_need.
proc leaf_net_need {net metric target} {
  set least ""
  foreach load [leaf_loads $net $metric] {
    lassign $load iterm kind
    set id [$iterm getId]
    switch $kind {
      register { set value [expr {[leaf_register_target $id $target] - [dict get $metric $id]}] }
      cell { set value [leaf_net_need [leaf_output_net [$iterm getInst]] $metric $target] }
      default { set value "" }
    }
    if {$value ne "" && ($least eq "" || $value < $least)} { set least $value }
  }
  dict set ::leaf_need [$net getName] $least
  return $least
}

proc leaf_load_need {load metric target} {
  lassign $load iterm kind
  switch $kind {
    register {
      set id [$iterm getId]
      return [expr {[leaf_register_target $id $target] - [dict get $metric $id]}]
    }
    cell { return [dict get $::leaf_need [[leaf_output_net [$iterm getInst]] getName]] }
    default { return "" }
  }
}

# The largest lateness below a net (ps): metric less own target, over its registers
proc leaf_net_latest {net metric target} {
  set latest ""
  foreach load [leaf_loads $net $metric] {
    lassign $load iterm kind
    set id [$iterm getId]
    switch $kind {
      register { set value [expr {[dict get $metric $id] - [leaf_register_target $id $target]}] }
      cell { set value [leaf_net_latest [leaf_output_net [$iterm getInst]] $metric $target] }
      default { set value "" }
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
  }
  return $latest
}

# One delay buffer in front of load pins of one net, at the load pin nearest their centroid, so that it
# stands in a strip where its loads are; returns the new instance
proc leaf_delay_in_front {iterms master_name name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "leaf balance: [[$iterm getInst] getName] has no pin shape" }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]
  set best ""
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "leaf balance: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "leaf balance: no instance $name made (is the name taken?)" }
  set box [[$best getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} { error "leaf balance: the pins to delay are on different nets" }
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# Take a delay buffer out again: its loads go back on its input net
proc leaf_remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  foreach iterm $loads { $iterm disconnect }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads { $iterm connect $input }
}

# A group of load pins by their ids, to remember groups whose buffer overshot
proc leaf_group_key {iterms} {
  join [lsort -integer [lmap iterm $iterms { $iterm getId }]] ,
}

# Walks the tree top down from a net; on each net, the loads whose need is at least the threshold get
# delay buffers together, and the walk does not go below them in this step (their need is measured
# again first). A group whose buffer overshot before is split: the walk goes on below its tree cells.
# Appends {instance key last} of each new buffer to ::leaf_added, last set on a staircase's deepest.
proc leaf_insert_step {net metric target master threshold step} {
  set early {}
  set loads [leaf_loads $net $metric]
  foreach load $loads {
    set value [leaf_load_need $load $metric $target]
    if {$value ne "" && $value >= $threshold} {
      lappend early $load
    } elseif {[lindex $load 1] eq "cell"} {
      leaf_insert_step [leaf_output_net [[lindex $load 0] getInst]] $metric $target $master $threshold $step
    }
  }
  if {![llength $early]} return
  set pins [lmap load $early { lindex $load 0 }]
  set key [leaf_group_key $pins]
  if {[dict exists $::leaf_frozen $key]} {
    foreach load $early {
      if {[lindex $load 1] ne "cell"} continue
      leaf_insert_step [leaf_output_net [[lindex $load 0] getInst]] $metric $target $master $threshold $step
    }
    return
  }

  # The delay buffer drives what the net's driver drove, so it takes the driver's buffer, which keeps the
  # slew and adds about its intrinsic delay; a weaker one on a wide net adds far more than intended.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set master [[[$driver getInst] getMaster] getName]
  }

  # Other loads on the net (an SRAM) whose neighbours are all delayed go with them
  set others {}
  if {[llength $early] + [llength [lsearch -all -index 1 $loads other]] == [llength $loads]} {
    set others [lmap load [lsearch -all -inline -index 1 $loads other] { lindex $load 0 }]
  }

  # A staircase of buffers: the first in front of every early load, each next one in front of the loads
  # early by one more step, so that a branch early by several buffers gets them at once. Each step's
  # share is set low, so that the staircase leaves at least one buffer to the measured later steps.
  set levels [lmap load $early {
    expr {1 + int(([leaf_load_need $load $metric $target] - $threshold) / $::leaf_chain_step)} }]
  set depth [tcl::mathfunc::max {*}$levels]
  set first [llength $::leaf_added]
  for {set level 1} {$level <= $depth} {incr level} {
    set group {}
    foreach load $early load_level $levels {
      if {$load_level >= $level} { lappend group [lindex $load 0] }
    }
    set key [leaf_group_key $group]
    if {$level > 1 && [dict exists $::leaf_frozen $key]} break
    if {$level == 1 || [llength $group] == [llength $early]} { lappend group {*}$others }
    # Named by clock: each tree's steps count from 0 (run cluster-025's first pclk buffer took the name of
    # clk's first and was not made)
    set inst [leaf_delay_in_front $group $master ${::leaf_clock}_skew_delay_${step}_[llength $::leaf_added]]
    lappend ::leaf_added [list $inst $key 0]
  }
  if {[llength $::leaf_added] > $first} { lset ::leaf_added end 2 1 }
}

# Spread of a dict of values: mean, least, largest (ps)
proc leaf_spread {values} {
  set values [dict values $values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc leaf_report {clock label arrivals} {
  lassign [leaf_spread [dict get $arrivals slow]] slow_mean slow_earliest slow_latest
  lassign [leaf_spread [dict get $arrivals fast]] fast_mean fast_earliest fast_latest
  puts [format "leaf balance: %s %s: SS mean %.1f ps, %.1f to %.1f ps (%.1f); FF mean %.1f ps, %.1f to %.1f ps (%.1f)" \
    $clock $label $slow_mean $slow_earliest $slow_latest [expr {$slow_latest - $slow_earliest}] \
    $fast_mean $fast_earliest $fast_latest [expr {$fast_latest - $fast_earliest}]]
}

# Port registers' arrivals against the mean of all the clock's registers at each corner
proc leaf_port_report {clock label arrivals} {
  foreach corner {slow fast} name {SS FF} {
    set values [dict get $arrivals $corner]
    set mean [lindex [leaf_spread $values] 0]
    set offsets [lmap id [dict keys $::leaf_port_ids] {
      expr {[dict exists $values $id] ? [dict get $values $id] - $mean : ""}}]
    set offsets [lsearch -all -inline -not -exact $offsets ""]
    if {![llength $offsets]} return
    puts [format "leaf balance: %s %s: %d port registers %s, %.1f to %.1f ps from the mean" $clock $label \
      [llength $offsets] $name [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# Balance the register tree of one clock from its port net. A buffer whose subtree then lies more than
# overshoot (ps) past its registers' targets takes its LVT twin, and if that overshoots too, it comes out
# again and its group is split. Port registers (port_ids, a dict of clock pin database ids) are held to
# the mean of the clock's registers plus port_margin (ps of SS delay), measured at the start of each
# step. parasitics_script legalises and re-estimates after each change. Returns the number of delay
# buffers left in.
proc balance_register_tree {clock root_net master threshold overshoot chain_step fast_weight steps port_ids port_margin parasitics_script} {
  set ::leaf_clock $clock
  set ::leaf_chain_step $chain_step
  set ::leaf_fast_weight $fast_weight
  set ::leaf_port_ids $port_ids
  uplevel #0 $parasitics_script
  set arrivals [leaf_register_arrivals $clock]
  set ratio [expr {[lindex [leaf_spread [dict get $arrivals fast]] 0] / [lindex [leaf_spread [dict get $arrivals slow]] 0]}]
  set metric [leaf_metric $arrivals $ratio]
  set target [lindex [leaf_spread $metric] 2]
  leaf_report $clock before $arrivals
  leaf_port_report $clock before $arrivals
  puts [format "leaf balance: %s: %d registers, FF-to-SS ratio %.3f, target %.1f ps" $clock [dict size $metric] $ratio $target]
  set ::leaf_frozen [dict create]
  set total 0
  for {set step 0} {$step < $steps} {incr step} {
    # The port target follows the mean as the balance delays the rest; it is fixed within a step, so
    # that the overshoot checks judge the buffers against the target they were added for.
    set ::leaf_port_target [expr {[lindex [leaf_spread $metric] 0] + $port_margin}]
    set ::leaf_need [dict create]
    leaf_net_need $root_net $metric $target
    set ::leaf_added {}
    leaf_insert_step $root_net $metric $target $master $threshold $step
    set added [llength $::leaf_added]
    if {!$added} break
    uplevel #0 $parasitics_script
    set arrivals [leaf_register_arrivals $clock]
    set metric [leaf_metric $arrivals $ratio]

    # A buffer that overshot takes its LVT twin, which is faster; the last of a staircase that still
    # overshoots comes out. Deeper buffers are judged first.
    set swapped 0
    foreach entry [lreverse $::leaf_added] {
      set inst [lindex $entry 0]
      set master [[$inst getMaster] getName]
      set latest [leaf_net_latest [[$inst findITerm Y] getNet] $metric $target]
      if {$latest ne "" && $latest > $overshoot && [string match *_R $master]} {
        $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]L]
        incr swapped
      }
    }
    if {$swapped} {
      uplevel #0 $parasitics_script
      set arrivals [leaf_register_arrivals $clock]
      set metric [leaf_metric $arrivals $ratio]
    }
    set removed 0
    foreach entry $::leaf_added {
      lassign $entry inst key last
      if {!$last} continue
      set latest [leaf_net_latest [[$inst findITerm Y] getNet] $metric $target]
      if {$latest ne "" && $latest > $overshoot} {
        leaf_remove_delay $inst
        dict set ::leaf_frozen $key 1
        incr removed
      }
    }
    if {$removed} {
      uplevel #0 $parasitics_script
      set arrivals [leaf_register_arrivals $clock]
      set metric [leaf_metric $arrivals $ratio]
    }
    incr total [expr {$added - $removed}]
    leaf_report $clock "step $step, $added delay buffers, $swapped to LVT, $removed taken out" $arrivals
    leaf_port_report $clock "step $step" $arrivals
  }
  if {$step == $steps} { puts "leaf balance: WARNING: $clock still had early branches after $steps steps" }
  return $total
}
