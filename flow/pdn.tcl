# Power grid
source flow/common.tcl

read_db $level_dir/2_floorplan.odb
set block [ord::get_db_block]

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Connect every supply pin, the SRAMs' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "bae_channel"} {

  # Rails and TopMetal1 straps, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(tm1_width) -pitch $pdn(tm1_pitch) -offset $pdn(tm1_offset)
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # Metal5 straps across the FIFO SRAMs' Metal4 supply pins
  define_pdn_grid -name fifo -macro -cells $macros(fifo) -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid fifo -layer Metal5 -width $pdn(sram_m5_width) -pitch $pdn(sram_m5_pitch) -offset $pdn(sram_m5_offset)
  add_pdn_connect -grid fifo -layers {Metal4 Metal5}
  add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

} else {

  # Rails, TopMetal1 straps in the top's own regions and TopMetal2 straps over the whole block
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(tm1_width) -pitch $pdn(tm1_pitch) -offset $pdn(tm1_offset)
  add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(tm2_width) -pitch $pdn(tm2_pitch) -offset $pdn(tm2_offset)
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Join the partitions' TopMetal1 pins from TopMetal2
  define_pdn_grid -name partition -macro -cells bae_channel -voltage_domains CORE
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  # Reach the plan SRAMs' Metal4 supply pins from the TopMetal1 straps above them
  define_pdn_grid -name plan -macro -cells $macros(plan) -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid plan -layers {Metal4 TopMetal1}
}

pdngen

# Reserve the crossing bands: over each SRAM row the partition keeps Metal5 for the
# top's buses, so no signal of its own may use it there. The SRAM straps stay.
if {$level eq "bae_channel"} {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macros(fifo)} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$die xMin] [$box yMin] [$die xMax] [$box yMax]
    puts "pdn: Metal5 band [expr {[$box yMin] / 1000.0}] to [expr {[$box yMax] / 1000.0}] um kept for the top"
  }
}

# Over the plan SRAMs, take out the supply via stacks at the band heights, so that
# buses leaving the east region keep their Metal5 tracks. The SRAMs' other supply
# stripes stay joined to the grid.
if {$level eq "bangor_bae"} {
  set partition_bands {}
  source $::env(FLOW_DIR)/bae_channel/bae_channel.bands.tcl
  set part_y [[lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "bae_channel"} { set inst } else continue }] 0] getBBox]
  set part_y [$part_y yMin]
  set plan_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $macros(plan)} { $inst getBBox } else continue }]
  set removed 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal4 Metal5}} continue
        set over_plan 0
        foreach plan_box $plan_boxes {
          if {[$shape xMin] < [$plan_box xMax] && [$shape xMax] > [$plan_box xMin] && [$shape yMin] < [$plan_box yMax] && [$shape yMax] > [$plan_box yMin]} { set over_plan 1 }
        }
        if {!$over_plan} continue
        foreach span $partition_bands {
          lassign $span y0 y1
          if {[$shape yMax] > $part_y + [dbu $y0] && [$shape yMin] < $part_y + [dbu $y1]} {
            odb::dbSBox_destroy $shape
            incr removed
            break
          }
        }
      }
    }
  }
  puts "pdn: $removed supply vias over the plan SRAMs removed at the band heights"

  # The channels' rows lie under the bands. A via stack from every rail to the
  # TopMetal1 straps would take about two Metal5 tracks in nine across each
  # strap, so only every pdn(channel_stack_step)th rail keeps its stack above
  # Metal4, and a Metal4 stripe under each strap joins the rest to it.
  set parts [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bae_channel"} { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] } else continue
  }]]
  set gap [expr {[lindex $parts 1 0] - [lindex $parts 0 1]}]
  set channels [lmap part $parts { list [lindex $part 1] [expr {[lindex $part 1] + $gap}] }]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set thinned 0
  set stripes 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      # Stacks above Metal4 in the channels, by column and band
      array unset column
      array unset strap_x
      foreach shape [$swire getWires] {
        # A stack is its cuts and, on Metal5, a landing pad of its own
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {$via eq "NULL"} continue
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {Metal3 Metal4 Metal5}} continue
        } else {
          set bottom [[$shape getTechLayer] getName]
          if {$bottom ne "Metal5"} continue
          set bottom Metal5_pad
        }
        # The cuts of one stack differ in size: key a stack by its rail (rails lie
        # on multiples of the 3.78 um row height) and by the strap it reaches
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {round(([$shape yMin] + [$shape yMax]) / 2.0 / [dbu 3.78])}]
        foreach known [array names strap_x] {
          if {abs($known - $x) < [dbu 2.0]} { set x $known }
        }
        set strap_x($x) 1
        foreach channel $channels {
          if {$x <= [lindex $channel 0] || $x >= [lindex $channel 1]} continue
          set side [expr {$y * [dbu 3.78] > [[$block getDieArea] yMax] / 2 ? "north" : "south"}]
          lappend column($x,$side) [list $y $shape $bottom]
        }
      }
      foreach key [array names column] {
        set rails [lsort -integer -unique [lmap entry $column($key) { lindex $entry 0 }]]
        set kept [lmap index [lsearch -all $rails *] { if {$index % $pdn(channel_stack_step) == 0} { lindex $rails $index } else continue }]
        set x0 {}
        set x1 {}
        foreach entry $column($key) {
          lassign $entry y shape bottom
          if {$bottom eq "Metal3"} {
            # The Metal3 to Metal4 cut stays: its landing is the stripe's tap
            lappend x0 [$shape xMin]
            lappend x1 [$shape xMax]
            continue
          }
          if {$y ni $kept} {
            odb::dbSBox_destroy $shape
            incr thinned
          }
        }
        if {[llength $x0] == 0} continue
        set x0 [tcl::mathfunc::min {*}$x0]
        set x1 [tcl::mathfunc::max {*}$x1]
        odb::dbSBox_create $swire $metal4 $x0 [expr {[lindex $rails 0] * [dbu 3.78]}] $x1 [expr {[lindex $rails end] * [dbu 3.78]}] STRIPE
        incr stripes
      }
    }
  }
  puts "pdn: channels under the bands: $thinned supply vias and pads above Metal4 removed, $stripes Metal4 stripes join the rails"
}

write_db $level_dir/3_pdn.odb
