# Procedures of the stages after placement

# Mean arrival of each sink of a clock at one corner, as {pin seconds}. Sinks are
# the registers' and the SRAMs' clock pins; clock gates are no sinks.
proc clock_sink_arrivals {clock corner} {
  set arrivals {}
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} { return {} }
  dict for {pin corners} [dict get $all $clock] {
    if {[dict exists $corners $corner]} {
      dict set arrivals [get_full_name $pin] [dict get $corners $corner]
    }
  }
  return $arrivals
}

proc is_sram_pin {pin} {
  return [string match RM_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]
}

# Report insertion, skew and the SRAMs' lead over the flops at every corner, and
# return the slow corner's figures as a dict
proc report_clock_tree {stage} {
  global level_dir
  set handle [open $level_dir/$stage.clock.rpt w]
  set result {}
  foreach corner [sta::scenes] {
    foreach clock [lmap clock [all_clocks] { sta::get_name $clock }] {
      set arrivals [clock_sink_arrivals $clock $corner]
      if {[dict size $arrivals] == 0} continue
      set flops {}
      set srams {}
      dict for {pin time} $arrivals {
        if {[is_sram_pin $pin]} { lappend srams $time } else { lappend flops $time }
      }
      set all [dict values $arrivals]
      set insertion [tcl::mathfunc::max {*}$all]
      set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
      set line [format "%s %s: %d sinks, insertion %.3f ns, skew %.3f ns" $corner $clock [llength $all] [expr {$insertion * 1e9}] [expr {$skew * 1e9}]]
      if {[llength $flops] && [llength $srams]} {
        set flop_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops]}]
        set flop_min [tcl::mathfunc::min {*}$flops]
        set lead_max [expr {$flop_mean - [tcl::mathfunc::min {*}$srams]}]
        set lead_min [expr {$flop_min - [tcl::mathfunc::max {*}$srams]}]
        append line [format ", SRAM lead over the flops' mean %.3f ns, over the earliest flop %.3f ns" [expr {$lead_max * 1e9}] [expr {$lead_min * 1e9}]]
        dict set result $corner $clock sram_lead_ns [expr {$lead_max * 1e9}]
      }
      dict set result $corner $clock insertion_ns [expr {$insertion * 1e9}]
      dict set result $corner $clock skew_ns [expr {$skew * 1e9}]
      puts $handle $line
      puts "clock: $line"
    }
  }
  close $handle
  return $result
}

# Each SRAM clock pin that leads the mean arrival of the other sinks by more
# than the allowed lead, as {pin lead_ns}
proc leading_srams {clock corner max_lead_ns} {
  set arrivals [clock_sink_arrivals $clock $corner]
  set flops {}
  dict for {pin time} $arrivals {
    if {![is_sram_pin $pin]} { lappend flops $time }
  }
  set flop_mean [expr {[::tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set leads {}
  dict for {pin time} $arrivals {
    if {![is_sram_pin $pin]} continue
    set lead [expr {($flop_mean - $time) * 1e9}]
    if {$lead > $max_lead_ns} { dict set leads $pin $lead }
  }
  return $leads
}

# Delay each SRAM clock pin that leads the flops' mean arrival by more than the
# allowed lead, with a delay cell on its own branch
proc align_sram_clocks {clock corner max_lead_ns delay_cell} {
  set added 0
  dict for {pin lead} [leading_srams $clock $corner $max_lead_ns] {
    set name [string map {/ _ . _ \[ _ \] _} $pin]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -buffer_name clkdelay_$name -net_name clkdelay_$name
    incr added
    puts [format "clock: %s led by %.3f ns, delayed by %s" $pin $lead $delay_cell]
  }
  return $added
}

# Delay each SRAM clock pin that leads the flops' mean by more than the allowed
# lead with a chain of delay cells, each picked by the lead left to take, and
# return the cells added. Where the tree is matched again after routing, the
# leaves are balanced without the SRAMs, which led the flops' mean by 1.06 ns
# at global route (run thirteenth-pass, run D1).
proc delay_leading_srams {clock corner max_lead_ns} {
  set cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_2 0.0}
  set added 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set changed 0
    dict for {pin lead} [leading_srams $clock $corner $max_lead_ns] {
      set need [expr {$lead - $max_lead_ns / 2.0}]
      foreach {cell floor} $cells {
        if {$need >= $floor} break
      }
      set name clkdelay_sram${pass}_[string map {/ _ . _ \[ _ \] _} $pin]
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
      puts [format "clock: %s led the flops' mean by %.3f ns, delayed by %s" $pin $lead $cell]
      incr added
      incr changed
    }
    if {!$changed} break
  }
  return $added
}

# Split every clock net that drives more pins than the Liberty fanout limit.
# The tree builder can leave a gated net's root buffer driving all of its leaf
# buffers (32 on the dwell history clock). Loads are grouped by location, one buffer a
# group; the pass repeats until no driver is over the limit.
proc split_clock_fanout {limit buffer} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set split 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set loads {}
        set clocked 0
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
          if {[dict exists $sinks $name]} { set clocked 1 }
          lassign [[$load getInst] getLocation] x y
          lappend loads [list $name $x $y]
        }
        if {[$net getSigType] eq "CLOCK"} { set clocked 1 }
        if {!$clocked || [llength $loads] <= $limit} continue

        # Group the loads by location, west to east and south to north
        set loads [lsort -integer -index 1 $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        for {set g 0} {$g < $groups} {incr g} {
          set group [lrange $loads [expr {$g * $limit}] [expr {($g + 1) * $limit - 1}]]
          set pins {}
          foreach load $group { lappend pins [lindex $load 0] }
          insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer \
            -buffer_name clkfan_$added -net_name clkfan_${added}_net
          incr added
        }
        puts "clock: [$net getName] drove [llength $loads] pins, split into $groups groups"
        incr split
      }
    }
    if {!$split} break
  }
  return $added
}

