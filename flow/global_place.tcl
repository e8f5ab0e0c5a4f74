# Global placement and scan stitching
source flow/common.tcl
source flow/scan.tcl

load_checkpoint $level_dir/3_pdn.odb
set block [ord::get_db_block]

# Routing layers and their share of tracks
set_routing_layers -signal $place(min_layer)-$place(max_layer)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Place at the target density, for timing where the level allows it
set placement_args [list -density $place(density)]
if {$place(timing_driven)} {
  lappend placement_args -timing_driven
}
if {[info exists place(keep_resize_below_overflow)]} {
  lappend placement_args -keep_resize_below_overflow $place(keep_resize_below_overflow)
}

# Global placement counts every placement blockage into every region, whether
# the blockage lies in the region or not: with the plan column's soft blockage,
# the west strip's region read 81,151 um2 of fixed area in its 80,514 um2 and
# diverged (GPL-0305, run eleventh-pass N1). Each soft blockage and the rows
# under it are taken out for global placement, which then covers the row-less
# area with its own dummies in the region that holds it, and are put back
# after it for the repairs and legalization.
set held_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set held_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMin] < [$box xMin] || [$row_box xMax] > [$box xMax]} {
      error "global_place: row [$row getName] crosses the east or west edge of a soft blockage"
    }
    lappend held_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
  lappend held_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $held_rows]
  odb::dbBlockage_destroy $blockage
}

global_placement {*}$placement_args

foreach held $held_blockages {
  lassign $held x0 y0 x1 y1 held_rows
  foreach row $held_rows {
    lassign $row name site x y orient sites step
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $step
  }
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  puts "global_place: soft blockage and [llength $held_rows] rows under it put back after global placement"
}

# Move each channel's input station into a block of its own in the station
# column, at the height of that channel's input pins. Kept at the height that
# global placement gave them, all four stations crowded the column's north end,
# where the partitions' link pins are, and filled its rows (run sixth-pass, top
# run B). Each block keeps its cells' order in x and y from global placement.
if {[info exists floorplan(station_cells)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set column_east [expr {[$die xMax] - round(($floorplan(core_margin_x) + $floorplan(east_edge_offset)) * $dbu)}]
  set column_west [expr {$column_east - round($floorplan(east_edge_depth) * $dbu)}]
  # Station cells by channel: by name, and the link and ready registers, which
  # synthesis names after the top's nets, by what they drive (a partition's
  # sym_* pin or a channel's ready pin)
  set station {}
  foreach inst [$block getInsts] {
    foreach pattern $floorplan(station_cells) {
      if {[regexp $pattern [$inst getName] -> channel]} {
        dict set station [$inst getName] [list $inst $channel]
        break
      }
    }
  }
  set driven {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bae_channel"} continue
    if {![regexp {(\d+)$} [$inst getName] -> channel]} {
      error "global_place: partition [$inst getName] has no channel number"
    }
    foreach term [$inst getITerms] {
      if {[string match sym_* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
        lappend driven [list [$term getNet] $channel]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^fr(\d+)_ready$} [$bterm getName] -> channel]} { lappend driven [list [$bterm getNet] $channel] }
  }
  foreach pair $driven {
    lassign $pair net channel
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL" && [regexp {sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
      dict set station [[$driver getInst] getName] [list [$driver getInst] $channel]
    }
  }
  set moved 0
  foreach channel [lsort -integer -unique [lmap entry [dict values $station] { lindex $entry 1 }]] {
    set cells [lmap entry [dict values $station] { expr {[lindex $entry 1] == $channel ? [lindex $entry 0] : [continue]} }]
    # The block spans the channel's input pins in height
    set pin_low {}
    set pin_high {}
    foreach bterm [$block getBTerms] {
      if {![string match [format $floorplan(station_pins) $channel] [$bterm getName]]} continue
      set box [$bterm getBBox]
      lappend pin_low [$box yMin]
      lappend pin_high [$box yMax]
    }
    if {![llength $pin_low]} {
      error "global_place: channel $channel has no pin matching $floorplan(station_pins)"
    }
    set block_low [tcl::mathfunc::min {*}$pin_low]
    set block_high [tcl::mathfunc::max {*}$pin_high]
    # Map the cells' spread from global placement onto the block
    set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $cells { lindex [$inst getLocation] 1 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set new_x [expr {$column_west + round(double($x - $x_low) / $x_span * ($column_east - $column_west - [$master getWidth]))}]
      set new_y [expr {$block_low + round(double($y - $y_low) / $y_span * ($block_high - $block_low - [$master getHeight]))}]
      $inst setLocation $new_x $new_y
      incr moved
    }
    puts [format "global_place: channel %d's station, %d cells, in %.1f to %.1f um by %.1f to %.1f um" $channel [llength $cells] \
      [expr {$column_west / double($dbu)}] [expr {$column_east / double($dbu)}] [expr {$block_low / double($dbu)}] [expr {$block_high / double($dbu)}]]
  }
  puts "global_place: $moved input station cells moved into their blocks"
}

# Stitch the level's own chains by location
set chain_index $scan(first_chain)
foreach chain [order_chains [scan_flops] $scan(chains)] {
  set chain [protect_tail $chain $scan(no_tail)]
  set elements [lmap flop $chain { list $flop SCD Q }]
  stitch_chain "scan_in\[$chain_index\]" "scan_out\[$chain_index\]" $elements $scan(lockup)
  puts "scan: chain $chain_index has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr chain_index
}

remove_idle_ties

estimate_parasitics -placement
report_stage 4_global_place

# Stop on an unconstrained endpoint or an unclocked register. OpenSTA also lists
# the forwarded clock's pin and endpoints bounded by set_max_delay alone; both are
# constrained, as the sign-off check takes them.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set log [utl::redirectStringEnd]
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_pins [get_full_name $source] }
}
set open_points {}
foreach line [split $log "\n"] {
  if {![regexp {^  (\S+)$} $line -> point]} {
    if {[string trim $line] ne "" && ![string match "Warning: There are * unconstrained endpoints." $line]} {
      lappend open_points $line
    }
    continue
  }
  if {$point in $clock_pins} continue
  set object [get_ports -quiet $point]
  if {![llength $object]} { set object [get_pins -quiet $point] }
  if {[llength $object]} {
    with_output_to_variable path { report_checks -to $object -path_delay max -format end }
    if {![string match "*No paths found*" $path]} continue
  }
  lappend open_points $point
}
if {[llength $open_points]} {
  puts -nonewline $log
  error "global_place: [llength $open_points] unconstrained or unclocked points"
}
puts "global_place: every endpoint constrained"

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "global_place: macro $name is not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "global_place: macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "global_place: macro $name lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "global_place: macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}
puts "global_place: [llength $placed_macros] macros fixed, on the grid and inside the core"

# Stop on a supply pin that is not on a supply net of its kind
global_connect
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "global_place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
    incr supply_pins
  }
}
puts "global_place: $supply_pins supply pins connected"
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $level_dir/4_global_place.odb
