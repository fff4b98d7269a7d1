include = "signoff/arundo.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/arundo.v"
def = "build/flow/final/arundo.def"
gds = "build/flow/final/arundo.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/arundo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arundo_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/arundo_capture.sdc"]
