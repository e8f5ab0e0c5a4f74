# Clock trunk route
source flow/common.tcl
source flow/back_end.tcl

set ::clock_tree_built 1
load_checkpoint $level_dir/6_cts.odb
set block [ord::get_db_block]

# Find the trunk's nets and hold every cell on them in place
set trunk_nets [trunk_net_names]
if {![llength $trunk_nets]} {
  error "route_trunk: no clock trunk nets"
}
set held 0
foreach name $trunk_nets {
  foreach term [[$block findNet $name] getITerms] {
    set inst [$term getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}
puts "route_trunk: [llength $trunk_nets] nets: $trunk_nets; $held cells held"

# Cover the partitions' Metal1 to Metal4 in their bands, which the abstract
# leaves open so that the global router keeps the bands' Metal5 whole. The
# cover stops short of the pins along the east and west edges, as in the
# abstract.
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $route(covered_partitions)} continue
  set box [$inst getBBox]
  set edge [expr {round($route(partition_cover_edge) * [$block getDbUnitsPerMicron])}]
  foreach layer_name $route(partition_cover_layers) {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[$box xMin] + $edge}] [$box yMin] [expr {[$box xMax] - $edge}] [$box yMax]
    incr covered
  }
}
puts "route_trunk: $covered partition covers on $route(partition_cover_layers)"

# Give the trunk twice the width and spacing on the bands' layer, so that it
# keeps a free track on each side
create_ndr -name clock_trunk -width "$route(trunk_layer) $route(trunk_width)" -spacing "$route(trunk_layer) $route(trunk_spacing)"
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Route the trunk alone, before any other net. The detailed router then
# finds only these nets' guides and routes nothing else.
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_layer)-$route(trunk_layer)
set_nets_to_route $trunk_nets
global_route -verbose
detailed_route -droute_end_iter $route(end_iteration) -output_drc $level_dir/6_trunk.drc.rpt -verbose 1
set markers 0
if {[file exists $level_dir/6_trunk.drc.rpt]} {
  set handle [open $level_dir/6_trunk.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$markers} {
  error "route_trunk: $markers router violations on the trunk, see $level_dir/6_trunk.drc.rpt"
}

# Write the routed trunk, then check each net's length against its pins' span
write_db $level_dir/6_trunk.odb
set lengths [exec env ODB=$level_dir/6_trunk.odb NETS=$trunk_nets openroad -no_init -python -exit scripts/route_lengths.py]
set handle [open $level_dir/6_trunk.lengths.rpt w]
puts $handle $lengths
close $handle
set checked 0
foreach line [split $lengths \n] {
  if {![regexp {^route_lengths: (\S+): span ([0-9.]+) um, routed ([0-9.]+) um} $line -> name span length]} continue
  puts "route_trunk: $name routed $length um for a $span um span"
  if {$length > $route(trunk_detour) * $span + 50.0} {
    error "route_trunk: $name routed $length um, over $route(trunk_detour) times its $span um span"
  }
  incr checked
}
if {$checked != [llength $trunk_nets]} {
  error "route_trunk: lengths read for $checked of [llength $trunk_nets] trunk nets"
}

# Extract the trunk, so that later stages time it with its routed parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef -nets [get_nets $trunk_nets] $level_dir/6_trunk.spef
estimate_with_trunk -placement
report_clock_tree 6_trunk
report_partition_clocks slow [partition_latency_ns]
report_stage 6_trunk
