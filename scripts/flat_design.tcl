# Flat design for one corner and mode

# Verdict lines of the check named in check
set failures 0
proc judge {name good detail} {
  global check failures
  if {$good} {
    puts "$check: PASS $name: $detail"
  } else {
    incr failures
    puts "$check: FAIL $name: $detail"
  }
}

set corner $::env(CORNER)
set mode $::env(MODE)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ) typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C
if {![info exists corner_suffix($corner)]} { error "flat: unknown corner $corner, use slow, typ or fast" }

# A level's file from its sign-off folder, unless a variable names it
proc level_file {level variable relative} {
  if {[info exists ::env($variable)]} { return $::env($variable) }
  if {![info exists ::env(${level}_OUT)]} { error "flat: set ${level}_OUT to the level's sign-off folder, or $variable" }
  return $::env(${level}_OUT)/$relative
}

# The corner's SPEF, named by the short or the full corner name
proc level_spef {level variable} {
  global corner corner_suffix
  if {[info exists ::env($variable)]} { return [string map [list CORNER $corner] $::env($variable)] }
  set folder [file dirname [level_file $level $variable parasitics/$corner.spef]]
  foreach name [list $corner $corner_suffix($corner)] {
    if {[file exists $folder/$name.spef]} { return $folder/$name.spef }
  }
  error "flat: no $corner.spef or $corner_suffix($corner).spef in $folder"
}

# Report text of a script run in the caller's scope. OpenSTA's own
# with_output_to_variable swallows errors, which would pass an empty report.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

proc must_exist {path} {
  if {![file readable $path]} { error "flat: cannot read $path" }
  return $path
}

# Read the corner's Liberty views
foreach file [list \
    $library/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib \
    $library/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_suffix($corner).lib \
    $library/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_suffix($corner).lib] {
  read_liberty [must_exist $file]
}

# Link the top with each partition's netlist under its instance
set top_netlist [must_exist [level_file TOP TOP_NETLIST layout/final.v]]
set channel_netlist [must_exist [level_file CHANNEL CHANNEL_NETLIST layout/final.v]]
puts "flat: top netlist $top_netlist"
puts "flat: partition netlist $channel_netlist"
read_verilog $channel_netlist
read_verilog $top_netlist
link_design bangor_bae
foreach instance $partitions {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "bae_channel"} { error "flat: $instance is no bae_channel" }
}
puts "flat: [llength [get_cells -hierarchical *]] instances linked"

# Constraints of the top for this mode, with the clocks propagated
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bangor_bae_$mode.sdc"}]
puts "flat: corner $corner, mode $mode, constraints [must_exist $sdc_file]"
set ::clock_tree_built 1
set log [capture { read_sdc $sdc_file }]
puts -nonewline $log
set warnings [regexp -all -line {^(Warning|Error)} $log]
if {$warnings} { error "flat: $sdc_file gave $warnings warnings in the flat design" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Parasitics: the top's SPEF, then the partition's under each instance, which
# joins its part of each boundary net to the top's. Read each once, and after
# the SDC so that its loads reach the reduced models: a second read of the top's
# drops the partitions' parts, and a second of the partition's doubles its
# capacitances. The SDC's reference registers for the port budgets are
# therefore chosen without the wires.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
if {$parasitics eq "none"} {
  puts "flat: note: no parasitics read (PARASITICS=none), wire delays left out"
} elseif {$parasitics eq "spef"} {
  set spef(top) [must_exist [level_spef TOP TOP_SPEF]]
  set spef(channel) [must_exist [level_spef CHANNEL CHANNEL_SPEF]]
  foreach level {top channel} {
    puts "flat: $level parasitics $spef($level)"
    if {[file exists [file dirname [file dirname $spef($level)]]/ESTIMATED]} {
      puts "flat: note: the $level parasitics are estimated from placement, not extracted"
    }
  }
  read_spef $spef(top)
  foreach instance $partitions { read_spef -path $instance $spef(channel) }
} else {
  error "flat: PARASITICS must be spef or none"
}

# Count the drivers with loads but no parasitics
if {$parasitics eq "spef"} {
  set unannotated {}
  set text [capture { report_parasitic_annotation -report_unannotated }]
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "flat: unannotated driver $name not found"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend unannotated $name }
  }
  set flat_unannotated [llength $unannotated]
  puts "flat: $flat_unannotated loaded drivers without parasitics [lrange $unannotated 0 4]"
}
