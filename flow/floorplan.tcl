# Floorplan
source flow/common.tcl
source flow/scan.tcl

read_physical
read_libraries
read_verilog $level_dir/synth.v
link_design $synth(top)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {int(round($microns * $dbu))}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Fix a macro with its lower-left corner at x, y in the given orientation
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y $orient"
}

proc master_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Create rows and routing tracks, on the cells' grid for Metal1 to Metal5
proc initialize_core {die_width die_height margin_x margin_y} {
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Remove the buffers that ABC left
remove_buffers

# Replace flops by scan flops ahead of the power grid
swap_scan_flops scan_en

# Measure the standard-cell area after scan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: standard cells %.0f um2 after scan" $cell_area]

set site_width 0.48
set row_height 3.78
set margin_x $floorplan(core_margin_x)
set margin_y $floorplan(core_margin_y)
set halo_x $floorplan(halo_x)
set halo_y $floorplan(halo_y)

if {$level eq "bae_channel"} {

  # Size the partition: FIFO rows north and south, logic rows between them
  lassign [master_size $macros(fifo)] sram_width sram_height
  set core_width [snap_up [expr {$floorplan(west_gap) + $sram_width + $floorplan(east_gap)}] $site_width]
  set blocked [expr {2 * ($core_width * $sram_height + ($sram_width + 2 * $halo_x) * $halo_y)}]
  set core_height [expr {($cell_area / $floorplan(utilization) + $blocked) / $core_width}]
  set core_height [expr {max($core_height, 2 * ($sram_height + $halo_y) + $floorplan(min_logic_height))}]
  # Widen the partition rather than let it outgrow the top's height. The bands
  # grow with the width, so the width follows from the logic rows and halos.
  if {$core_height > $floorplan(max_core_height)} {
    set core_height [expr {floor($floorplan(max_core_height) / $row_height) * $row_height}]
    set halo_area [expr {2 * ($sram_width + 2 * $halo_x) * $halo_y}]
    set core_width [snap_up [expr {($cell_area / $floorplan(utilization) + $halo_area) / ($core_height - 2 * $sram_height)}] $site_width]
    set blocked [expr {2 * $core_width * $sram_height + $halo_area}]
  }
  set core_height [snap_up $core_height $row_height]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_core $die_width $die_height $margin_x $margin_y

  # Place the FIFO SRAMs against the north and south edges, pins toward the logic
  set fifo [instances_of $macros(fifo)]
  set sram_x [expr {$margin_x + [snap_up $floorplan(west_gap) $site_width]}]
  set north_y [expr {$margin_y + $core_height - $sram_height}]
  place_block [lindex $fifo 0] $sram_x $north_y R0
  place_block [lindex $fifo 1] $sram_x $margin_y MX

  set band(north) [list $north_y [expr {$north_y + $sram_height}]]
  set band(south) [list $margin_y [expr {$margin_y + $sram_height}]]
  set logic_rows [list [expr {$margin_y + $sram_height + $halo_y}] [expr {$north_y - $halo_y}]]
  set free_area [expr {$core_width * $core_height - $blocked}]

} else {

  # Size the top: west strip, four partitions with channels, east region
  lassign [master_size bae_channel] part_width part_height
  lassign [master_size $macros(plan)] plan_width plan_height
  set core_height [snap_up [expr {$part_height + $floorplan(north_strip) + $floorplan(south_strip)}] $row_height]
  set plan_blocked [expr {2 * ($plan_height + 2 * $halo_y) * ($plan_width + 2 * $halo_x)}]
  # The column between the plan SRAMs keeps no rows over their height where
  # the level says so (0), or keeps them for repeaters alone (repeaters), and
  # in both cases the east region grows by its area
  set plan_column_rows [expr {[info exists floorplan(plan_column_rows)] ? $floorplan(plan_column_rows) : 1}]
  if {$plan_column_rows ne "1"} {
    set plan_blocked [expr {$plan_blocked + ($floorplan(plan_column) - 2 * $halo_x) * ($plan_width + 2 * $halo_y)}]
  }
  set east_width [expr {($cell_area / $floorplan(utilization) + $plan_blocked) / $core_height}]
  set east_width [expr {max($east_width, 2 * ($plan_height + 2 * $halo_x) + $floorplan(plan_column) + $floorplan(min_east_logic))}]
  set east_width [snap_up $east_width $site_width]
  set channel [expr {floor($floorplan(channel) / $site_width) * $site_width}]
  set partitions [instances_of bae_channel]
  set count [llength $partitions]
  set core_width [expr {[snap_up $floorplan(west_strip) $site_width] + $count * ($part_width + $channel) + $east_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_core $die_width $die_height $margin_x $margin_y

  # Place the partitions west to east in name order
  set part_y [expr {$margin_y + [snap_up $floorplan(south_strip) $row_height]}]
  set west_strip [snap_up $floorplan(west_strip) $site_width]
  set x [expr {$margin_x + $west_strip}]
  foreach inst $partitions {
    place_block $inst $x $part_y R0
    set x [expr {$x + $part_width + $channel}]
  }

  # Keep wires out of the die margins above and below the partitions. The top
  # crosses a partition on its bands' Metal5 alone; the clock trunk otherwise
  # ran in the 3.78 um north margin on Metal2 and Metal3 (run sixth-pass).
  if {[info exists floorplan(margin_obstruction_layers)]} {
    set obstructions 0
    foreach inst $partitions {
      set box [$inst getBBox]
      foreach layer_name $floorplan(margin_obstruction_layers) {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} { error "floorplan: no layer $layer_name" }
        foreach {y0 y1} [list 0 [$box yMin] [$box yMax] [dbu $die_height]] {
          if {$y1 > $y0} {
            odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
            incr obstructions
          }
        }
      }
    }
    puts "floorplan: $obstructions obstructions in the die margins over the partitions"
  }

  # Stand the plan SRAMs upright at the west side of the east region, pins facing a shared column
  set east_x $x
  set plan [instances_of $macros(plan)]
  # Keep the north band clear: the SRAMs' supply via stacks would block its Metal5
  set partition_bands {}
  source $::env(FLOW_DIR)/bae_channel/bae_channel.bands.tcl
  set north_band_bottom [expr {$part_y + [tcl::mathfunc::max {*}[lmap span $partition_bands { lindex $span 0 }]]}]
  set plan_y [expr {floor(($north_band_bottom - $halo_y - $plan_width) / $row_height) * $row_height}]
  set plan_y [expr {max($plan_y, $margin_y + $halo_y)}]
  set west_plan_x [expr {$east_x + [snap_up $halo_x $site_width]}]
  set east_plan_x [expr {$west_plan_x + [snap_up [expr {$plan_height + $floorplan(plan_column)}] $site_width]}]
  place_block [lindex $plan 0] $west_plan_x $plan_y R90
  place_block [lindex $plan 1] $east_plan_x $plan_y R270

  # Keep the output pin registers in the west strip. The input stations are
  # moved into their column after global placement, since a fence in the
  # middle of the east region made the placer diverge (GPL-0307).
  set fences [list west_strip $margin_x [expr {$margin_x + $west_strip}] $floorplan(west_strip_cells)]
  foreach {name x0 x1 patterns} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $margin_y] [dbu $x1] [dbu [expr {$margin_y + $core_height}]]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "floorplan: $members registers fenced in the $name, $x0 to $x1 um"
  }

  set east_area [expr {$east_width * $core_height - $plan_blocked}]
  set free_area $east_area
}

