include = "signoff/bae_channel.limits.toml"
design = "designs/bae_channel.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
