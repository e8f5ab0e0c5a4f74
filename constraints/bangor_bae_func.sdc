# Bangor-BAE top level, functional mode

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]

# AXI clock: the AXI clock gate passes every second core pulse, enabled by the
# divide-by-2 register, so aclk rises on core edges 1, 5, 9 and so on.
set axi_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *axi*]
if {[llength $axi_gate] != 1} { error "expected one AXI clock gate, found [llength $axi_gate]" }
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

# Forwarded AXI clock: the inverted divide-by-2 register drives the axi_clk pin.
# The register toggles on every core edge and its output falls on the edge where
# the gate passes a pulse, so axi_clk rises together with aclk.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 3 5} [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Transition on the clock network. The tree is built to 0.22 ns at the slow
# corner, which is about 140 ps at the typical corner, within the 150 ps that
# the specification allows at every clock pin there.
set_max_transition -clock_path 0.22 [all_clocks]

# Derates for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls held inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads. The sessions that write the block's timing views set
# no driver, since write_timing_model would add its delay to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Framer streams, against the mean clock arrival
set framer_inputs [get_ports {fr*_valid fr*_data* fr*_beam*}]
set framer_outputs [get_ports fr*_ready]
set_input_delay {*}$outside -max 3.3 $framer_inputs
set_input_delay {*}$outside -min 0.0 $framer_inputs
set_output_delay {*}$outside -max 3.3 $framer_outputs
set_output_delay {*}$outside -min 0.0 $framer_outputs

# Pulse-shaper outputs, against the mean clock arrival
set shaper_outputs [get_ports ps*]
set_output_delay {*}$outside -max 4.2 $shaper_outputs
set_output_delay {*}$outside -min 0.0 $shaper_outputs

# AXI4-Lite, against the forwarded clock at its pin
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay -clock axi_clk -max 7.5 $axi_inputs
set_input_delay -clock axi_clk -min 0.0 $axi_inputs
set_output_delay -clock axi_clk -max 7.5 $axi_outputs
set_output_delay -clock axi_clk -min 0.0 $axi_outputs

# Time reference: asynchronous to clk and taken by a two-stage synchronizer. Its
# path to the first stage is bounded at 8 ns, and a hold check means nothing there.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports tod_ref]
set_false_path -hold -from [get_ports tod_ref]

# Resets: asserted asynchronously, each into its reset synchronizer, and bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# The core reset's release reaches the AXI slave's two reset-hold registers only
# through their reset pins, and changes those pins only while the AXI reset is
# asserted. Their D inputs then equal their cleared Q outputs up to the next aclk
# edge, since the AXI reset leaves its synchronizer on aclk edges, so a release
# at any time leaves both registers at 0. The bench asserts this at every
# release of the core reset (reset_skew_tb, hold_release).
set_false_path -from [get_cells u_clock_reset.core_released*] \
  -to [get_pins {u_axi_slave.hold_first*/RESET_B u_axi_slave.hold_second*/RESET_B}]

# Chains 0 to 3 leave each partition through its scan-output gate, which
# test_mode holds low in this mode. The partition's timing view cannot carry that
# case, so the paths from its lockup latches are cut here; shift mode times them.
set_false_path -through [get_pins -filter "direction == output" */scan_out*]

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
