# Release 1.1.1: the read-port clock ECO on the routed layout of release 1.1
include = ["signoff/henc.limits.toml", "signoff/henc_common.toml"]
design = "build/eco/design.json"
patience = 2

[files]
synth = "build/henc_eco/1_synth.v"
def = "build/henc_eco/7_final.def"
gds = "build/henc_eco/7_final.gds"

# The netlist changes by design: four SRAM clock pins and the inputs of the
# eight buffers that fed them move to tie outputs, and their nets are
# removed. The logic keeps its registers, but four macro clock inputs become
# constant, and the clock tree loses those eight buffers as sinks.
[frozen]
start = "build/henc/7_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "a metal-only change on met1 to met4: the supply straps on met5 and their vias stay as they are"

# Read-port clock power, against 104.6 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 99.3

# Metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
