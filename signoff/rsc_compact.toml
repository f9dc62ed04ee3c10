include = ["signoff/rsc_compact.limits.toml", "signoff/rsc_patched.toml", "signoff/rsc_compact_power.toml"]
design = "designs/rsc_compact.json"

[vars]
build = "build"

[files]
synth = "$build/rsc_compact/synth/rsc.v"
def = "$build/rsc_compact/final/rsc.def"
gds = "$build/rsc_compact/final/rsc.gds"
