# Synthesis
yosys -import

set level $::env(LEVEL)
set level_dir $::env(FLOW_DIR)/$level
source flow/$level.cfg.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set file_list [expr {[info exists ::env(SYNTH_FILE_LIST)] ? $::env(SYNTH_FILE_LIST) : $synth(file_list)}]
file mkdir $level_dir

# Read cells and macros as black boxes
read_liberty -lib $cell_lib
foreach master $synth(srams) {
  read_liberty -lib $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Read the RTL. A black-boxed partition's own files are added once, since the
# frontend checks the body of a module that it does not elaborate.
set files {}
foreach list [concat [list $file_list] $synth(blackbox_lists)] {
  set handle [open $list]
  foreach file [split [read $handle] "\n"] {
    set file [string trim $file]
    if {$file ne "" && $file ni $files} { lappend files $file }
  }
  close $handle
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $synth(top) {*}$files]
foreach module $synth(blackboxes) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $synth(top)

# Elaborate, flatten and map to generic gates
synth -top $synth(top) -flatten -run :fine
synth -top $synth(top) -run fine:check -noabc
opt -purge

# Keep register names: split buses and name each flop after its output before mapping
splitnets
yosys rename -wire t:\$_*DFF*_ t:\$_DLATCH*_

# Map registers and latches
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
opt

# Map logic for delay at the slow corner
set constraints $level_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
setundef -zero
set abc_args [list -liberty $cell_lib -constr $constraints -D $synth(clock_period_ps)]
if {$synth(abc_script) ne ""} {
  lappend abc_args -script $synth(abc_script)
}
abc {*}$abc_args \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Write the netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $level_dir/synth.v
tee -q -o $level_dir/synth_stat.rpt stat -liberty $cell_lib

proc count {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list $selection]] "\n"]]
}
set total [count "$synth(top)/c:*"]
set buffers [count "$synth(top)/t:sg13g2_buf_*"]
set ties [count "$synth(top)/t:sg13g2_tie*"]
set macro_count 0
foreach master [concat $synth(srams) $synth(blackboxes)] {
  incr macro_count [count "$synth(top)/t:$master"]
}
set flops [count "$synth(top)/t:sg13g2_dfrbp*"]
set gates [count "$synth(top)/t:sg13g2_slgcp_1"]
set logic [expr {$total - $buffers - $ties - $macro_count}]
set handle [open $level_dir/synth_cells.rpt w]
puts $handle "level          $level"
puts $handle "logic_cells    $logic"
puts $handle "flip_flops     $flops"
puts $handle "clock_gates    $gates"
puts $handle "buffers        $buffers"
puts $handle "ties           $ties"
puts $handle "macros         $macro_count"
puts $handle "all_instances  $total"
close $handle
puts "synth: $level has $logic logic cells ($flops flip-flops, $gates clock gates), $buffers buffers and $ties ties left out"
