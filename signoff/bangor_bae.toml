include = "signoff/bangor_bae.limits.toml"
design = "designs/bangor_bae.json"
# The top is 6.7 mm2 with four partitions inside: its rule decks and flat
# timing take several times the partition's time
patience = 3

[files]
synth = "build/flow/bangor_bae/synth.v"
odb = "build/flow/bangor_bae/10_finish.odb"
gds = "build/flow/bangor_bae/10_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/bangor_bae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bangor_bae_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["tod_ref"]
reason = "the time reference is asynchronous to clk"

# Reset-domain crossings, which this check does not judge (the reset-skew
# bench tests them):
# - the core reset state into the AXI slave, through u_axi_slave.u_core_state
#   on aclk; the slave reads no core register that the core reset clears
#   asynchronously, since the register file's response registers change only
#   on clk edges and show a result once u_register_file.u_core_state has seen
#   the core out of reset after it was loaded
# - the AXI reset into the core, through u_axi_slave's own reset, whose
#   assertion is synchronized to aclk, so the request and its payload change
#   only on aclk edges unless the core reset is asserted as well
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "the core and AXI resets assert asynchronously and release through two-stage synchronizers in the clk domain; at assertion, each domain reads the other's reset state only through a two-stage synchronizer and never samples a register that the other reset clears asynchronously"

# Chains 0 to 3 are joined through the partitions in the RTL, so only the top's
# own chains are inserted
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "the top's own chains 4 to 7 are stitched through its flops after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_scan_out_*"]
reason = "lockup latches at the top's own scan outputs, added with the chains"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY or SLVERR only, so the low bit of each response is always 0"

# Saturation of the event counters takes about 66,000 cycles, so it runs
# apart from the bench and counts for coverage and mutants
[[extra_bench]]
top = "bangor_bae_tb"
files = ["tb/bae_tb_pkg.sv", "tb/axi_lite_master.sv", "tb/bae_reference.sv", "tb/bangor_bae_tb.sv"]
plusargs = ["+test=counters"]

# The hardened partition; its views come from the partition's routed database
[[macro]]
name = "bae_channel"
lef = "build/flow/bae_channel/bae_channel.lef"
gds = "build/flow/bae_channel/10_finish.gds"
lib = { slow = "build/flow/bae_channel/bae_channel_slow.lib", typical = "build/flow/bae_channel/bae_channel_typ.lib", fast = "build/flow/bae_channel/bae_channel_fast.lib" }

# The register file answers a channel word that the map leaves unused (4 to 7,
# 0x38 and above) with SLVERR and never forwards it on the register bus, so no
# request reaches the default arms of the channel's read decode
[[coverage.exclude]]
module = "channel_registers"
text = ["default: read_value = '0;"]
reason = "unused channel words are refused by the register file and never reach the partition's register bus"
