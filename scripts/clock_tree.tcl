# Clock insertion delay and skew, flat

set insertion_limit 5.1
set skew_limit 0.7

# Load the flat design
set check clock_tree
if {[catch { source scripts/flat_design.tcl } message]} {
  puts "clock_tree: FAIL $::env(CORNER)/$::env(MODE): the flat design could not be loaded: $message"
  exit 2
}
set item $corner/$mode

if {[catch {

  # Sort the register clock pins into groups. A clock gate's pin is no sink,
  # because its output carries the clock on. Arrivals count from the clock's
  # edge, so they hold the delay of the driving cell that the SDC sets on clk.
  set latches {}
  foreach instance [all_registers -level_sensitive -cells] { dict set latches [get_full_name $instance] 1 }
  set sinks {}
  set unclocked {}
  set gates 0
  foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set carries 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} { set carries 1 }
    }
    if {$carries} {
      incr gates
      continue
    }
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
      lappend unclocked $name
      continue
    }
    if {[string match RM_IHPSG13_* $cell]} {
      set group srams
    } elseif {[dict exists $latches [get_full_name $instance]]} {
      set group latches
    } elseif {"aclk" in $clocks} {
      set group aclk_registers
    } elseif {[regexp {^u_channel[0-3]/} $name]} {
      set group partition_registers
    } else {
      set group top_registers
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend sinks [list $late $early $group $name]
  }
  puts "clock_tree: [llength $sinks] sinks; $gates registers left out, because they drive a clock"

  # Groups
  set expected [list partition_registers top_registers srams latches]
  if {$mode eq "func"} { lappend expected aclk_registers }
  foreach group [lsort -unique [concat $expected [lmap sink $sinks { lindex $sink 2 }]]] {
    set members [lsearch -all -inline -index 2 $sinks $group]
    if {![llength $members]} {
      judge $item/group/$group 0 "no sink found"
      continue
    }
    set lates [lmap sink $members { lindex $sink 0 }]
    set earlies [lmap sink $members { lindex $sink 1 }]
    puts [format "clock_tree:   %-20s %6d sinks, late %.3f to %.3f ns, early from %.3f ns" $group [llength $members] \
      [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies]]
  }
  foreach instance $partitions {
    set lates [lmap sink [lsearch -all -inline -glob -index 3 $sinks $instance/*] { lindex $sink 0 }]
    if {![llength $lates]} {
      judge $item/partition/$instance 0 "no sink found"
      continue
    }
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    judge $item/partition/$instance 1 [format "%d sinks, late %.3f to %.3f ns, spread %.3f ns" [llength $lates] $low $high [expr {$high - $low}]]
  }

  # Insertion and skew over the late arrivals
  if {![llength $sinks]} { error "no clock sink found" }
  set ordered [lsort -real -index 0 $sinks]
  set earliest [lindex $ordered 0 0]
  set latest [lindex $ordered end 0]
  puts "clock_tree: latest sinks"
  foreach sink [lreverse [lrange $ordered end-4 end]] {
    puts [format "clock_tree:   %.3f ns  %s (%s)" [lindex $sink 0] [lindex $sink 3] [lindex $sink 2]]
  }
  puts "clock_tree: earliest sinks"
  foreach sink [lrange $ordered 0 4] {
    puts [format "clock_tree:   %.3f ns  %s (%s)" [lindex $sink 0] [lindex $sink 3] [lindex $sink 2]]
  }
  judge $item/insertion [expr {$latest <= $insertion_limit}] \
    [format "%.3f ns latest arrival at a sink, limit %.1f ns (%d sinks, earliest %.3f ns)" $latest $insertion_limit [llength $sinks] $earliest]
  judge $item/skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.3f ns between the latest and earliest sink, limit %.1f ns" [expr {$latest - $earliest}] $skew_limit]
  judge $item/clocked [expr {![llength $unclocked]}] "[llength $unclocked] register clock pins reached by no clock [lrange $unclocked 0 4]"
  if {$parasitics eq "spef"} {
    judge $item/parasitics [expr {$flat_unannotated == 0}] "$flat_unannotated loaded drivers without parasitics"
  }

} message]} {
  judge $item/run 0 "the check stopped: $message"
}

puts "clock_tree: $item: $failures failed"
exit [expr {$failures ? 1 : 0}]
