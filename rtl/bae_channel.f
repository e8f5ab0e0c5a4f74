rtl/bae_pkg.sv
rtl/clock_gate.sv
rtl/sram_2p_512x32.sv
rtl/link_receiver.sv
rtl/beam_fifo.sv
rtl/nco_bank.sv
rtl/read_ahead_lane.sv
rtl/dwell_control.sv
rtl/farrow_interpolator.sv
rtl/sample_formatter.sv
rtl/stamp_unit.sv
rtl/event_counter_bank.sv
rtl/channel_registers.sv
rtl/bae_channel.sv
