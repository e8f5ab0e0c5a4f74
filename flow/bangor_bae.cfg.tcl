# Top level settings

# Synthesis: the partition is read for its ports only and stays a black box,
# hardened on its own
set synth(top) bangor_bae
set synth(file_list) rtl/bangor_bae.f
set synth(srams) {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set synth(blackboxes) {bae_channel}
set synth(blackbox_lists) {rtl/bae_channel.f}
set synth(clock_period_ps) 8333
# The top maps for area under a 6 ns target, which leaves the rest of the period
# to the long wires. The partition's delay script gives 47,095 logic cells here,
# over the size limit, and Yosys's own script, whose area restructuring turns the
# ToD and loop adders into carry chains, 37,391 cells with a 10.1 ns path.
set synth(abc_script) {flow/abc_top.script}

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
# The west strip holds the 156 pin registers with their reset releases, clock
# buffers and antenna diodes. At 40 um its north end had no room left for
# ps0's registers and diodes (DPL-0036, run third-pass), so it takes the
# channel limit.
set floorplan(west_strip) 60.0
set floorplan(channel) 60.0
# The partitions span the core's height: the clock trunk runs in the north band,
# so no strip above or below them is needed
set floorplan(north_strip) 0.0
set floorplan(south_strip) 0.0
set floorplan(halo_x) 10.0
set floorplan(halo_y) 10.0
# The column between the plan SRAMs, which their pins face
set floorplan(plan_column) 100.0
# The plan column keeps no logic over the plan SRAMs' height, and the east
# region is widened by its area, so that the SRAMs' capture and address
# registers stand east of the east SRAM. With rows, the placer filled the
# column with 2,200 of the east region's cells, and 489 of the 726 nets that
# the global router took across the east plan SRAM on Metal5 joined those
# cells to the rest of the east region; only 253 flops of the plan memory
# belong beside the pins (run eighth-pass, run I; run ninth-pass).
# The column's rows are kept for the repairs' repeaters alone, under a soft
# blockage: without them, the repeaters on nets across the SRAMs filled the
# rows north and south of the SRAMs, where the detailed router still had
# 839 of its 1,120 violations after eight iterations (run tenth-pass, run M1)
set floorplan(plan_column_rows) repeaters
set floorplan(min_east_logic) 150.0
set floorplan(pin_layer_side) Metal3
set floorplan(pin_layer_edge) Metal2
set floorplan(pin_min_pitch) 3
set floorplan(clock_pin_inset) 20.0
# Pin registers: output registers in the west strip, and the input stations in
# a column 600 to 700 um west of the east pins, each group with its reset
# station. The framer's 3.3 ns budget leaves about 4.5 ns for that haul, while
# the column brings channel 0's symbol link to about 3.3 mm, inside the 3.5 mm
# haul behind the partition's 2.5 ns input budget. At the east edge the link
# was 4.6 mm (run third-pass). In the column, each channel's station takes a
# block at the height of its own input pins: at the height of the partitions'
# link pins all four filled the column's north end to 94-100% and left 9,446
# gcells of global-route overflow there (run sixth-pass, top run B). A pattern's
# first group is the channel number.
set floorplan(west_strip_cells) {ps* u_clock_reset.g_lane*.output_released*}
set floorplan(station_cells) {{^u_input_station(\d+)} {^u_clock_reset\.g_lane\\\[(\d+)\\\]\.input_released}}
set floorplan(station_pins) {fr%d_*}
set floorplan(east_edge_depth) 100.0
set floorplan(east_edge_offset) 600.0
# No wire below TopMetal1 in the die margins over the partitions
set floorplan(margin_obstruction_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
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
# In the channels, under the bands, every fourth rail keeps its via stack to
# TopMetal1 (about 5% of the bands' Metal5 tracks taken there, not 22%)
set pdn(channel_stack_step) 4

# Scan: chains 0 to 3 run through the partitions, joined in the RTL, and 4 to 7
# through the top's own flops
set scan(partition_chains) 4
set scan(first_chain) 4
set scan(chains) 4
set scan(lockup) sg13g2_dllrq_1
set scan(no_tail) {*stage1*}

# Placement
set place(density) 0.60
set place(timing_driven) 1
# Timing-driven placement keeps only the buffers of its repairs below 30%
# overflow. Kept from the first repair, on a half-spread placement at -4 ns,
# they were 25,560 buffers (224,000 um2 in the east region, from 50% to 66% of
# its rows, run third-pass). Kept from none, the place stage's repairs on the
# legal placement left long nets at 1.9 ns of slew and setup at -3.9 ns (run
# sixth-pass, top run A).
set place(keep_resize_below_overflow) 0.3
# Of those, the place stage removes each that stands alone on a net of under
# this span, within the fanout limit: 6,641 buffers, and the east region fell
# from 61.8% to 58.5% of its rows at the place stage, with setup from -0.194
# to +0.064 ns (run ninth-pass, trial P3)
set place(kept_buffer_span_um) 400.0
set place(fanout_limit) 8
set place(min_layer) Metal2
set place(max_layer) TopMetal1
set place(case_inputs) {test_mode}
# Largest legalizing move in um. Repair buffers long nets over the partitions,
# where there are no rows, so their repeaters move to the nearest channel rows.
# The 0.5 ns transition limit adds many of them.
set place(max_displacement) {1000 1200}
# Signal wires are estimated with Metal4's resistance and capacitance until
# global route: the top's long nets run on Metal4, Metal5 and TopMetal1 by the
# bus plan, and Metal4 is the most resistive of them. The platform's average
# (2.07 ohm/um) made repair buffer every long net about each 300 um.
set place(signal_wire_layer) Metal4
# Wire models fitted to the extraction of a routed top (flow/bangor_bae_wire_fit.tcl,
# from scripts/correlate_rc.py by 'make wire-fit'). With the platform's layer
# values the top's routed wires read 35% more capacitance extracted than
# estimated on the same routed lengths, most of it on Metal5, whose platform
# value (0.086 fF/um) is under half of what extraction reads (0.194 fF/um),
# and the top runs more wire on Metal5 than on any other layer (run
# thirteenth-pass, the fit on run twelfth-pass A).
set rc(wire_fit) flow/bangor_bae_wire_fit.tcl
# Each corner's factor on wire resistance and capacitance, in the estimates and
# on the flow's extraction: sign-off times the slow corner with maximum and the
# fast corner with minimum wires, about 11% from nominal (the sign-off command's
# help on timing), where the flow's extraction is nominal.
set rc(corner_scale) {slow 1.11 fast 0.89 typ 1.0}
set place(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Clock tree. Liberty's fanout limit of 8 binds the clock nets too, so leaves
# are clustered by eight and the upper levels are buffered by distance.
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(root_buffer) sg13g2_buf_16
# The builder's own choice put sg13g2_buf_16 at every level, 1,500 of them
# (68,000 um2), where a leaf drives eight flops within 60 um. Leaves of
# sg13g2_buf_4 and a tree of sg13g2_buf_8 took the east region from 63.2% to
# 61.4% of its rows after the tree, with the same insertion and skew and no
# more clock pins over the slew limit (run ninth-pass, trial C1)
set cts(sink_buffer) sg13g2_buf_4
set cts(tree_buffer) sg13g2_buf_8
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 150
set cts(macro_cluster_size) 4
set cts(max_insertion_ns) 5.1
# The partitions' flops spread about their mean by up to this much
set cts(partition_spread_ns) 0.3
set cts(max_skew_ns) 0.7
set cts(sram_lead_ns) 0.15
set cts(delay_buffer) sg13g2_dlygate4sd1_1
# Match the trunk and the top's registers again with global-route parasitics:
# placement estimates take every clock wire on one layer, while the trunk runs
# on Metal5 and the registers' trees on the lower layers
set cts(match_after_route) 1
set cts(matched_gates) {u_clock_reset.u_axi_gate.u_cell}

# Timing repair after the tree and at each routing stage
set repair(setup_margin_ns) 0.05
set repair(hold_margin_ns) 0.05
set repair(max_transition_ns) 0.5
# The routed ECO repairs setup against 0.2 ns more uncertainty than the
# constraints', since the flow's extraction reads faster than sign-off's
set repair(eco_setup_uncertainty_ns) 0.45
set repair(eco_gate_buffer) sg13g2_buf_4
# Sign-off read the reset path into a clock gate 0.56 ns slower than the
# flow did at the ECO's input, so gate enable paths keep 0.6 ns
set repair(eco_gate_slack_ns) 0.6

# Routing: signals up to TopMetal1, TopMetal2 carries supply only
set route(min_layer) Metal2
set route(max_layer) TopMetal1
set route(clock_min_layer) Metal3
# The top crosses a partition on the bands' Metal5 alone, so routing keeps no
# Metal5 or TopMetal1 in reserve. A ten-iteration global route of the placed
# top left 37,800 gcells of overflow with 0.15 on both and 6,400 with none.
# Metal3 keeps 70% of its tracks: at 50%, the east region's horizontal routes
# west past the plan SRAMs, above and over them, overflowed by 40 to 105
# gcells with 50 or 100 iterations (run seventh-pass, runs F and G).
set route(layer_adjustment) {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.0 TopMetal1 0.0}
# The ECO routes the nets it changed with every other net's wires in place,
# which the global router counts as usage, so the capacity held back for them
# is held twice: with the adjustments above its route sent 313 nets to more
# than twice their length, the longest from 179 to 5,657 um (run
# fifteenth-pass). Metal2 keeps a part for the pins beside the rails' via
# stacks, which close its tracks at every rail (run twelfth-pass).
set route(eco_layer_adjustment) {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set route(antenna_iterations) 5
set route(antenna_margin) 20
# One antenna round: each round's detailed route runs again to the end
# iteration on the markers that the first left
set route(antenna_rounds) 1
set route(congestion_iterations) 100
set route(diode) sg13g2_antennanp
set route(partition_antennas) bae_channel
# The detailed router stops after twelve iterations and the ECO stage clears
# what remains: from the tenth iteration on, run N2's router took 8 to 17
# minutes an iteration on 108 to 116 markers at a few fixed spots beside the
# TopMetal1 straps' via stacks (run twelfth-pass). The trunk's route ends
# after its second iteration.
set route(end_iteration) 12
# The clock trunk is routed before every other net, on the north band's
# Metal5 at twice the width and spacing. The detailed router routed it as an
# ordinary net up to 6.7 times its span (run third-pass).
set route(trunk_layer) Metal5
set route(trunk_width) 0.4
set route(trunk_spacing) 0.42
set route(trunk_detour) 1.3
# The partition's abstract covers its layers below Metal5 between the bands
# only, and the top covers them whole, 3 um short of the edge pins, before the
# trunk is routed
set route(covered_partitions) {bae_channel}
set route(partition_cover_layers) {Metal1 Metal2 Metal3 Metal4}
set route(partition_cover_edge) 3.0

# Decoupling before detailed routing and plain fill afterwards; decap in the
# final fill would break Metal1 spacing. Capacitance in fF from the gate area.
set finish(decap_cells) {sg13g2_decap_8 36 sg13g2_decap_4 18}
set finish(decap_target_ff) 20000
set finish(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
