include = "signoff/puli_grid.limits.toml"
design = "designs/puli_grid.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
