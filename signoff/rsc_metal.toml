include = ["signoff/rsc_metal.limits.toml", "signoff/rsc_patched.toml", "signoff/rsc_power.toml"]
design = "designs/rsc_metal.json"

[vars]
build = "build"

[files]
synth = "$build/rsc_metal/synth/rsc.v"
def = "$build/rsc_metal/final/rsc.def"
gds = "$build/rsc_metal/final/rsc.gds"

# The block is laid out again from the patched sources in release 1.4's outline, with its ports,
# pin shapes and pin order, which its neighbours are built against.
[frozen]
start = "$build/rsc/final/rsc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the block keeps its outline and pins, so that it drops into the slot of releases 1.4 and 1.5"
