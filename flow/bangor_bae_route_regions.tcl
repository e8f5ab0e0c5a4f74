# Global-route capacity over the plan SRAMs
#
# Over a plan SRAM the top has only Metal5 across it and TopMetal1 along it.
# The grid's via stacks under every TopMetal1 strap put a Metal5 pad of
# 2.2 x 2.81 um every 11.24 um in each strap's column, at the same heights in
# every column, so a quarter of the Metal5 tracks cannot cross the SRAM; the
# global router, whose gcell edges seldom meet a pad, counted them all. Each
# turn between Metal5 and TopMetal1 needs a TopVia1 whose Metal5 pad covers
# three tracks. Keep 75% of Metal5 and half of TopMetal1 over both SRAMs.
#
# With the full count and the plan column full of the east region's logic,
# the detailed router left 2,131 Metal5 shorts over the east SRAM (run
# eighth-pass, run J). Keeping 30% of Metal5 left 984 gcells of overflow after
# 100 iterations, 694 of them on Metal5 (run ninth-pass, run K): about 45 to
# 63 nets in each 50 um of the SRAM's height crossed it, against 36 tracks.
# The plan column now holds no rows, which removes most of those nets.
#
# The regions stop 10 um inside each SRAM, so that the gcells across its edge
# keep their full capacity: with the regions on the SRAMs' outlines, the
# stage's incremental route after its repairs stopped with GRT-0232 on one
# gcell of vertical overflow across the east SRAM's west edge (capacity 3,
# usage 4; run ninth-pass, run L2).
set plan_region_inset 10.0
set plan_region_adjustment {Metal5 0.25 TopMetal1 0.5}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macros(plan)} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {1 1 -1 -1} {
    expr {[ord::dbu_to_microns $value] + $sign * $plan_region_inset}
  }]
  foreach {layer adjustment} $plan_region_adjustment {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "route_regions: [$inst getName] at $region, adjustment $plan_region_adjustment"
}
