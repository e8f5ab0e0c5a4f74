# Top clock tree

# Rename every net that carries a port's name but is not that port's net. Such a
# net, written out as a bus bit, gives the port a second driver in the netlist.
# Synthesis names the net that joins two outputs (s_axi_bresp[1] and
# s_axi_rresp[1]) after one of them, and buffering the ports can leave that name
# on the driver's side.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$bterm getNet] eq $net} continue
    set index 0
    while {[$block findNet "${name}_internal$index"] ne "NULL"} { incr index }
    $net rename "${name}_internal$index"
    puts "top_clock: net $name renamed ${name}_internal$index, port $name keeps net [[$bterm getNet] getName]"
    incr renamed
  }
  puts "top_clock: $renamed nets named after a port renamed"
  return $renamed
}
# Place a clock buffer at x, y in um and drive a new clock net from it
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc move_loads {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# Slow-corner clock arrival at a pin in ns
proc clock_arrival_ns {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners slow]} { return [expr {[dict get $corners slow] * 1e9}] }
  }
  error "top_clock: no clock arrives at $pin"
}

# Mean slow-corner arrival of the sinks below a group root, in ns
proc group_mean_ns {root} {
  # Read the constraints again first: after delay cells were taken out with
  # global-route parasitics, OpenSTA's generated-clock source paths were stale
  # and the search crashed (signal 11 in Genclks::copyGenClkSrcPaths, run
  # third-pass)
  constrain_with_tree
  set_propagated_clock [all_clocks]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq ""} continue
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      if {[dict exists $::sink_root $name] && [dict get $::sink_root $name] eq $root} {
        lappend times [expr {[dict get $corners slow] * 1e9}]
      }
    }
  }
  if {![llength $times]} { error "top_clock: no timed sink below $root" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay a pin's clock by a chain of delay cells ahead of it until it arrives
# within the smallest cell's delay of the target, and return the cells added
proc delay_clock_to {load_pin target_ns measure prefix} {
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set chain {}
  set now [{*}$measure]
  while {$target_ns - $now > 0.04 && [llength $chain] < 40} {
    set name ${prefix}_[llength $chain]
    insert_buffer -load_pins [get_pins $load_pin] -buffer_cell [lindex $cells 0] -buffer_name $name -net_name ${name}_net
    set after [{*}$measure]

    # Take a smaller cell where the last one overshoots. insert_buffer may add a
    # number to the name, so the cell is found as the load pin's driver.
    set inst [[[[ord::get_db_block] findITerm $load_pin] getNet] getFirstOutput]
    set inst [$inst getInst]
    foreach smaller [lrange $cells 1 end] {
      if {$after - $target_ns <= 0.04} break
      $inst swapMaster [[ord::get_db] findMaster $smaller]
      set after [{*}$measure]
    }
    lappend chain [[$inst getMaster] getName]
    set now $after
  }
  puts "top_clock: $load_pin delayed by [llength $chain] cells: $chain"
  return $chain
}

# The delay cell nearest to a needed delay in ns, by its slow-corner delay
# at a light load
proc delay_cell_for {need} {
  if {$need >= 0.6} {
    return sg13g2_dlygate4sd3_1
  } elseif {$need >= 0.32} {
    return sg13g2_dlygate4sd2_1
  } elseif {$need >= 0.2} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

# Delay a group below its root, which stays on the routed trunk. The root's
# net runs to the root of the group's H-tree, up to 1.4 mm away: a buffer of
# the root's size, placed at the root, drives it, and each delay cell goes
# between the root and that buffer. Delay cells put straight on that net drove
# it themselves, the east group's with 1.71 ns of slew and 1.75 ns of delay
# extracted after detailed route, 2.1 ns later than at global route (run
# thirteenth-pass, run D1).
proc delay_group_to {root target_ns measure prefix} {
  set block [ord::get_db_block]
  set chain {}
  set now [{*}$measure]
  if {$target_ns - $now > 0.06} {
    set inst [$block findInst $root]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set net [[$inst findITerm X] getNet]
    insert_buffer -net [$net getName] -buffer_cell [[$inst getMaster] getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_driver -net_name ${prefix}_driver_net
    lappend chain [[$inst getMaster] getName]
    set now [{*}$measure]
  }
  while {$target_ns - $now > 0.06 && [llength $chain] < 12} {
    set cell [delay_cell_for [expr {$target_ns - $now}]]
    set name ${prefix}_[llength $chain]
    set net [[[$block findInst $root] findITerm X] getNet]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
    lappend chain $cell
    set now [{*}$measure]
  }
  puts "top_clock: $root delayed below by [llength $chain] cells: $chain"
  return $chain
}

# Whether a delay cell sits just ahead of a load pin
proc has_delay_cell {load_pin} {
  set driver [[[[ord::get_db_block] findITerm $load_pin] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]]}]
}

# Take the delay cell just ahead of a load pin out, and return 1 if there was one
proc remove_delay_cell {load_pin} {
  set load [[ord::get_db_block] findITerm $load_pin]
  set driver [[$load getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} { return 0 }
  set cell [$driver getInst]
  set input_net [[$cell findITerm A] getNet]
  set output_net [$load getNet]
  $load disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
  $load connect $input_net
  return 1
}

# Take the delay cells of a chain out, from the load pin back, while the pin
# arrives later than the target
proc undelay_clock_to {load_pin target_ns measure} {
  set removed 0
  while {[{*}$measure] - $target_ns > 0.04 && [remove_delay_cell $load_pin]} {
    incr removed
  }
  if {$removed} { puts "top_clock: $load_pin lost $removed delay cells" }
  return $removed
}

# Mean arrival of the sinks below a clock gate. OpenSTA keeps a generated
# clock's source latency from before a netlist edit, so the constraints are
# read again first.
proc gate_mean_ns {gate} {
  constrain_with_tree
  set_propagated_clock [all_clocks]
  return [group_mean_ns $gate]
}

# Take every delay cell of a chain out from ahead of a pin
proc strip_delay_chain {load_pin} {
  set removed 0
  while {[remove_delay_cell $load_pin]} {
    incr removed
  }
  if {$removed} { puts "top_clock: $load_pin lost $removed delay cells" }
  return $removed
}

# Record which group root each sink hangs below, by walking the clock network down
proc map_clock_sinks {group_roots} {
  set block [ord::get_db_block]
  set ::sink_root {}
  dict for {group root} $group_roots {
    set pending [list [[[$block findInst $root] findITerm X] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set outputs [lmap output [$inst getITerms] { expr {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" ? [$output getNet] : [continue]} }]
        set master [[$inst getMaster] getName]
        if {[string match {*lgcp*} $master] || [string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] || [string match {sg13g2_dlygate*} $master]} {
          lappend pending {*}$outputs
        } else {
          dict set ::sink_root "[$inst getName]/[[$term getMTerm] getName]" $root
        }
      }
    }
  }
}

# Take the sinks below each listed clock gate out of their group, under the gate's name
proc map_gate_sinks {gates} {
  set block [ord::get_db_block]
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} { error "top_clock: no clock gate $gate" }
    set pending [list [[$inst findITerm GCLK] getNet]]
    set count 0
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] || [string match {sg13g2_dlygate*} $master]} {
          lappend pending [[$load findITerm [expr {[string match {sg13g2_inv_*} $master] ? "Y" : "X"}]] getNet]
        } else {
          dict set ::sink_root "[$load getName]/[[$term getMTerm] getName]" $gate
          incr count
        }
      }
    }
    puts "top_clock: $count sinks below $gate"
  }
}

