include = "signoff/mrc_fill.limits.toml"
design = "designs/mrc_fill.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mrc_fill/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_fill/shift.sdc"]
