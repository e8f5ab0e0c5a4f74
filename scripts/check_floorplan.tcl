# Floorplan and scan check
source flow/common.tcl
source flow/scan.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$level_dir/$stage.odb"}]
set failures 0
set checks 0
puts "check: $level, $odb"

proc pass {name detail} {
  global checks
  incr checks
  puts "check: $name: ok, $detail"
}

proc fail {name detail} {
  global checks failures
  incr checks
  incr failures
  puts "check: $name: FAIL, $detail"
}

proc judge {name good detail} {
  if {$good} { pass $name $detail } else { fail $name $detail }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc dbu {value} {
  return [expr {int(round($value * 1000))}]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

proc rect {area} {
  return [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {area dx dy} {
  lassign $area x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command by_name $found]
}

# Row area in um2, within a region if one is given
proc row_area {block {region {}}} {
  set area 0.0
  foreach row [$block getRows] {
    lassign [box $row] x0 y0 x1 y1
    if {[llength $region]} {
      lassign $region rx0 ry0 rx1 ry1
      set x0 [expr {max($x0, $rx0)}]
      set x1 [expr {min($x1, $rx1)}]
      if {$x1 <= $x0 || $y0 >= $ry1 || $y1 <= $ry0} continue
    }
    set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
  return $area
}

# Standard-cell area in um2, of the cells whose centre lies in a region if one is given
proc cell_area {block {region {}}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[llength $region]} {
      lassign [box $inst] x0 y0 x1 y1
      lassign $region rx0 ry0 rx1 ry1
      set x [expr {($x0 + $x1) / 2}]
      if {$x < $rx0 || $x >= $rx1} continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc pin_box {block port} {
  return [box [$block findBTerm $port]]
}

proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc pin_edge {block port} {
  lassign [rect [$block getDieArea]] dx0 dy0 dx1 dy1
  lassign [pin_box $block $port] x0 y0 x1 y1
  if {$x1 == $dx1} { return east }
  if {$x0 == $dx0} { return west }
  if {$y1 == $dy1} { return north }
  if {$y0 == $dy0} { return south }
  return none
}

proc pin_layers {block port} {
  set layers {}
  foreach pin [[$block findBTerm $port] getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# A key of the locked limits' [routing] table
proc limit {key} {
  global level
  set handle [open signoff/$level.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "check: signoff/$level.limits.toml has no $key"
  }
  return $value
}

# Check the flow settings against the limits
set top_layer [limit top_layer]
set top_supply_layer [limit top_supply_layer]
judge settings/top_layer [expr {$place(max_layer) eq $top_layer}] "signals routed up to $place(max_layer), limit $top_layer"

# Check the start utilization on the floorplan checkpoint, in a database of its own.
# The outline is rounded up to whole rows and sites, which lowers the figure by up
# to 0.3 points, and cut_rows takes whole rows at the halos' edges, which raises it
# by up to 0.5 points. One point either way is allowed.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $level_dir/2_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set target [expr {100.0 * $floorplan(utilization)}]
if {$level eq "bae_channel"} {
  set start_pct [expr {100.0 * [cell_area $start_block] / [row_area $start_block]}]
  set what "cells after scan over the partition's rows"
} else {
  set plan [instances_of $start_block $macros(plan)]
  lassign [rect [$start_block getCoreArea]] cx0 cy0 cx1 cy1
  set east [list [expr {[lindex [box [lindex $plan 0]] 0] - [dbu $floorplan(halo_x)]}] $cy0 $cx1 $cy1]
  # Rows under a soft blockage are kept for the repairs' repeaters (the plan
  # column), not for the placed logic: they do not count at the start
  set reserved 0.0
  foreach blockage [$start_block getBlockages] {
    if {![$blockage isSoft]} continue
    set reserved [expr {$reserved + [row_area $start_block [rect [$blockage getBBox]]]}]
  }
  set start_pct [expr {100.0 * [cell_area $start_block] / ([row_area $start_block $east] - $reserved)}]
  set what [format "the top's cells after scan over the east region's rows, less %.0f um2 of rows kept for repeaters" $reserved]
}
judge utilization/start [expr {abs($start_pct - $target) <= 1.0}] \
  [format "%.1f%% of %s, target %.0f%%" $start_pct $what $target]

# Load the checked database
read_db $odb
set block [ord::get_db_block]
lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set halo_x [dbu $floorplan(halo_x)]
set halo_y [dbu $floorplan(halo_y)]
set macros_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros_placed $inst }
}

if {$level eq "bae_channel"} {

  # FIFO SRAMs: north one R0 on the core's north edge, south one MX on its south
  # edge, both with their pin edge toward the logic between them
  set fifo [lsort -command {apply {{a b} { expr {[lindex [box $a] 1] - [lindex [box $b] 1]} }}} [instances_of $block $macros(fifo)]]
  judge macros/count [expr {[llength $fifo] == 2 && [llength $macros_placed] == 2}] "[llength $fifo] FIFO SRAMs of [llength $macros_placed] macros"
  lassign $fifo south north
  judge macros/north [expr {[$north getOrient] eq "R0" && [lindex [box $north] 3] == $core_y1}] \
    "[$north getName] [$north getOrient], top at [um [lindex [box $north] 3]] um, core top at [um $core_y1] um"
  judge macros/south [expr {[$south getOrient] eq "MX" && [lindex [box $south] 1] == $core_y0}] \
    "[$south getName] [$south getOrient], bottom at [um [lindex [box $south] 1]] um, core bottom at [um $core_y0] um"

  # Crossing bands: no rows, a Metal5 keep-out across the full width, and no
  # Metal5 supply shape but the SRAM straps
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach sram $fifo side {south north} {
    lassign [box $sram] sx0 sy0 sx1 sy1
    set band [list $die_x0 $sy0 $die_x1 $sy1]
    set rows_in_band 0
    foreach row [$block getRows] {
      if {[overlaps [box $row] $band]} { incr rows_in_band }
    }
    judge band/$side/rows [expr {$rows_in_band == 0}] "$rows_in_band rows inside [um $sy0] to [um $sy1] um"
    set covered 0
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[$obstruction_box getTechLayer] ne $metal5} continue
      lassign [box $obstruction] ox0 oy0 ox1 oy1
      if {$ox0 <= $die_x0 && $ox1 >= $die_x1 && $oy0 <= $sy0 && $oy1 >= $sy1} { set covered 1 }
    }
    if {$stage ne "2_floorplan"} {
      judge band/$side/keepout $covered "Metal5 keep-out over the full width"
    }
    set stray 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            if {$via eq "NULL"} { error "check: a supply via of [$net getName] has no definition" }
            if {"Metal5" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
          } elseif {[$shape getTechLayer] ne $metal5} {
            continue
          }
          set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {![overlaps $shape_box $band]} continue
          if {[lindex $shape_box 0] >= $sx0 - $halo_x && [lindex $shape_box 2] <= $sx1 + $halo_x} continue
          incr stray
        }
      }
    }
    judge band/$side/metal5 [expr {$stray == 0}] "$stray Metal5 supply shapes in the band beside the SRAM"
  }

  # Signal wiring, once routed, is judged by the band keep-out only
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
  }
  judge band/signal_wires [expr {$routed == 0}] "$routed signal nets routed; this check reads placed databases"

  # Pins at the heights of their bands, on the side layer
  set logic [list [expr {[lindex [box $south] 3] + $halo_y}] [expr {[lindex [box $north] 1] - $halo_y}]]
  foreach {group edge low high} [list \
      pins_north_east east [lindex [box $north] 1] [lindex [box $north] 3] \
      pins_south_east east [lindex [box $south] 1] [lindex [box $south] 3] \
      pins_north_west west [lindex [box $north] 1] [lindex [box $north] 3] \
      pins_middle_east east {*}$logic] {
    set misplaced {}
    set ports [ports_matching $block $floorplan($group)]
    foreach port $ports {
      lassign [pin_box $block $port] x0 y0 x1 y1
      if {[pin_edge $block $port] ne $edge || $y0 < $low || $y1 > $high || [pin_layers $block $port] ne $floorplan(pin_layer_side)} {
        lappend misplaced $port
      }
    }
    judge pins/$group [expr {[llength $ports] > 0 && ![llength $misplaced]}] \
      "[llength $ports] pins on the $edge edge between [um $low] and [um $high] um, misplaced: [llength $misplaced] [lrange $misplaced 0 4]"
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
  }
  set grouped [llength [ports_matching $block [concat $floorplan(pins_north_east) $floorplan(pins_south_east) $floorplan(pins_north_west) $floorplan(pins_middle_east)]]]
  judge pins/all_grouped [expr {$grouped == $signal_ports}] "$grouped of $signal_ports signal pins in a group"

  # Utilization over the rows at this stage
  set placed_pct [expr {100.0 * [cell_area $block] / [row_area $block]}]
  judge utilization/$stage [expr {$placed_pct <= 65.0}] [format "%.1f%% of the rows, ceiling 65%%" $placed_pct]

} else {

  # Outline about 3.5:1
  set die [rect [$block getDieArea]]
  set aspect [expr {double([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1])}]
  judge outline/aspect [expr {$aspect >= 3.3 && $aspect <= 3.7}] [format "%.2f:1, between 3.3 and 3.7" $aspect]

  # Partitions in a row, R0, west to east in name order, with channels of at most 60 um
  set partitions [instances_of $block bae_channel]
  judge macros/partitions [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set previous {}
  set widest 0
  foreach inst $partitions {
    set part_box [box $inst]
    if {[$inst getOrient] ne "R0"} { fail macros/[$inst getName] "orientation [$inst getOrient], must be R0" }
    if {[llength $previous]} {
      set channel [expr {[lindex $part_box 0] - [lindex $previous 2]}]
      set widest [expr {max($widest, $channel)}]
      if {$channel <= 0 || [lindex $part_box 1] != [lindex $previous 1]} { fail macros/row "[$inst getName] is not east of its neighbour in one row" }
    }
    set previous $part_box
  }
  judge macros/channels [expr {$widest > 0 && $widest <= [dbu 60.0]}] "widest channel [um $widest] um, limit 60 um"

  # Channels: rows only under the bands, where the buses' repeaters sit, none
  # between them, and a thinned supply via stack with a Metal4 stripe there
  set partition_bands {}
  source $::env(FLOW_DIR)/bae_channel/bae_channel.bands.tcl
  set spans [lsort -real -index 0 $partition_bands]
  set part_y [lindex [box [lindex $partitions 0]] 1]
  set between 0
  set under 0
  set stripes 0
  foreach inst $partitions {
    set x0 [lindex [box $inst] 2]
    set x1 [expr {$x0 + [dbu 60.0]}]
    foreach row [$block getRows] {
      lassign [box $row] rx0 ry0 rx1 ry1
      if {$rx1 <= $x0 || $rx0 >= $x1} continue
      set gap 0
      foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        if {$ry1 > $part_y + [dbu [lindex $lower 1]] && $ry0 < $part_y + [dbu [lindex $upper 0]]} { set gap 1 }
      }
      if {$gap} { incr between } else { incr under }
    }
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal4"} continue
          if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape getDY] > [dbu 50.0]} { incr stripes }
        }
      }
    }
  }
  judge channels/rows [expr {$between == 0 && $under > 0}] "$under channel rows under the bands, $between between them"
  judge channels/stripes [expr {$stripes >= 4 * [llength $partitions]}] "$stripes Metal4 supply stripes in the channels, at least two nets in two bands a channel"

  # Plan SRAMs upright east of the partitions, the west one R90 and the east one
  # R270, so that both pin edges face the column between them
  set plan [lsort -command {apply {{a b} { expr {[lindex [box $a] 0] - [lindex [box $b] 0]} }}} [instances_of $block $macros(plan)]]
  lassign $plan west_plan east_plan
  judge macros/plan_count [expr {[llength $plan] == 2 && [llength $macros_placed] == 6}] "[llength $plan] plan SRAMs of [llength $macros_placed] macros"
  judge macros/plan_west [expr {[$west_plan getOrient] eq "R90" && [lindex [box $west_plan] 0] > [lindex $previous 2]}] "[$west_plan getName] [$west_plan getOrient], pins to the east"
  judge macros/plan_east [expr {[$east_plan getOrient] eq "R270" && [lindex [box $east_plan] 0] > [lindex [box $west_plan] 2]}] "[$east_plan getName] [$east_plan getOrient], pins to the west"
  set east [list [expr {[lindex [box $west_plan] 0] - $halo_x}] $core_y0 $core_x1 $core_y1]
  set plan_gap [expr {[lindex [box $west_plan] 0] - [lindex $previous 2]}]
  judge macros/plan_near_west [expr {$plan_gap <= [dbu [expr {60.0 + $floorplan(halo_x) + 0.48}]]}] "west plan SRAM [um $plan_gap] um east of the last partition, one channel and its halo"

  # Pins: pulse-shaper groups on the west edge in channel order, ps0 at the north
  set order_ok 1
  set ceiling $die_y1
  for {set channel 0} {$channel < 4} {incr channel} {
    set ports [ports_matching $block [list ps${channel}_*]]
    set high 0
    set low $die_y1
    foreach port $ports {
      lassign [pin_box $block $port] x0 y0 x1 y1
      if {[pin_edge $block $port] ne "west"} { set order_ok 0 }
      set high [expr {max($high, $y1)}]
      set low [expr {min($low, $y0)}]
    }
    if {![llength $ports] || $high > $ceiling} { set order_ok 0 }
    set ceiling $low
  }
  judge pins/shaper $order_ok "ps0 to ps3 on the west edge, north to south"
  set wrong {}
  foreach port [ports_matching $block $floorplan(pins_east)] {
    if {[pin_edge $block $port] ne "east"} { lappend wrong $port }
  }
  judge pins/east [expr {![llength $wrong]}] "east-edge pins, misplaced: [llength $wrong] [lrange $wrong 0 4]"
  lassign [pin_box $block clk] x0 y0 x1 y1
  judge pins/clock [expr {[pin_edge $block clk] eq "north" && $die_x1 - $x1 <= [dbu [expr {2 * $floorplan(clock_pin_inset)}]]}] "clk on the north edge, [um [expr {$die_x1 - $x1}]] um from the east corner"
  set south_pins [llength [lmap port [ports_matching $block *] { if {[pin_edge $block $port] eq "south"} { set port } else continue }]]
  judge pins/south [expr {$south_pins == 0}] "$south_pins pins on the south edge"

  # TopMetal2 straps at most 5 um wide, or else 5 um from their neighbours
  set wide 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
        if {min([$shape getDX], [$shape getDY]) > [dbu 5.0]} { incr wide }
      }
    }
  }
  judge grid/topmetal2_width [expr {$wide == 0}] "$wide TopMetal2 shapes wider than 5 um"

  # Utilization of the east region at this stage, and the cells outside it
  set placed_pct [expr {100.0 * [cell_area $block $east] / [row_area $block $east]}]
  set west_edge [lindex [box [lindex $partitions 0]] 0]
  set outside_area [expr {[cell_area $block] - [cell_area $block $east]}]
  judge utilization/$stage [expr {$placed_pct <= 65.0}] [format "east region %.1f%% of its rows, ceiling 65%%; %.0f um2 of cells in the west strip and channels" $placed_pct $outside_area]
}

