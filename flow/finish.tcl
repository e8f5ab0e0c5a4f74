# Fill and final views
source flow/common.tcl
source flow/back_end.tcl

set ::clock_tree_built 1
load_checkpoint $level_dir/9_eco.odb

# Fill the rows with plain fill cells
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final database, netlist and DEF before extraction
write_db $level_dir/10_finish.odb
write_verilog $level_dir/10_finish.v
write_def $level_dir/10_finish.def

annotate_routed 10_finish
report_clock_tree 10_finish
report_stage 10_finish
