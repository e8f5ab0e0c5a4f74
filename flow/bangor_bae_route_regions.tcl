# Global-route capacity over the plan SRAMs
#
# Over a plan SRAM the top has only Metal5 across it and TopMetal1 along it.
# The grid's via arrays under every TopMetal1 strap and the TopVia1 pads of
# each turn take far more of that Metal5 than the global router counts. At
# the full count it filled the east SRAM's Metal5 with the east region's own
# nets to 38% of its tracks, and the detailed router left 2,131 Metal5 shorts
# there after seven iterations (run eighth-pass, run J). Keep 30% of Metal5
# and half of TopMetal1 over both SRAMs.
set plan_region_adjustment {Metal5 0.7 TopMetal1 0.5}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macros(plan)} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  foreach {layer adjustment} $plan_region_adjustment {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "route_regions: [$inst getName] at $region, adjustment $plan_region_adjustment"
}