# Macros on the manufacturing grid, inside the core, apart, with no cell or row in a halo
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros {}
foreach inst $macros_placed {
  lassign [box $inst] x0 y0 x1 y1
  if {$x0 % $grid || $y0 % $grid || $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend bad_macros [$inst getName] }
  foreach other $macros_placed {
    if {$other ne $inst && [overlaps [box $inst] [box $other]]} { lappend bad_macros [$inst getName] }
  }
}
judge macros/legal [expr {![llength $bad_macros]}] "[llength $macros_placed] macros on the grid, inside the core and apart [lsort -unique $bad_macros]"
set in_halo 0
set rows_in_halo 0
foreach inst $macros_placed {
  set keepout [grow [box $inst] [expr {$halo_x - 1}] [expr {$halo_y - 1}]]
  foreach row [$block getRows] {
    if {[overlaps [box $row] $keepout]} { incr rows_in_halo }
  }
  if {$stage in {2_floorplan 3_pdn 4_global_place}} continue
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    if {[overlaps [box $cell] $keepout]} { incr in_halo }
  }
}
judge halos [expr {$in_halo == 0 && $rows_in_halo == 0}] "$in_halo cells and $rows_in_halo rows inside the macros' halos ([um $halo_x] x [um $halo_y] um)"

# Supply pins on the top supply layer only
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$stage eq "2_floorplan"} break
  if {$bterm eq "NULL"} {
    fail supply/$net "no $net pin"
    continue
  }
  set layers [pin_layers $block $net]
  judge supply/$net [expr {$layers eq $top_supply_layer}] "$net pins on $layers, limit $top_supply_layer"
}

