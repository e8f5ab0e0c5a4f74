# Top level settings

# Synthesis: the partition is read for its ports only and stays a black box,
# hardened on its own
set synth(top) bangor_bae
set synth(file_list) rtl/bangor_bae.f
set synth(srams) {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set synth(blackboxes) {bae_channel}
set synth(blackbox_lists) {rtl/bae_channel.f}
set synth(clock_period_ps) 8333
# Yosys's own ABC script for the top. The flow's script sizes and buffers the
# wide table fan-outs into about 50,000 buffers and duplicates logic (47,454
# logic cells against 37,391), while the top's paths are bound by wire.
set synth(abc_script) {}

# Constraints
set sdc(func) constraints/bangor_bae_func.sdc
set sdc(shift) constraints/bangor_bae_shift.sdc
set sdc(flow) $sdc(func)

# Macros
set macros(masters) {bae_channel RM_IHPSG13_1P_512x64_c2_bm_bist}
set macros(plan) RM_IHPSG13_1P_512x64_c2_bm_bist

# Floorplan
set floorplan(utilization) 0.50
set floorplan(core_margin_x) 4.8
set floorplan(core_margin_y) 3.78
set floorplan(west_strip) 40.0
set floorplan(channel) 60.0
# The partitions span the core's height: the clock trunk runs in the north band,
# so no strip above or below them is needed
set floorplan(north_strip) 0.0
set floorplan(south_strip) 0.0
set floorplan(halo_x) 10.0
set floorplan(halo_y) 10.0
# The column between the plan SRAMs holds their capture and address registers:
# two ports of 64 data, 64 read and 9 address bits at 50% density
set floorplan(plan_column) 100.0
set floorplan(min_east_logic) 150.0
set floorplan(pin_layer_side) Metal3
set floorplan(pin_layer_edge) Metal2
set floorplan(pin_min_pitch) 3
set floorplan(clock_pin_inset) 20.0
# Pin registers: output registers in the west strip, input station registers
# within the framer budget's 100 um of the east pins
set floorplan(west_strip_cells) {ps*}
set floorplan(east_edge_cells) {u_input_station*}
set floorplan(east_edge_depth) 100.0
# East edge, north to south
set floorplan(pins_east) {fr0_* fr1_* fr2_* fr3_* tod_ref rst_n axi_rst_n axi_clk s_axi_* test_mode scan_en scan_in* scan_out*}

# Power grid
set pdn(rail_width) 0.44
set pdn(tm1_width) 2.2
set pdn(tm1_pitch) 50.4
set pdn(tm1_offset) 12.6
# TopMetal2 straps stay under 5 um wide, so the kit's TM2.bR never applies
set pdn(tm2_width) 3.0
set pdn(tm2_pitch) 40.0
set pdn(tm2_offset) 10.0

# Scan: chains 0 to 3 run through the partitions, 4 to 7 through the top's own flops
set scan(partition_chains) 4
set scan(first_chain) 4
set scan(chains) 4
set scan(lockup) sg13g2_dllrq_1
set scan(no_tail) {*stage1*}

# Placement
set place(density) 0.60
set place(timing_driven) 1
set place(min_layer) Metal2
set place(max_layer) TopMetal1
set place(case_inputs) {test_mode}
set place(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