# Equalize the partition pins to the latest one, then match each group of the
# top's sinks to the partitions' flops, adding delay cells where a pin or group
# is early and taking them out where it is late
proc match_clock {partition_latency prefix} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bae_channel"} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
  set group_roots {}
  foreach inst [$block getInsts] {
    if {[string match clkroot_* [$inst getName]]} { dict set group_roots [string range [$inst getName] 8 end] [$inst getName] }
  }
  map_clock_sinks $group_roots
  map_gate_sinks $::cts(matched_gates)

  # Once the trunk is routed, no cell on its nets changes: the partition pins
  # take their delay cells at the pins, and the groups are left to the leaves
  set trunk_routed [expr {[llength [trunk_net_names]] && [[[ord::get_db_block] findNet [lindex [trunk_net_names] 0]] getWire] ne "NULL"}]
  set pin_loads {}
  set index 0
  foreach inst $partitions {
    lappend pin_loads [expr {$trunk_routed ? "[$inst getName]/clk" : "clkpin_$index/A"}]
    incr index
  }

  # A delay cell on one trunk stage changes the load of the stages after it, so
  # the pins take two passes
  foreach pass {1 2} {
    set pin_times [lmap inst $partitions { clock_arrival_ns [$inst getName]/clk }]
    set latest [tcl::mathfunc::max {*}$pin_times]
    foreach inst $partitions time $pin_times load $pin_loads {
      set pin [$inst getName]/clk
      set measure [list clock_arrival_ns $pin]
      undelay_clock_to $load $latest $measure
      delay_clock_to $load $latest $measure clkdelay_${prefix}${pass}_[$inst getName]
      puts [format "top_clock: %s at %.3f ns, now %.3f ns" $pin $time [clock_arrival_ns $pin]]
    }
  }

  set pin_times [lmap inst $partitions { clock_arrival_ns [$inst getName]/clk }]
  set target [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + $partition_latency}]
  puts [format "top_clock: partition pins %s ns, their flops at %.3f ns" [lmap time $pin_times { format %.3f $time }] $target]
  dict for {group root} $group_roots {
    set before [group_mean_ns $root]
    set measure [list group_mean_ns $root]
    if {$trunk_routed} {
      delay_group_to $root $target $measure clkdelay_${prefix}_$group
    } else {
      undelay_clock_to $root/A $target $measure
      delay_clock_to $root/A $target $measure clkdelay_${prefix}_$group
    }
    puts [format "top_clock: group %s at %.3f ns, now %.3f ns" $group $before [group_mean_ns $root]]
  }

  # Match each listed clock gate's registers on their own, by delay ahead of
  # the gate. The tree builder does not balance a gated branch against the free
  # ones, and the AXI gate's registers came out 1.2 ns early.
  foreach gate $::cts(matched_gates) {
    strip_delay_chain $gate/CLK
    set before [gate_mean_ns $gate]
    delay_clock_to $gate/CLK $target [list gate_mean_ns $gate] clkdelay_${prefix}_[string map {. _} $gate]
    puts [format "top_clock: gate %s at %.3f ns, now %.3f ns" $gate $before [gate_mean_ns $gate]]
  }

  # Where a leaf stays later than the partitions' flops, delay the partition
  # pins to it, then bring every leaf to the one target
  {*}$::clock_estimate
  constrain_with_tree
  set_propagated_clock [all_clocks]
  set latest [tcl::mathfunc::max {*}[dict values [leaf_arrivals]]]
  set ceiling [expr {$::cts(max_insertion_ns) - $::cts(partition_spread_ns)}]
  set latest [expr {min($latest, $ceiling)}]
  if {$latest - $target > 0.06} {
    set late [expr {$latest - $target}]
    foreach inst $partitions time $pin_times load $pin_loads {
      set pin [$inst getName]/clk
      delay_clock_to $load [expr {$time + $late}] [list clock_arrival_ns $pin] clkdelay_${prefix}_late_[$inst getName]
    }
    set target $latest
    puts [format "top_clock: the latest leaf sets the target, %.3f ns" $target]
  }
  balance_leaves $target $prefix $::clock_estimate

  # The leaves' balance leaves the SRAMs out: bring them back within their lead
  if {[delay_leading_srams clk slow $::cts(sram_lead_ns)]} {
    {*}$::clock_estimate
  }
  report_partition_clocks slow $partition_latency
}

