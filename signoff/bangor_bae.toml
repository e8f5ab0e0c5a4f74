include = "signoff/bangor_bae.limits.toml"
design = "designs/bangor_bae.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
