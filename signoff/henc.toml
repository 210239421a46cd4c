include = ["signoff/henc.limits.toml", "signoff/henc_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/henc/1_synth.v"
def = "build/henc/7_final.def"
gds = "build/henc/7_final.gds"

# Release 1.2: every SRAM port clocked only in its access cycles, 10% below
# release 1.1.1's 98.27 mW on the workload (release run r103)
[[goal]]
figure = "power_mw"
max = 88.4