# The clock input of a clock driver: a gate's CLK, a buffer's or an inverter's A
proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return ""
}

# Mean slow-corner arrival of the top's register sinks below each leaf driver,
# in ns, as {driver mean}; the partitions and the SRAMs are left out
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq ""} continue
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      dict lappend times [[$driver getInst] getName] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return [dict map {driver values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Bring every leaf of the top's tree to the target, by delay cells ahead of its
# driver, or by taking out the delay cells that an earlier pass put there.
# Matching whole groups on their means left the top's sinks 1.58 ns apart at
# global route (run strap-trial). Returns the leaves' spread in ns.
proc balance_leaves {target_ns prefix estimate} {
  set block [ord::get_db_block]
  set tolerance 0.06
  # A leaf moves one way only, except that a leaf whose last cell overshot by
  # more than the smallest cell's delay loses that cell once. Adding the
  # smallest cell to a leaf just over the tolerance and taking it out again
  # flipped the same 314 leaves in every pass (run seventh-pass, run E).
  set overshoot 0.2
  set moved {}
  for {set pass 1} {$pass <= 10} {incr pass} {
    set changed 0
    set index 0
    set removals {}
    dict for {driver mean} [leaf_arrivals] {
      set inst [$block findInst $driver]
      set input [clock_input $inst]
      if {$input eq ""} continue
      # A cell on the routed trunk keeps its wires: its leaf is left as it is
      if {[string match clktrunk_*_net [[[$block findITerm $input] getNet] getName]] && [[[$block findITerm $input] getNet] getWire] ne "NULL"} continue
      set need [expr {$target_ns - $mean}]
      set way [expr {[dict exists $moved $driver] ? [dict get $moved $driver] : ""}]
      if {$need > $tolerance && $way in {"" later}} {
        set name clkdelay_${prefix}_leaf${pass}_$index
        insert_buffer -load_pins [get_pins $input] -buffer_cell [delay_cell_for $need] -buffer_name $name -net_name ${name}_net
        dict set moved $driver later
        incr changed
      } elseif {$need < -$tolerance && $way eq "" && [has_delay_cell $input]} {
        lappend removals $input
        dict set moved $driver earlier
      } elseif {$need < -$overshoot && $way eq "later" && [has_delay_cell $input]} {
        lappend removals $input
        dict set moved $driver done
      }
      incr index
    }
    # Take cells out only after the pass's insertions. The resizer's
    # insert_buffer stops with EST-0104 on nets that were edited outside it
    # since the last estimate (run seventh-pass, run G2).
    foreach input $removals {
      remove_delay_cell $input
      incr changed
    }
    puts "top_clock: leaf pass $pass changed $changed leaves"
    if {!$changed} break
    {*}$estimate
  }
  set means [dict values [leaf_arrivals]]
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  puts [format "top_clock: %d leaves from %.3f to %.3f ns against %.3f ns" [llength $means] $low $high $target_ns]
  return [list $low $high]
}

set partition_latency [partition_latency_ns]
puts "top_clock: partition internal latency $partition_latency ns"

# After global routing, match again with the routes' parasitics
# Route the edited clock nets again and read their parasitics. Without this,
# a net split by a delay cell kept its old wire on the driver, and the leaves
# read 0.3 ns later than they were once routed (run seventh-pass, run E).
proc refresh_route_parasitics {} {
  global_route -end_incremental
  estimate_with_trunk -global_routing
  global_route -start_incremental
}

if {[info exists top_clock_rematch]} {
  set ::clock_estimate refresh_route_parasitics
  match_clock $partition_latency route
  report_partition_clocks slow $partition_latency
  return
}

rename_port_named_nets

# Sort the clk pin's loads: the partitions' clock pins, and the registers of
# the west strip, of each channel strip and of the east region
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bae_channel"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set strips {}
set previous_east [[$block getCoreArea] xMin]
foreach inst $partitions {
  lappend strips [list $previous_east [[$inst getBBox] xMin]]
  set previous_east [[$inst getBBox] xMax]
}
set groups {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq "bae_channel"} continue
  set x [lindex [$inst getLocation] 0]
  set group east
  for {set index 0} {$index < [llength $strips]} {incr index} {
    lassign [lindex $strips $index] low high
    if {$x >= $low && $x < $high} { set group strip$index }
  }
  dict lappend groups $group $term
}
dict for {group terms} $groups {
  puts "top_clock: [llength $terms] clock sinks in group $group"
}

# Build the trunk along the north band. It enters at the clk pin, and a buffer in
# the strip east of each partition drives that partition's clock pin and the
# next trunk stage to the west. The partition pins lie on their east edges.
set pin_y [expr {[lindex [[[lindex $partitions 0] findITerm clk] getAvgXY] 2] / double($dbu)}]
set port_box [[$block findBTerm clk] getBBox]
set trunk_net [clock_buffer clktrunk_head $cts(root_buffer) [expr {[$port_box xMin] / double($dbu) - 20}] $pin_y $clock_net]
set partition_drivers {}
for {set index [expr {[llength $partitions] - 1}]} {$index >= 0} {incr index -1} {
  set inst [lindex $partitions $index]
  set east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  set trunk_net [clock_buffer clktrunk_$index $cts(root_buffer) [expr {$east + 12}] $pin_y $trunk_net]
  set pin_net [clock_buffer clkpin_$index sg13g2_buf_8 [expr {$east + 4}] [expr {$pin_y - 8}] $trunk_net]
  move_loads [list [$inst findITerm clk]] $pin_net
  set partition_drivers [linsert $partition_drivers 0 [$block findInst clkpin_$index]]

  # Hang the strip that holds this trunk stage on it, and the west strip on the last
  set hung [expr {$index + 1 < [llength $partitions] ? [list [expr {$index + 1}]] : {}}]
  if {$index == 0} { lappend hung 0 }
  foreach strip_index $hung {
    set strip strip$strip_index
    if {![dict exists $groups $strip]} continue
    lassign [lindex $strips $strip_index] low high
    set root_net [clock_buffer clkroot_$strip $cts(root_buffer) [expr {($low + $high) / 2.0 / $dbu}] [expr {$pin_y - 16}] $trunk_net]
    move_loads [dict get $groups $strip] $root_net
    dict set group_roots $strip clkroot_$strip
  }
}

# The east region's registers, SRAMs and clock gates have a root of their own at the clk pin
set root_net [clock_buffer clkroot_east $cts(root_buffer) [expr {[$port_box xMin] / double($dbu) - 20}] [expr {$pin_y - 16}] $clock_net]
move_loads [dict get $groups east] $root_net
dict set group_roots east clkroot_east

# Where each group root was created
set root_places {}
foreach root [dict values $group_roots] {
  dict set root_places $root [[$block findInst $root] getLocation]
}

# List the groups' root nets and every net behind a clock gate or a clock
# inverter below them, since the builder makes a tree only on listed nets
set tree_nets {}
set pending [lmap name [dict values $group_roots] { [$block findInst $name] findITerm X }]
set pending [lmap term $pending { $term getNet }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    set master [[$term getInst] getMaster]
    if {![string match {*lgcp*} [$master getName]] && ![string match {sg13g2_inv_*} [$master getName]] && ![string match {sg13g2_buf_*} [$master getName]]} continue
    foreach output [[$term getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
puts "top_clock: trees on [llength $tree_nets] nets"

# Build the trees below the trunk. The stock non-default rule on the root nets
# stops repair_timing with ODB-0445, so the trees keep the default rule.
set tree_buffers {}
if {[info exists cts(sink_buffer)]} { lappend tree_buffers -sink_clustering_buffer $cts(sink_buffer) }
if {[info exists cts(tree_buffer)]} { lappend tree_buffers -tree_buf $cts(tree_buffer) }
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) {*}$tree_buffers \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) \
  -macro_clustering_size $cts(macro_cluster_size) \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The tree builder moves each listed root net's driver to the root of its
# H-tree: the east root, created beside the clk pin, stood 1.4 mm from it, and
# the port's own net then carried that wire (0.214 pF extracted, 0.540 ns on
# the port's driver, run twelfth-pass, run A). Each group root goes back where
# it was created, so that its long wire hangs on the root buffer.
foreach root [dict values $group_roots] {
  set inst [$block findInst $root]
  lassign [dict get $root_places $root] x y
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    puts [format "top_clock: %s moved back from (%.2f, %.2f) to (%.2f, %.2f) um" $root \
      [expr {$now_x / double($dbu)}] [expr {$now_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $x $y
  }
}
detailed_placement -max_displacement $place(max_displacement)

# Where the trunk is routed in a stage of its own, the match waits for its
# routed parasitics: estimated with Metal5 wires, the partition pins read
# 3.6 to 4.1 ns, and about 1.3 ns once the trunk was routed (run sixth-pass).
# Otherwise match with Metal5 wires, the only layer that crosses a partition,
# and match again after global routing with the real layers.
if {![info exists route(trunk_layer)]} {
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set ::clock_estimate {estimate_parasitics -placement}
  match_clock $partition_latency tree

  # Return to the flow's wire models for the rest of the stage
  set_wire_models
  estimate_parasitics -placement
}