# Take the tree into the constraints: propagated clocks and port budgets counted
# from the registers' mean arrival
proc constrain_with_tree {} {
  global sdc
  set ::clock_tree_built 1
  read_constraints $sdc(flow)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Extract the routed wires and time with them at every corner. The nominal
# extraction goes to STAGE.spef; a level with corner factors (rc(corner_scale))
# writes each loaded corner's scaled extraction to STAGE.CORNER.spef as well and
# times each corner with its own.
proc annotate_routed {stage} {
  global level_dir platform rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/$stage.spef
  if {[info exists rc(corner_scale)]} {
    foreach corner $::loaded_corners {
      set scale [rc_corner_scale $corner]
      # adjust_rc scales the extraction's own values, not the last scaled ones
      adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
      write_spef $level_dir/$stage.$corner.spef
    }
  }
  read_routed $stage
}

# Read a stage's extracted parasitics into every loaded corner
proc read_routed {stage} {
  global level_dir rc
  if {![info exists rc(corner_scale)]} {
    read_spef $level_dir/$stage.spef
    return
  }
  foreach corner $::loaded_corners {
    read_spef -corner $corner $level_dir/$stage.$corner.spef
  }
}

# Nets that break an antenna rule in a report of check_antennas
proc antenna_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set name ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (.+)$} $line -> found]} {
      set name [string trim $found]
    } elseif {$name ne "" && [string match "*(VIOLATED)*" $line]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "antenna_nets: net $name of $report is not in the design"
      }
      dict set nets $name $net
    }
  }
  close $handle
  return [dict values $nets]
}

# Names of the instances of MASTER, and of the firm standard cells
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { dict set names [$inst getName] 1 }
  }
  return $names
}

proc firm_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Name the diodes ANTENNA_1 up without gaps. The repair takes the first free
# name for its first diode and counts up from there without checking, so a
# gap left by a removed diode made it create a name that was taken, and it
# crashed (run fifteenth-pass, the top ECO's fast-corner pass).
proc number_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { lappend diodes [list $index $inst] }
  }
  set number 0
  foreach entry [lsort -integer -index 0 $diodes] {
    set inst [lindex $entry 1]
    set name ANTENNA_[incr number]
    if {[$inst getName] ne $name && ![$inst rename $name]} {
      error "number_diodes: [$inst getName] cannot take the name $name"
    }
  }
}

