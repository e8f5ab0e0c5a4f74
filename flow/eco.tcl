# Timing ECO on the routed database
source flow/common.tcl
source flow/back_end.tcl

set ::clock_tree_built 1

# The top repairs hold again in a second pass with the fast corner alone. With
# both corners loaded, the fast corner's aclk takes the slow corner's latency up
# to its divider, so hold into aclk registers reads up to 2 ns worse than
# sign-off times it, one corner a session, and the repair gives up on it.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "repair"}]
if {$pass eq "fast_hold"} {
  set stage 9_eco_hold
  load_checkpoint $level_dir/9_eco.odb fast
  read_spef $level_dir/9_eco.spef
} else {
  set stage 9_eco
  load_checkpoint $level_dir/8_detail_route.odb
  read_spef $level_dir/8_detail_route.spef
}
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} [expr {[info exists route(layer_adjustment)] ? $route(layer_adjustment) : $place(layer_adjustment)}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Record each instance's master and place, and each net's pins
proc net_pins {net} {
  set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
  return [lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_before [$net getName] [net_pins $net]
}
if {$pass eq "fast_hold"} {
  puts [format "%s_before: fast corner worst hold %.3f ns" $stage [worst_slack -min]]
} else {
  report_stage 9_eco_before
}

# Repair the misses that remain with routed parasitics. The flow's extraction
# reads some paths faster than sign-off's, so setup may be repaired against a
# larger uncertainty, and the constraints are read again after it.
global_route -start_incremental
if {$pass eq "repair"} {
  repair_design
}
if {$pass eq "repair" && (![info exists repair(setup)] || $repair(setup))} {
  if {[info exists repair(eco_setup_uncertainty_ns)]} {
    set_clock_uncertainty -setup $repair(eco_setup_uncertainty_ns) [all_clocks]
  }
  repair_timing -setup -slack_margin $repair(setup_margin_ns) -repair_tns 100

  # repair_timing leaves clock-gating checks alone: upsize the small buffers on
  # each gate enable path with less slack than the ECO keeps for gates
  set upsized 0
  set gate_paths {}
  if {[info exists repair(eco_gate_buffer)]} {
    set gate_paths [find_timing_paths -path_delay max -to [get_pins -quiet */GATE] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $repair(eco_gate_slack_ns)]
  }
  foreach path_end $gate_paths {
    foreach pin [[$path_end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq ""} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
        $inst swapMaster [[ord::get_db] findMaster $repair(eco_gate_buffer)]
        incr upsized
      }
    }
  }
  puts "eco: $upsized buffers upsized on clock-gate enable paths"
  constrain_with_tree
}
repair_timing -hold -hold_margin $repair(hold_margin_ns) -setup_margin $repair(setup_margin_ns)
detailed_placement
check_placement -verbose

# Destroy the wires of every net whose pins changed or whose cells moved or were resized
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { dict set touched_insts $name 1 }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach term [$net getITerms] {
      if {[dict exists $touched_insts [[$term getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched_insts] instances added, moved or resized, wires of $destroyed nets destroyed"

# Destroy the wires that end in an extended point as well. Read back in a new
# session, the detailed router joins such an end to the point before its last
# jog and stops on the diagonal (DRT-1010); these are mostly port and SRAM pin
# nets. The DEF writer shows the extensions.
proc extended_nets {def_file} {
  set nets {}
  set in_nets 0
  set net ""
  set handle [open $def_file]
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    regexp {^\s*- (\S+)} $line -> net
    if {[regexp {\( \S+ \S+ -?\d+ \)} $line]} { dict set nets $net 1 }
  }
  close $handle
  return [dict keys $nets]
}
write_def $level_dir/9_eco_routes.def
set extended 0
foreach name [extended_nets $level_dir/9_eco_routes.def] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "eco: net $name of the DEF not found" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr extended
  }
}
file delete $level_dir/9_eco_routes.def
puts "eco: wires of $extended more nets with extended ends destroyed"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $level_dir/$stage.congestion.rpt
route_in_detail $stage

# Write the database before extraction, which drops the router's patches
write_db $level_dir/9_eco.odb
annotate_routed 9_eco
report_clock_tree $stage
if {$pass eq "fast_hold"} {
  report_checks -path_delay min -group_path_count 3 -digits 3 > $level_dir/$stage.timing.rpt
  puts [format "%s: fast corner worst hold %.3f ns, setup %.3f ns" $stage [worst_slack -min] [worst_slack -max]]
} else {
  report_stage 9_eco
}
