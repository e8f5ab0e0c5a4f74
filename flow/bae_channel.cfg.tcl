# Channel partition settings

# Synthesis
set synth(top) bae_channel
set synth(file_list) rtl/bae_channel.f
set synth(srams) {RM_IHPSG13_2P_512x32_c2_bm_bist}
set synth(blackboxes) {}
set synth(blackbox_lists) {}
set synth(clock_period_ps) 8333
# ABC maps for delay with the flow's own script
set synth(abc_script) {flow/abc.script}

# Constraints
set sdc(func) constraints/bae_channel_func.sdc
set sdc(shift) constraints/bae_channel_shift.sdc
set sdc(flow) $sdc(func)

# Port budgets for the sign-off configuration, counted from the mean clock arrival
# at the partition's registers; the SDCs hold the same figures. A top station
# register launches or captures each band port through one haul. Input: station
# clock to output 0.45 ns, a haul of at most 3.5 mm with repeaters 1.5 ns, 5% derate
# 0.1 ns, clock offset between the levels 0.4 ns (the top's 0.2 ns skew share and
# 0.2 ns of variation), 2.45 ns. Output: haul 1.5 ns, station setup 0.15 ns, derate
# 0.1 ns, offset 0.4 ns, 2.15 ns. Both are held at 2.5 ns, minimum 0 ns.
set budget(band_ports_ns) {0.0 2.5}
# test_mode, scan_en and scan_in come from the top's pins: its 4 ns and a 2 ns haul
set budget(func_test_inputs_ns) {0.0 6.0}
set budget(func_scan_out_ns) {0.0 6.0}
# In shift the top gives 10 ns, so the pins' ports get 12 ns. A neighbour's lockup
# latch opens on the falling edge, 20 ns in, and one haul later is 22.5 ns.
set budget(shift_test_inputs_ns) {0.0 12.0}
set budget(shift_scan_in_ns) {0.0 22.5}
set budget(shift_scan_out_ns) {0.0 12.0}

# Macros
set macros(masters) {RM_IHPSG13_2P_512x32_c2_bm_bist}
set macros(fifo) RM_IHPSG13_2P_512x32_c2_bm_bist

# Floorplan
set floorplan(utilization) 0.53
set floorplan(core_margin_x) 4.8
set floorplan(core_margin_y) 3.78
# Gaps beside the FIFO rows carry every pin's wiring to the logic: 39 sample
# wires on the west side, and up to 133 band wires on Metal2 and Metal4 on the east.
set floorplan(west_gap) 25.0
set floorplan(east_gap) 50.0
set floorplan(halo_x) 10.0
set floorplan(halo_y) 15.0
set floorplan(min_logic_height) 200.0
# The partition is as narrow as its FIFO SRAMs, their halos and the two gaps
# allow, and as tall as its logic rows need at the starting utilization (about
# 770 x 1,342 um), which gives the block its 3.5:1 outline. The cap only
# guards against a logic estimate far off the planned size.
set floorplan(max_core_height) 1400.0
# Pin layers and pitch in tracks
set floorplan(pin_layer_side) Metal3
set floorplan(pin_layer_edge) Metal2
set floorplan(pin_min_pitch) 3
# Pin groups in order, at the heights of the crossing bands so that no top wire
# turns in a channel. The clock trunk crosses the partitions in the north band.
# The resets, test controls and scan wires cross in the south band.
set floorplan(pins_north_east) {clk sym_valid sym_beam* sym_data* sym_credit dwell_valid dwell_beam* tod_time* reg_valid reg_write reg_addr* reg_wdata*}
set floorplan(pins_south_east) {stamp_valid stamp_beam* stamp_time* stamp_phase* corr_valid corr_beam* corr_rate* reg_ready reg_rdata* rst_n test_mode scan_en scan_in* scan_out*}
set floorplan(pins_north_west) {smp_valid smp_dwell smp_data*}
# channel_id is tied at each instance and does not travel
set floorplan(pins_middle_east) {channel_id*}

# Power grid
set pdn(rail_width) 0.44
set pdn(tm1_width) 2.2
set pdn(tm1_pitch) 50.4
set pdn(tm1_offset) 12.6
set pdn(sram_m5_width) 2.0
# A VDD and VSS pair every 24 rows: three pairs over each SRAM, which sits
# under a crossing band of the top
set pdn(sram_m5_pitch) 90.72
set pdn(sram_m5_offset) 7.56

# Scan
set scan(first_chain) 0
set scan(chains) 4
set scan(lockup) sg13g2_dllrq_1
# Registers that must not end a chain: the first stage of every synchronizer
set scan(no_tail) {*stage1*}

# Placement
set place(density) 0.62
set place(timing_driven) 1
set place(min_layer) Metal2
set place(max_layer) Metal5
set place(case_inputs) {test_mode}
# Largest legalizing move in um, across and along the rows
set place(max_displacement) {240 378}
set place(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree. Liberty's fanout limit of 8 binds the clock nets too, so leaves
# are clustered by eight and the upper levels are buffered by distance.
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(root_buffer) sg13g2_buf_16
set cts(cluster_size) 8
set cts(cluster_diameter) 100
set cts(buffer_distance) 200
set cts(max_insertion_ns) 1.6
set cts(max_skew_ns) 0.3
# SRAM clock pins may lead the flops by up to this much, never trail them
set cts(sram_lead_ns) 0.15
set cts(delay_buffer) sg13g2_dlygate4sd1_1

# Timing repair after the tree and at each routing stage
set repair(setup_margin_ns) 0.05
set repair(hold_margin_ns) 0.05
# Sign-off's extraction read a reset path into a clock gate 0.27 ns slower than
# the flow's (run second-pass), so the routed ECO repairs setup against 0.3 ns
# more than the constraints' 0.25 ns uncertainty
set repair(eco_setup_uncertainty_ns) 0.55
set repair(eco_gate_buffer) sg13g2_buf_4
# Sign-off read the reset path into a clock gate 0.56 ns slower than the
# flow did at the ECO's input, so gate enable paths keep 0.6 ns
set repair(eco_gate_slack_ns) 0.6

# Routing
set route(min_layer) Metal2
set route(max_layer) Metal5
set route(clock_min_layer) Metal3
set route(antenna_iterations) 5
set route(antenna_margin) 20
set route(antenna_rounds) 4
set route(congestion_iterations) 50
set route(diode) sg13g2_antennanp
set route(end_iteration) 64

# Gates that the ECO gives a larger input, as {instance net master}. Sign-off's
# antenna check counts corr_rate[9]'s Metal2 at the hold buffer's input before
# the repair's diode joins the net on Metal3 (ratio 214.5 against 200, run
# sixteenth-pass), where check_antennas takes the diode on every layer and
# passes the net. A buf_1 has 0.1807 um2 of input gate against the delay cell's
# 0.1092, and fits in the delay cell's place. The path into
# u_nco.correction_rate[9] then keeps 0.147 ns of hold at the fast corner, where
# it had 0.386 ns with the delay cell, and sign-off reads the net's Metal2 within
# the limit (run sixteenth-pass).
set route(antenna_gate_swaps) {{hold8373 corr_rate[9] sg13g2_buf_1}}

# Decoupling before detailed routing and plain fill afterwards; decap in the
# final fill would break Metal1 spacing. Capacitance in fF from the gate area.
set finish(decap_cells) {sg13g2_decap_8 36 sg13g2_decap_4 18}
set finish(decap_target_ff) 20000
set finish(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
