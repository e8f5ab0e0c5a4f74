# Detailed routing
source flow/common.tcl
source flow/back_end.tcl

set ::clock_tree_built 1
load_checkpoint $level_dir/7_global_route.odb
if {![grt::have_routes]} {
  error "detail_route: $level_dir/7_global_route.odb holds no global routes"
}

# Remove the global router's wires. Once its antenna repair inserts jumpers, it
# leaves a wire on almost every net, and the detailed router takes them as
# routes and stops on pins that they cross (DRT-1231). The clock trunk keeps the
# wires of its own stage.
set trunk_nets [trunk_net_names]
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $trunk_nets} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "detail_route: global-route wires of $cleared nets removed, [llength $trunk_nets] trunk nets kept"

# Place decap at the drop's hot spots before routing, where the router keeps
# Metal1 clear of them; the final fill has none
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $finish(decap_target_ff) -cells $finish(decap_cells)

# Legalize the decap cells alone, since insert_decap can put them over other
# cells; every other cell is held where global routing found it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
route_in_detail 8_detail_route

# Write the database before extraction, which drops the router's patches, then
# time it with extracted parasitics
write_db $level_dir/8_detail_route.odb
annotate_routed 8_detail_route
report_clock_tree 8_detail_route
report_stage 8_detail_route
