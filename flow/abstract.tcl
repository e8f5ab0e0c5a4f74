# Partition abstract
source flow/common.tcl

set corner $::env(CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "5_place"}]
set timing_model_view 1

# Take the placed database with estimated wires, or a routed one with its
# extracted parasitics and built tree
if {$source eq "5_place"} {
  load_checkpoint $level_dir/$source.odb $corner
  estimate_parasitics -placement
} else {
  set clock_tree_built 1
  load_checkpoint $level_dir/$source.odb $corner
  read_spef $level_dir/$source.spef
}
puts "abstract: $corner corner from $level_dir/$source.odb"

# Give every port its arcs: the model serves the top in both modes
unset_case_analysis [get_ports test_mode]

# The timing model would count the port latency twice
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
puts "abstract: wrote $level_dir/${level}_$corner.lib"

# Open the crossing bands before the LEF is written, so that the top may route its buses there
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $level_dir/$level.lef
  puts "abstract: wrote $level_dir/$level.lef"

  # Record the bands' heights for the top's floorplan
  set handle [open $level_dir/$level.bands.tcl w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macros(fifo)} continue
    set box [$inst getBBox]
    puts $handle [format "lappend partition_bands {%.3f %.3f}" [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
  close $handle
  puts "abstract: wrote $level_dir/$level.bands.tcl"
}
