include = ["signoff/henc.limits.toml", "signoff/henc_common.toml"]
design = "design.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/henc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/henc_shift.sdc"]

[files]
synth = "build/henc/1_synth.v"
def = "build/henc/7_final.def"
gds = "build/henc/7_final.gds"
