include = "signoff/rsc.limits.toml"
design = "designs/rsc.json"

[files]
synth = "build/rsc/synth/rsc.v"
def = "build/rsc/final/rsc.def"
gds = "build/rsc/final/rsc.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
