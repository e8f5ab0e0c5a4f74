# Timing ECO on the routed database
source flow/common.tcl
source flow/back_end.tcl
source flow/detours.tcl

set ::clock_tree_built 1

# The top repairs hold again in a second pass with the fast corner alone. With
# both corners loaded, the fast corner's aclk takes the slow corner's latency up
# to its divider, so hold into aclk registers reads up to 2 ns worse than
# sign-off times it, one corner a session, and the repair gives up on it.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "repair"}]
# Every routed net is timed with its extraction. A net that the ECO changes is
# estimated from placement: without an estimate, the resizer timed changed nets
# with wire-load models, that is without wires, and could not rebuffer
# (RSZ-0075 on each try; run thirteenth-pass).
if {$pass eq "fast_hold"} {
  set stage 9_eco_hold
  set routed_stage 9_eco
  load_checkpoint $level_dir/9_eco.odb fast
} else {
  set stage 9_eco
  set routed_stage 8_detail_route
  load_checkpoint $level_dir/8_detail_route.odb
}
estimate_parasitics -placement
read_routed $routed_stage
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
# The ECO's global route sees every routed net's wires as usage, so a level
# may route its changed nets with less capacity held back than the first
# global route, which reserved it for wires that are now in place
if {[info exists route(eco_layer_adjustment)]} {
  set eco_adjustment $route(eco_layer_adjustment)
} elseif {[info exists route(layer_adjustment)]} {
  set eco_adjustment $route(layer_adjustment)
} else {
  set eco_adjustment $place(layer_adjustment)
}
foreach {layer adjustment} $eco_adjustment {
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

# Clear the markers that the detailed route left. At the top its last markers
# sat at a few spots where dense cells' pins lay beside the supply straps' via
# stacks, which close the Metal2 tracks at every rail (run twelfth-pass): the
# cells under a marker on a pin layer move apart and off the stacks of their
# rows, and every net that a marker names is routed again.
set marker_report [expr {$pass eq "fast_hold" ? "$level_dir/9_eco.drc.rpt" : "$level_dir/8_detail_route.drc.rpt"}]
set marker_pin_layers {Metal1 Metal2 Metal3}
set marker_padding_sites 2
set marker_reach_um 1.0
set marker_stack_reach_um 6.0

proc router_markers {report} {
  if {![file exists $report]} {
    error "eco: the detailed route's marker report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)}
  set markers {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
  }
  set expected [regexp -all -line {^\s*violation type:} $text]
  if {[llength $markers] != $expected} {
    error "eco: [llength $markers] of $expected markers in $report parsed"
  }
  return $markers
}

set markers [router_markers $marker_report]
set marker_nets {}
set marker_cells {}
if {[llength $markers]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($marker_reach_um * $dbu)}]
  # Standard cells by 10 um bucket, for the search under each marker
  set bucket [expr {10 * $dbu}]
  array unset cells_at
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        lappend cells_at($bx,$by) $inst
      }
    }
  }
  foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set marker_nets [$net getName] $net }
      }
    }
    if {$layer ni $marker_pin_layers} continue
    set mx0 [expr {round($x0 * $dbu) - $reach}]
    set my0 [expr {round($y0 * $dbu) - $reach}]
    set mx1 [expr {round($x1 * $dbu) + $reach}]
    set my1 [expr {round($y1 * $dbu) + $reach}]
    for {set bx [expr {$mx0 / $bucket}]} {$bx <= $mx1 / $bucket} {incr bx} {
      for {set by [expr {$my0 / $bucket}]} {$by <= $my1 / $bucket} {incr by} {
        if {![info exists cells_at($bx,$by)]} continue
        foreach inst $cells_at($bx,$by) {
          set box [$inst getBBox]
          if {[$box xMax] > $mx0 && [$box xMin] < $mx1 && [$box yMax] > $my0 && [$box yMin] < $my1} {
            dict set marker_cells [$inst getName] $inst
          }
        }
      }
    }
  }

  # Keep each marker cell's rows free over the supply via stacks near it, for
  # this legalization only
  set held {}
  set stack_reach [expr {round($marker_stack_reach_um * $dbu)}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  array unset marker_at
  foreach inst [dict values $marker_cells] {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $stack_reach) / $bucket}]} {$bx <= ([$box xMax] + $stack_reach) / $bucket} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bucket}]} {$by <= ([$box yMax] + $reach) / $bucket} {incr by} {
        lappend marker_at($bx,$by) $inst
      }
    }
  }
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set key "[expr {[$shape xMin] / $bucket}],[expr {[$shape yMin] / $bucket}]"
        if {![info exists marker_at($key)]} continue
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        foreach inst $marker_at($key) {
          set box [$inst getBBox]
          if {[$shape xMax] < [$box xMin] - $stack_reach || [$shape xMin] > [$box xMax] + $stack_reach} continue
          if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
          set stack [list [$shape xMin] [$shape yMin]]
          if {[dict exists $held $stack]} continue
          # The rail's via lies on a row edge: keep both rows beside it free
          set row_height [expr {[$box yMax] - [$box yMin]}]
          set y_mid [expr {([$shape yMin] + [$shape yMax]) / 2}]
          dict set held $stack [odb::dbBlockage_create $block [expr {[$shape xMin] - $site_width}] [expr {$y_mid - $row_height}] \
            [expr {[$shape xMax] + $site_width}] [expr {$y_mid + $row_height}]]
        }
      }
    }
  }
  foreach inst [dict values $marker_cells] {
    dpl::set_padding_inst $inst $marker_padding_sites $marker_padding_sites
  }
  puts "eco: [llength $markers] router markers in [file tail $marker_report]: [dict size $marker_nets] nets to route again,\
    [dict size $marker_cells] cells under markers on [join $marker_pin_layers /] padded by $marker_padding_sites sites,\
    [dict size $held] supply via stacks beside them kept free"
}
if {[llength $markers]} {
  detailed_placement -max_displacement $place(max_displacement)
  foreach blockage [dict values $held] {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [dict values $marker_cells] {
    dpl::set_padding_inst $inst 0 0
  }
  foreach net [dict values $marker_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Where the tree is matched again after routing, hold the SRAMs within their
# lead over the flops with the routed parasitics before the repairs
if {$pass eq "repair" && [info exists cts(match_after_route)]} {
  delay_leading_srams clk slow $cts(sram_lead_ns)
}
# Repair the misses that remain with routed parasitics. The flow's extraction
# reads some paths faster than sign-off's, so setup may be repaired against a
# larger uncertainty, and the constraints are read again after it.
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

# Hold every cell that the repairs left as it was, so that the legalization
# moves only new and resized cells. Left free, it moved 8,146 cells at the top
# (up to 840 um), their nets were routed again, and the global route detoured
# 313 of them past the congestion that the new buffers made (run
# fifteenth-pass).
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "eco: [llength $held] unchanged cells held in the legalization"
# With the level's reach: at the top, buffers that the repairs put over a
# partition, where there are no rows, failed at the default reach (DPL-0036,
# run thirteenth-pass, run D1's ECO); the partition's reach is the default
detailed_placement -max_displacement $place(max_displacement)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Give the gates that the level lists a larger input, where sign-off's antenna
# check reads a net over its limit that check_antennas passes. Each named gate
# must still be the one on its net, so that a changed ECO stops here rather
# than swap another cell.
if {$pass eq "repair" && [info exists route(antenna_gate_swaps)]} {
  foreach swap $route(antenna_gate_swaps) {
    lassign $swap name net_name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: gate $name to swap is not in the design" }
    set input_net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input_net [[$term getNet] getName] }
    }
    if {$input_net ne $net_name} { error "eco: gate $name reads $input_net, not $net_name" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: master $master_name not found" }
    set old_master [[$inst getMaster] getName]
    if {[$master getWidth] > [[$inst getMaster] getWidth] || ![$inst swapMaster $master]} {
      error "eco: $name ($old_master) cannot take $master_name in its place"
    }
    puts "eco: $name on $net_name swapped from $old_master to $master_name for its antenna ratio"
  }
}

# Destroy the wires of every net whose pins changed or whose cells moved or were resized
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { dict set touched_insts $name 1 }
}
set destroyed 0
set rerouted {}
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
    lappend rerouted $net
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
    lappend rerouted $net
    incr extended
  }
}
file delete $level_dir/9_eco_routes.def
puts "eco: wires of $extended more nets with extended ends destroyed"

# Route the touched nets again. The global router leaves every net that has
# wires as it is and routes the others. Its incremental mode, which routes
# the nets that the repairs changed, ran over an hour at the top on run
# twelfth-pass A's ECO (7,743 nets, in its maze routing) and was stopped;
# routed whole, the same ECO's 14,713 nets without wires took 1.5 minutes
# with no overflow (run thirteenth-pass).
if {[file exists flow/${level}_route_regions.tcl]} {
  source flow/${level}_route_regions.tcl
}
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion \
  -congestion_report_file $level_dir/$stage.congestion.rpt
route_in_detail $stage

# Report the routed nets that the route sent round, of every net whose wires
# were destroyed above
report_detours $stage $block $rerouted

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
