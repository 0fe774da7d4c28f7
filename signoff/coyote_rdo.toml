include = "signoff/coyote_rdo.limits.toml"
design = "design.json"

[files]
synth = "build/coyote_rdo/synth/synth.v"
odb = "build/coyote_rdo/final/final.odb"
gds = "build/coyote_rdo/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/coyote_rdo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coyote_rdo_shift.sdc"]
