include = "signoff/branch_pair.limits.toml"
design = "designs/branch_pair.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/dcb_macro_pkg.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/dcb_macro_pkg.sv", "tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]
