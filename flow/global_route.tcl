# Global routing with antenna repair
source flow/common.tcl
source flow/back_end.tcl

set ::clock_tree_built 1
if {[info exists route(trunk_layer)]} {
  load_checkpoint $level_dir/6_trunk.odb
} else {
  load_checkpoint $level_dir/6_cts.odb
}
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} [expr {[info exists route(layer_adjustment)] ? $route(layer_adjustment) : $place(layer_adjustment)}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Regional capacity of the level's own, where it has any
if {[file exists flow/${level}_route_regions.tcl]} {
  source flow/${level}_route_regions.tcl
}

# Protect the partitions' inputs, whose abstract has no antenna values
if {[info exists route(partition_antennas)]} {
  source flow/partition_antennas.tcl
}

# Route, and stop on any overflow. The router is allowed to finish congested so
# that its congestion report is written for the stop.
set congestion_report $level_dir/7_global_route.congestion.rpt
proc overflow_left {} {
  global congestion_report
  expr {[file exists $congestion_report] && [file size $congestion_report] > 0}
}
proc route_whole_design {} {
  global congestion_report level_dir route
  file delete -force $congestion_report
  global_route -congestion_iterations $route(congestion_iterations) -allow_congestion -verbose \
    -congestion_report_file $congestion_report
  if {[overflow_left]} {
    write_db $level_dir/7_global_route_congested.odb
    error "global_route: overflow left, see $congestion_report"
  }
}

# The repairs' changed nets are routed again in the router's incremental mode,
# which rips up only those nets and, unless congestion is allowed, stops on
# the first gcell over capacity: at the top, the full route's zero overflow
# left gcells at capacity, and the incremental route after the repairs stopped
# with GRT-0232 on one gcell of one track (run ninth-pass, runs L2 to L4).
# The repairs' own parasitic updates route the same way. So the incremental
# routes may finish congested, and where one leaves overflow the whole design
# is routed again with the full iterations, which stops on any overflow.
proc end_incremental_route {} {
  global congestion_report
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  if {[overflow_left]} {
    puts "global_route: the incremental route left overflow, routing the whole design again"
    route_whole_design
  }
}

pin_access
route_whole_design

# Repair against global-route parasitics, then route the moved nets again.
# The repairs take the estimate alone, trunk included, which the resizer keeps
# up to date as it changes nets; with the trunk's SPEF merged in, a scratch
# insert_buffer stopped OpenROAD. The clock's match and the reports take the
# trunk's routed parasitics. Either way the repairs' own figure and the
# stage's report differed by about 2 ns at the top (run D2: -0.743 against
# -2.377 ns with the merged parasitics, -0.767 against -2.869 ns without; run
# thirteenth-pass), for a cause not yet found.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental -allow_congestion
if {[info exists cts(match_after_route)]} {
  set top_clock_rematch 1
  source flow/top_clock.tcl
}
# The clock's delay cells can land in a full strip: legalize with the
# placement stage's reach (two west-strip registers failed at the default)
detailed_placement -max_displacement $place(max_displacement)
end_incremental_route

estimate_parasitics -global_routing
if {![info exists repair(setup)] || $repair(setup)} {
  repair_timing -setup -slack_margin $repair(setup_margin_ns) -repair_tns 100
}
repair_timing -hold -hold_margin $repair(hold_margin_ns) -setup_margin $repair(setup_margin_ns)
global_route -start_incremental -allow_congestion
detailed_placement -max_displacement $place(max_displacement)
end_incremental_route

# Repair antennas with diodes, then check what is left
# The diodes' nets are routed in the incremental mode too: an empty incremental
# route afterwards reports any overflow that they left.
if {$route(antenna_iterations) > 0} {
  repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin) \
    -allow_congestion
  global_route -start_incremental -allow_congestion
  end_incremental_route
}
check_placement -verbose
check_antennas -report_file $level_dir/7_global_route.antenna.rpt

estimate_with_trunk -global_routing
report_clock_tree 7_global_route
report_stage 7_global_route
write_guides $level_dir/7_global_route.guide
write_db $level_dir/7_global_route.odb
