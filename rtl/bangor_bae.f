rtl/bae_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_1p_512x64.sv
rtl/clock_reset.sv
rtl/axi_lite_slave.sv
rtl/register_file.sv
rtl/prefix_adder.sv
rtl/plan_memory.sv
rtl/dwell_sequencer.sv
rtl/tod_counter.sv
rtl/tod_dpll.sv
rtl/product_sum.sv
rtl/loop_compare.sv
rtl/input_station.sv
rtl/output_station.sv
rtl/bae_channel.sv
rtl/bangor_bae.sv