# Signal pins no higher than the top routing layer
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach layer [pin_layers $block [$bterm getName]] {
    if {[lsearch $order $layer] > [lsearch $order $top_layer]} { lappend high_pins [$bterm getName] }
  }
}
judge pins/layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer"

# Scan: no plain flop left, and every chain traced from its scan input to its scan output
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} { incr plain }
}
judge scan/flops [expr {$plain == 0}] "$plain flops without scan"

# The scan loads of a net, through any buffers that repair put on it
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads port:[$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
      }
    } elseif {$pin in {SCD D} && ($pin eq "SCD" || [string match scan_lockup_* [$inst getName]])} {
      lappend loads $iterm
    } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

if {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
  set seen [dict create]
  set chain_count [expr {$level eq "bae_channel" ? $scan(chains) : $scan(partition_chains) + $scan(chains)}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set partitions_passed {}
    set last ""
    set latch ""
    set where "scan_in\[$chain\]"
    set status ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set status "[llength $loads] scan loads after $where"
        break
      }
      set load [lindex $loads 0]
      if {$load eq "port:scan_out\[$chain\]"} break
      if {[string match port:* $load]} {
        set status "reaches [string range $load 5 end] after $where"
        break
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set where [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        lappend partitions_passed [$inst getName]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      } elseif {$pin eq "SCD"} {
        if {[dict exists $seen [$inst getName]]} {
          set status "[$inst getName] is in two chains"
          break
        }
        dict set seen [$inst getName] $chain
        incr flops
        set last $inst
        set net [[$inst findITerm Q] getNet]
      } else {
        set latch $inst
        break
      }
      if {$net eq "NULL"} {
        set status "the chain stops at [$inst getName]"
        break
      }
    }
    set direct [expr {$level eq "bangor_bae" && $chain < $scan(partition_chains)}]
    if {$status eq "" && $direct && $latch ne ""} {
      set status "has a lockup latch of its own at the top"
    } elseif {$status eq "" && !$direct && $latch eq ""} {
      set status "reaches scan_out\[$chain\] without a lockup latch"
    } elseif {$status eq "" && !$direct} {
      set gate_net [[$latch findITerm Q] getNet]
      set gate [lindex [lmap iterm [$gate_net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }] 0]
      set reaches [expr {[scan_loads [[$gate findITerm X] getNet]] eq [list "port:scan_out\[$chain\]"]}]
      set out_tied 0
      set reset_net [[$latch findITerm RESET_B] getNet]
      if {$reset_net ne "NULL"} {
        foreach iterm [$reset_net getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { set out_tied 1 }
        }
      }
      set tail_bad 0
      if {$last ne ""} {
        foreach pattern $scan(no_tail) {
          if {[string match $pattern [$last getName]]} { set tail_bad 1 }
        }
      }
      if {[[$latch getMaster] getName] ne $scan(lockup) || !$reaches || !$out_tied} {
        set status "does not end in a lockup latch and gate on scan_out\[$chain\]"
      } elseif {$tail_bad} {
        set status "ends on a synchronizer's first stage [$last getName]"
      }
    }
    if {$direct} {
      set expected [lmap inst [instances_of $block bae_channel] { $inst getName }]
      if {$status eq "" && $partitions_passed ne $expected} { set status "passes $partitions_passed" }
      if {$status eq "" && $flops} { set status "holds $flops top flops" }
    } elseif {$status eq "" && !$flops} {
      set status "holds no flops"
    }
    judge scan/chain$chain [expr {$status eq ""}] [expr {$status ne "" ? $status : $direct ? "through [llength $partitions_passed] partitions to scan_out\[$chain\]" : "$flops flops, lockup latch and gate at scan_out\[$chain\]"}]
  }
  set scan_flop_count [llength [scan_flops]]
  judge scan/coverage [expr {[dict size $seen] == $scan_flop_count}] "[dict size $seen] of $scan_flop_count scan flops in a chain"
}

puts "check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
