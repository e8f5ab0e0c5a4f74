include = "signoff/bangor_bae.limits.toml"
design = "designs/bangor_bae.json"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The hardened partition; its views come from the partition's own flow
[[macro]]
name = "bae_channel"