# Route in detail, repair the antennas that routing left and route the repaired
# nets again, and return the router's violation count
proc route_in_detail {stage} {
  global level_dir route
  set drc_report $level_dir/$stage.drc.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter $route(end_iteration) -drc_report_iter_step 8 -verbose 1]
  detailed_route {*}$route_args
  set antenna_report $level_dir/$stage.antenna_round.rpt
  for {set round 1} {$round <= $route(antenna_rounds) && [check_antennas -report_file $antenna_report]} {incr round} {
    set diodes_before [instances_of $route(diode)]
    set firm_before {}
    foreach inst [firm_instances] { dict set firm_before [$inst getName] 1 }

    # The repair legalizes its diodes within the placer's default reach and
    # stops where one finds no site, as three did beside the decap at the top's
    # ECO (run fourteenth-pass). It then leaves its gates and diodes firm, so
    # release them, and legalize the diodes below with the level's reach.
    # The repair saves the guides again and marks those in congested gcells,
    # which the detailed router then refuses (DRT-0352): the top's ECO,
    # whose global route allows congestion, stopped so after its antenna
    # round put in 3 jumpers (run sixteenth-pass). The repair allows it too.
    if {[catch {repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin) -allow_congestion} message]} {
      if {![string match *DPL-0036* $message]} { error $message }
      foreach inst [firm_instances] {
        if {![dict exists $firm_before [$inst getName]]} { $inst setPlacementStatus PLACED }
      }
      puts "$stage: antenna round $round left diodes off their sites"
    }

    # The router keeps the wires of a net that it has routed, so a jumper
    # that the repair puts in the net's guide is never built: the partition's
    # ECO kept one input's Metal2 over its limit through four rounds (run
    # fourteenth-pass). Route every net that broke a rule again.
    foreach net [antenna_nets $antenna_report] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # The diodes can land on cells where the rows are full: after the top's
    # ECO, 69 nets' diodes failed the placement check (run thirteenth-pass,
    # run D1). Legalize the new diodes alone then, with the level's reach,
    # since every other cell is routed where it stands.
    if {[catch {check_placement -verbose}]} {
      global place
      set held {}
      set origins {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] eq $route(diode) && ![dict exists $diodes_before [$inst getName]]} {
          dict set origins $inst [$inst getOrigin]
          continue
        }
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
      detailed_placement -max_displacement $place(max_displacement)
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }

      # Remove a diode that found a site only far from its gate: at the top's
      # ECO one landed 856 um away, and its wire put 0.9 pF on a mux (run
      # fifteenth-pass). Its net keeps its antenna miss instead.
      set reach [ord::microns_to_dbu 20]
      set removed 0
      dict for {inst origin} $origins {
        lassign $origin x y
        lassign [$inst getOrigin] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) > $reach} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      puts "$stage: antenna round $round removed $removed diodes with no site within 20 um"
      if {$removed > 0} {
        number_diodes
      }
      check_placement -verbose
    }
    detailed_route {*}$route_args
  }
  check_antennas -report_file $level_dir/$stage.antenna.rpt

  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "$stage: $markers router violations"
  return $markers
}

# Read each partition's internal clock latency from its slow Liberty view
proc partition_latency_ns {} {
  set handle [open [macro_lib bae_channel slow]]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "top_clock: no max_clock_tree_path in the partition's slow view"
  }
  return $latency
}

# Report the partitions' clock pins, with their internal latency added
proc report_partition_clocks {corner latency} {
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == bae_channel"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk $corner]} continue
    set time [expr {[dict get $found clk $corner] * 1e9}]
    lappend arrivals $time
    puts [format "top_clock: %s/clk at %.3f ns, its flops at %.3f ns" [get_full_name $inst] $time [expr {$time + $latency}]]
  }
  if {[llength $arrivals]} {
    puts [format "top_clock: partition pins spread %.3f ns" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}


# The clock trunk's nets, which are routed before every other net
proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clktrunk_*_net [$net getName]]} { lappend names [$net getName] }
  }
  return $names
}

# Estimate every net's parasitics from SOURCE (-placement or -global_routing),
# with the trunk's extracted ones where the level routed it first
proc estimate_with_trunk {source} {
  global level_dir
  if {![file exists $level_dir/6_trunk.spef]} {
    estimate_parasitics $source
    return
  }
  # Reading the trunk's SPEF on its own replaced the estimate of every other
  # net, which were then timed without wires: at run D1's global route, setup
  # read +0.867 ns so and -2.266 ns with the estimate (run thirteenth-pass).
  # The estimate is written out with the trunk's nets taken from their SPEF.
  set base $level_dir/estimate
  estimate_parasitics $source -spef_file $base.spef
  foreach corner $::loaded_corners {
    set estimate [expr {[file exists ${base}_$corner.spef] ? "${base}_$corner.spef" : "$base.spef"}]
    exec python3 flow/merge_spef.py $estimate $level_dir/6_trunk.spef $base.merged.spef --scale [rc_corner_scale $corner]
    read_spef -corner $corner $base.merged.spef
  }
  file delete -force $base.spef $base.merged.spef {*}[glob -nocomplain ${base}_*.spef]
}