# Cut rows under macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Clear the crossing bands of rows: the via stacks from the straps to the rails
# would otherwise block the band's Metal5 across its whole height. Rows that run
# on beyond the cleared span keep their ends.
proc clear_rows {x_low x_high y_low y_high} {
  set block [ord::get_db_block]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $x_low] || [$box xMin] >= [dbu $x_high]} continue
    if {[$box yMax] <= [dbu $y_low] || [$box yMin] >= [dbu $y_high]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr removed
    set west_sites [expr {([dbu $x_low] - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$x0 + (([dbu $x_high] - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x1 - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
  return $removed
}

if {$level eq "bae_channel"} {
  foreach side {north south} {
    set removed [clear_rows 0 $die_width {*}$band($side)]
    puts "floorplan: $side band $band($side) um, $removed row pieces removed"
  }
} else {
  # The top's buses cross the channels at the partitions' band heights, on
  # Metal5, so their repeaters belong under the bands. The channels keep rows
  # only there: a repeater between the bands left its net two ways to the band,
  # up the crowded channel or across a partition that has no horizontal track
  # for the top (22,971 gcells of overflow at zero capacity, run third-pass).
  # pdn.tcl keeps the bands' Metal5 open over these rows.
  set channel_x [lmap inst $partitions { expr {[[$inst getBBox] xMax] / double($dbu)} }]
  set band_spans [lsort -real -index 0 $partition_bands]
  foreach x0 $channel_x {
    foreach lower [lrange $band_spans 0 end-1] upper [lrange $band_spans 1 end] {
      clear_rows $x0 [expr {$x0 + $channel}] [expr {$part_y + [lindex $lower 1]}] [expr {$part_y + [lindex $upper 0]}]
    }
  }
  puts "floorplan: channels keep rows only at the band heights"

  # The plan column: without rows, the placer cannot fill it with the east
  # region's logic, whose nets then cross the east plan SRAM on Metal5
  if {$plan_column_rows eq "0"} {
    set west_box [[lindex $plan 0] getBBox]
    set east_box [[lindex $plan 1] getBBox]
    set removed [clear_rows [expr {[$west_box xMax] / double($dbu)}] [expr {[$east_box xMin] / double($dbu)}] \
      [expr {[$west_box yMin] / double($dbu) - $halo_y}] [expr {[$west_box yMax] / double($dbu) + $halo_y}]]
    puts "floorplan: plan column without rows over the plan SRAMs, $removed row pieces removed"
  } elseif {$plan_column_rows eq "repeaters"} {
    # Without rows, the repairs' repeaters on nets across the SRAMs and the
    # column were legalized into the rows just north and south of them, which
    # they filled to 100% (run tenth-pass, run M1: 335 repeaters north of the
    # SRAMs, 839 of the detailed router's 1,120 markers there). The rows stay,
    # under a soft blockage: global placement keeps the logic out, and the
    # repairs' repeaters and legalization, which ignore a soft blockage, use
    # them. The start utilization does not count them (the floorplan check).
    set west_box [[lindex $plan 0] getBBox]
    set east_box [[lindex $plan 1] getBBox]
    set halo_dbu [expr {round($halo_y * $dbu)}]
    set column [odb::dbBlockage_create [ord::get_db_block] [$west_box xMax] [expr {[$west_box yMin] - $halo_dbu}] \
      [$east_box xMin] [expr {[$west_box yMax] + $halo_dbu}]]
    $column setSoft
    puts "floorplan: plan column rows kept for repeaters under a soft blockage"
  } elseif {$plan_column_rows ne "1"} {
    error "floorplan: plan_column_rows is 0, 1 or repeaters, not $plan_column_rows"
  }
}

# Pins
suppress_message PPL 70

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[lsearch -exact $found $name] >= 0} continue
      if {[string match $pattern $name]} { lappend group $name }
    }
    foreach name [lsort -dictionary -decreasing $group] { lappend found $name }
  }
  return $found
}

# Spread a list of ports over a span of one edge, first port at the high end
proc place_ports {ports edge low high} {
  global die_width die_height floorplan
  if {![llength $ports]} return
  set tech [ord::get_db_tech]
  if {$edge in {east west}} {
    set layer $floorplan(pin_layer_side)
  } else {
    set layer $floorplan(pin_layer_edge)
  }
  set pitch [microns [[$tech findLayer $layer] getPitch]]
  set slots [expr {int(floor(($high - $low) / $pitch))}]
  set step [expr {max($floorplan(pin_min_pitch), $slots / [llength $ports])}]
  if {$step * [llength $ports] > $slots} {
    error "floorplan: [llength $ports] pins do not fit between $low and $high on the $edge edge"
  }
  set start [expr {ceil($low / $pitch) * $pitch + ($slots - $step * ([llength $ports] - 1)) / 2 * $pitch}]
  set position [expr {$start + $step * ([llength $ports] - 1) * $pitch}]
  foreach port $ports {
    switch $edge {
      east  { set location [list $die_width $position]; set size {1.0 0.2} }
      west  { set location [list 0 $position]; set size {1.0 0.2} }
      north { set location [list $position $die_height]; set size {0.2 1.0} }
      south { set location [list $position 0]; set size {0.2 1.0} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position - $step * $pitch}]
  }
}

if {$level eq "bae_channel"} {
  place_ports [ports_matching $floorplan(pins_north_east)] east {*}$band(north)
  place_ports [ports_matching $floorplan(pins_south_east)] east {*}$band(south)
  place_ports [ports_matching $floorplan(pins_north_west)] west {*}$band(north)
  place_ports [ports_matching $floorplan(pins_middle_east)] east {*}$logic_rows
} else {
  set quarter [expr {$die_height / 4.0}]
  for {set channel_index 0} {$channel_index < 4} {incr channel_index} {
    set top_edge [expr {$die_height - $channel_index * $quarter}]
    place_ports [ports_matching [list ps${channel_index}_valid ps${channel_index}_dwell ps${channel_index}_data*]] west \
      [expr {$top_edge - $quarter}] $top_edge
  }
  place_ports [ports_matching $floorplan(pins_east)] east 0 $die_height
  place_ports [ports_matching clk] north [expr {$die_width - $floorplan(clock_pin_inset) - 5.0}] [expr {$die_width - $floorplan(clock_pin_inset) + 5.0}]
}

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Record the outline
set utilization [expr {100.0 * $cell_area / $free_area}]
set handle [open $level_dir/floorplan.rpt w]
puts $handle [format "die_um            %.2f x %.2f" $die_width $die_height]
puts $handle [format "core_um           %.2f x %.2f" $core_width $core_height]
puts $handle [format "cell_area_um2     %.0f" $cell_area]
puts $handle [format "free_area_um2     %.0f" $free_area]
puts $handle [format "utilization_pct   %.1f" $utilization]
close $handle
puts [format "floorplan: die %.2f x %.2f um, utilization %.1f%% of the free area" $die_width $die_height $utilization]

write_db $level_dir/2_floorplan.odb
