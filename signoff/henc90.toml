# The 90 MHz grade of the same layout
include = ["signoff/henc90.limits.toml", "signoff/henc_common.toml"]
design = "designs/henc90.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints90/henc90_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints90/henc90_shift.sdc"]

[files]
synth = "build/henc/1_synth.v"
def = "build/henc/7_final.def"
gds = "build/henc/7_final.gds"
