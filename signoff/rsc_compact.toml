include = ["signoff/rsc_compact.limits.toml", "signoff/rsc_release15.toml", "signoff/rsc_compact_power.toml"]
design = "designs/rsc_compact.json"

[vars]
build = "build"

[files]
synth = "$build/rsc_compact/synth/rsc.v"
def = "$build/rsc_compact/final/rsc.def"
gds = "$build/rsc_compact/final/rsc.gds"

# the spoke window of the first walks after a core reset, which the first_spokes case plays: walk 4
# must not read spokes 5 and 6, which complete during it in banks outside its window
[[fault]]
name = "window_without_banks"
build = '''sed -i 's/holds_bank_1\[bank\] \& window_banks\[bank\] \&$/holds_bank_1[bank] \&/' build/rsc_metal/source/rtl/rsc_window.sv && grep -q 'holds_bank_1\[bank\] \&$' build/rsc_metal/source/rtl/rsc_window.sv'''
fails = "bench:run/test=late_spoke,azimuth,case=first_spokes,cases=cases"

# every bank in the window from the first spoke on, as if spoke 7 had come
[[fault]]
name = "window_all_banks"
build = '''sed -i 's/window_banks <= plan_release ?/window_banks <= 1 ?/' build/rsc_metal/source/rtl/rsc_sequencer.sv && grep -q 'window_banks <= 1 ?' build/rsc_metal/source/rtl/rsc_sequencer.sv'''
fails = "bench:run/test=late_spoke,azimuth,case=first_spokes,cases=cases"

# the window one bank short, without spoke k, which the first_spokes case does not read in the
# first walks but the backpressure case does
[[fault]]
name = "window_without_spoke_k"
build = '''sed -i 's/(9.d2 << spoke_bank)/(9'"'"'d1 << spoke_bank)/' build/rsc_metal/source/rtl/rsc_sequencer.sv && grep -q "(9'd1 << spoke_bank)" build/rsc_metal/source/rtl/rsc_sequencer.sv'''
fails = "bench:run/test=backpressure,held_clear,seed=2,cases=cases"
