include = "signoff/bae_channel.limits.toml"
design = "designs/bae_channel.json"

[files]
synth = "build/flow/bae_channel/synth.v"
odb = "build/flow/bae_channel/10_finish.odb"
gds = "build/flow/bae_channel/10_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/bae_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bae_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets derived from the top: a station register at the top, one band
# haul of at most 3.5 mm (1.5 ns with repeaters), derate and the clock offset
# between the levels leave 2.5 ns on each side of the partition's ports.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Test controls come from the top's pins with their 4 ns budget and a 2 ns haul
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# In shift, scan data has the top's 10 ns budget plus the chain's path through
# the neighbouring partitions
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Scan is stitched after global placement, with a lockup latch at each chain's
# end that opens while the clock is low, so the next partition's first flop gets
# half a cycle of hold margin
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_scan_out_*"]
reason = "lockup latches at the scan outputs, added with the chains"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
         "tod_time[32]", "tod_time[33]", "tod_time[34]", "tod_time[35]",
         "tod_time[36]", "tod_time[37]", "tod_time[38]", "tod_time[39]",
         "tod_time[40]", "tod_time[41]", "tod_time[42]", "tod_time[43]",
         "tod_time[44]", "tod_time[45]", "tod_time[46]", "tod_time[47]"]
reason = "the channel's registers hold at most 24 bits, and a stamp keeps ToD bits 31:0 only"

# Saturation of the event counters takes about 66,000 cycles, so it runs
# apart from the bench and counts for coverage and mutants
[[extra_bench]]
top = "bangor_bae_tb"
files = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "rtl/sync_2ff.sv",
         "rtl/reset_sync.sv",
         "rtl/sram_1p_512x64.sv",
         "rtl/clock_reset.sv",
         "rtl/axi_lite_slave.sv",
         "rtl/register_file.sv",
         "rtl/prefix_adder.sv",
         "rtl/plan_memory.sv",
         "rtl/dwell_sequencer.sv",
         "rtl/tod_counter.sv",
         "rtl/tod_dpll.sv",
         "rtl/product_sum.sv",
         "rtl/loop_compare.sv",
         "rtl/input_station.sv",
         "rtl/output_station.sv",
         "rtl/bangor_bae.sv",
         "tb/bae_tb_pkg.sv",
         "tb/axi_lite_master.sv",
         "tb/bae_reference.sv",
         "tb/bangor_bae_tb.sv"]
plusargs = ["+test=counters"]

# The register file answers a channel word that the map leaves unused (4 to 7,
# 0x38 and above) with SLVERR and never forwards it on the register bus, so no
# request reaches the default arms of the channel's read decode
[[coverage.exclude]]
module = "channel_registers"
text = ["default: read_value = '0;"]
reason = "unused channel words are refused by the register file and never reach the partition's register bus"
