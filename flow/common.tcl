# Flow session setup

set level $::env(LEVEL)
set level_dir $::env(FLOW_DIR)/$level
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

source flow/$level.cfg.tcl
set_thread_count $num_threads

# Kit views
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set corner_suffix(typ) typ_1p20V_25C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set sram_suffix(typ) typ_1p20V_25C

proc macro_lef {master} {
  global pdk level_dir
  if {$master eq "bae_channel"} { return $::env(FLOW_DIR)/bae_channel/bae_channel.lef }
  return $pdk/sg13g2_sram/lef/$master.lef
}

proc macro_lib {master corner} {
  global pdk sram_suffix
  if {$master eq "bae_channel"} { return $::env(FLOW_DIR)/bae_channel/bae_channel_$corner.lib }
  return $pdk/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}

# Read the Liberty views of every corner; pass one corner for a session of its own
proc read_libraries {{corners {slow fast}}} {
  global pdk corner_suffix macros
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
    foreach master $macros(masters) {
      read_liberty -corner $corner [macro_lib $master $corner]
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lef macros
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros(masters) {
    read_lef [macro_lef $master]
  }
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} { error "constraints: $file: $message" }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
  if {$warnings} { error "constraints: $file gave $warnings warnings" }
  puts "constraints: $file read cleanly"

  # Hold repair to a transition under the sign-off limit of the slow corner
  # (0.595 ns). Liberty's own limits allowed 1.8 ns on long top-level wires.
  global repair
  if {[info exists repair(max_transition_ns)]} {
    set_max_transition $repair(max_transition_ns) [current_design]
  }
}

# Open a checkpoint with its libraries, constraints and wire models
proc load_checkpoint {odb {corners {slow fast}}} {
  global platform sdc
  read_db $odb
  read_libraries $corners
  read_constraints $sdc(flow)
  # Leave scan_en free in the flow so that the shift paths get hold repair. Its
  # own setup belongs to the 40 ns shift mode, not to the core clock.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_wire_models
}

# The platform's layer and wire resistance and capacitance, with the level's
# own signal wire layer where its configuration names one. A level that names a
# fit of its wires to extraction (rc(wire_fit), written by scripts/correlate_rc.py)
# takes the fitted values instead, each corner's scaled as rc(corner_scale) gives.
proc set_wire_models {} {
  global platform place rc wire_fit
  source $platform/setRC.tcl
  if {[info exists rc(wire_fit)]} {
    array unset wire_fit
    source $rc(wire_fit)
    foreach corner $::loaded_corners {
      set scale [rc_corner_scale $corner]
      dict for {layer values} $wire_fit(layers) {
        lassign $values res cap
        set_layer_rc -corner $corner -layer $layer -resistance [expr {$res * $scale}] -capacitance [expr {$cap * $scale}]
      }
      dict for {cut res} $wire_fit(vias) {
        set_layer_rc -corner $corner -via $cut -resistance [expr {$res * $scale}]
      }
      # Estimates before global route: the signal wire takes the fitted
      # resistance of the level's signal wire layer, which its long nets use,
      # and the mean capacitance per um of all signal nets; the clock wire takes
      # the clock nets' means
      set res [lindex [dict get $wire_fit(layers) $place(signal_wire_layer)] 0]
      set cap [lindex $wire_fit(signal) 1]
      set_wire_rc -signal -corner $corner -resistance [expr {$res * $scale}] -capacitance [expr {$cap * $scale}]
      lassign $wire_fit(clock) res cap
      set_wire_rc -clock -corner $corner -resistance [expr {$res * $scale}] -capacitance [expr {$cap * $scale}]
    }
  } elseif {[info exists place(signal_wire_layer)]} {
    set_wire_rc -signal -layer $place(signal_wire_layer)
  }
}

# A corner's factor on wire resistance and capacitance, 1 unless the level's
# configuration gives one
proc rc_corner_scale {corner} {
  global rc
  if {[info exists rc(corner_scale)] && [dict exists $rc(corner_scale) $corner]} {
    return [dict get $rc(corner_scale) $corner]
  }
  return 1.0
}

# Report slow-corner setup and both corners' hold
proc report_stage {stage} {
  global level_dir
  set file $level_dir/$stage.timing.rpt
  puts "report: $file"
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set handle [open $file w]
  puts $handle $text
  close $handle
  set wns [worst_slack -max -scene slow]
  set tns [total_negative_slack -max -scene slow]
  set hold [worst_slack -min]
  puts [format "%s: slow corner wns %.3f ns, tns %.3f ns, worst hold %.3f ns" $stage $wns $tns $hold]
  set handle [open $::level_dir/$stage.summary w]
  puts $handle [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f" $wns $tns $hold]
  close $handle
}
