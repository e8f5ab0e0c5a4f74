# Flat timing across the partitions

# Load the flat design
set check flat_timing
if {[catch { source scripts/flat_design.tcl } message]} {
  puts "flat_timing: FAIL $::env(CORNER)/$::env(MODE): the flat design could not be loaded: $message"
  exit 2
}
set item $corner/$mode
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/flat_timing"}]
file mkdir $report_dir
set report $report_dir/flat_timing_${corner}_$mode.rpt

if {[catch {

  # Slack over the whole design
  set summary {}
  foreach {kind side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    judge $item/$kind [expr {$worst >= 0.0}] [format "WNS %.3f ns, TNS %.3f ns, limit 0 ns" $worst $total]
    lappend summary [format "%-6s WNS %8.3f ns  TNS %10.3f ns" $kind $worst $total]
  }

  # Worst paths through each partition's ports, the clock pin aside
  foreach instance $partitions {
    set ports [get_pins $instance/* -filter "name != clk"]
    if {![llength $ports]} { error "$instance has no port pins" }
    set boundary($instance) $ports
    foreach {kind side} {setup max hold min} {
      set ends [find_timing_paths -through $ports -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        judge $item/boundary_$kind/$instance 0 "no constrained path through the partition's ports"
        continue
      }
      set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
      lassign [lindex $ranked 0] worst path
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      judge $item/boundary_$kind/$instance [expr {$worst >= 0.0}] [format "%.3f ns, limit 0 ns, %s to %s" $worst $from $to]
      lappend summary [format "%-6s %-10s boundary worst %8.3f ns  %s -> %s" $kind $instance $worst $from $to]
    }
  }
  if {$parasitics eq "spef"} {
    judge $item/parasitics [expr {$flat_unannotated == 0}] "$flat_unannotated loaded drivers without parasitics"
  }

  # Report: summary, worst paths, and the worst paths across the partition boundaries
  set all_ports [concat {*}[lmap instance $partitions { set boundary($instance) }]]
  set worst_setup [capture {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }]
  set worst_hold [capture {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
  }]
  set boundary_setup [capture {
    report_checks -through $all_ports -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  }]
  set boundary_hold [capture {
    report_checks -through $all_ports -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3
  }]
  set handle [open $report w]
  puts $handle "Flat timing, corner $corner, mode $mode"
  puts $handle "Top netlist $top_netlist"
  puts $handle "Partition netlist $channel_netlist"
  puts $handle "Parasitics: [expr {$parasitics eq "spef" ? "$spef(top), $spef(channel)" : "none"}]\n"
  puts $handle [join $summary \n]
  puts $handle "\nWorst setup paths\n\n$worst_setup"
  puts $handle "\nWorst hold paths\n\n$worst_hold"
  puts $handle "\nWorst setup paths across the partition boundaries\n\n$boundary_setup"
  puts $handle "\nWorst hold paths across the partition boundaries\n\n$boundary_hold"
  close $handle
  puts "flat_timing: report $report"

} message]} {
  judge $item/run 0 "the check stopped: $message"
}

puts "flat_timing: $item: $failures failed"
exit [expr {$failures ? 1 : 0}]
