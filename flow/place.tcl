# Timing repair and detailed placement
source flow/common.tcl

load_checkpoint $level_dir/4_global_place.odb
set_routing_layers -signal $place(min_layer)-$place(max_layer)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# Remove the buffers that timing-driven global placement kept where the
# legal placement needs none: a kept buffer alone on its driver's net, whose
# joined net spans less than the level's limit and stays within the fanout
# limit. Global placement buffers nets while its cells are still spread: at
# the top it kept 15,352 buffers, 6,641 of them alone on nets of under 400 um
# (run ninth-pass, trial P3). The repairs below buffer again where the legal
# placement needs it.
if {[info exists place(kept_buffer_span_um)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc kept_buffer {inst} {
    expr {[string match {place[0-9]*} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {![kept_buffer $inst]} continue
    set input NULL
    set output NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set input [$term getNet] }
      if {[$term isOutputSignal]} { set output [$term getNet] }
    }
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || [kept_buffer [$driver getInst]]} continue
    # Another kept buffer on the driver's net makes this one part of a tree
    set loads 0
    set shared 0
    foreach term [$input getITerms] {
      if {![$term isInputSignal] || [$term getInst] eq $inst} continue
      incr loads
      if {[kept_buffer [$term getInst]]} { incr shared }
    }
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$shared || $loads > $place(fanout_limit)} continue
    # The span of the pins on both nets, the buffer's own included
    set xs {}
    set ys {}
    foreach term [concat [$input getITerms] [$output getITerms]] {
      if {![$term isInputSignal] && ![$term isOutputSignal]} continue
      set box [[$term getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < $place(kept_buffer_span_um)} { lappend kept [$inst getName] }
  }
  puts "place: removing [llength $kept] buffers that global placement kept on nets under $place(kept_buffer_span_um) um"
  # remove_buffers with no argument would remove every buffer, the clock's too
  if {[llength $kept]} {
    remove_buffers {*}$kept
  }
  estimate_parasitics -placement
}

# Buffer the ports. buffer_ports skips inputs under case analysis, so test_mode gets its own.
buffer_ports -inputs -outputs
foreach port $place(case_inputs) {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell sg13g2_buf_2 -buffer_name input_$port
}

# Give each tied pin a tie cell nearby: synthesis left one tie cell for each value
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Repair slew, capacitance and fanout, then setup. The resizer leaves a net
# under case analysis alone, and test_mode reaches every scan flop's reset and
# clock-gate test enable (9.5 ns slew at the partitions' pins, run
# sixth-pass), so its case is lifted while the design is repaired.
proc repair_design_all {} {
  global place
  foreach port $place(case_inputs) {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $place(case_inputs) {
    set_case_analysis 0 [get_ports $port]
  }
}
repair_design_all
repair_timing -setup -repair_tns 100

# Release the fences before legalizing. Global placement has put their
# registers beside the pins, while the legalizer, failing to fit a fence's
# members and the buffers near it, packs them at the fence's south end, up to
# 500 um from their place.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  puts "place: fence [$group getName] released, [llength $members] cells"
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Legalize, then repair again what legalizing stretched: cells that moved
# away from their fence leave long wires on weak drivers
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement
repair_design_all
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $place(max_displacement)

# Legalizing the second repair's buffers can stretch a path again (run
# second-pass: slack 0.000 before it, -0.549 ns after). Repair once more
# where setup fails, with the flow's margin, and legalize the few new cells.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -slack_margin $repair(setup_margin_ns) -repair_tns 100
  detailed_placement -max_displacement $place(max_displacement)
}
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 5_place
write_db $level_dir/5_place.odb
