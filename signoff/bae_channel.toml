include = "signoff/bae_channel.limits.toml"
design = "designs/bae_channel.json"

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
