include = "signoff/rsc_ihp.limits.toml"
design = "designs/rsc_ihp.json"

[files]
synth = "build/rsc_ihp/synth/rsc.v"

[[mode]]
name = "func"
sdc = ["constraints/rsc_ihp.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
