# Release 1.4.1, the 90 MHz grade: the STATUS register by a metal-only ECO on
# release 1.4's routed layout (release run r119), with the grade's limits
include = ["signoff/henc90.limits.toml", "signoff/henc_common.toml"]
design = "designs/henc90_eco.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints90/henc90_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints90/henc90_shift.sdc"]

# The synthesized netlist of the patched RTL, so that equiv and rtl prove
# the ECO's netlist against the new RTL
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/henc_eco/7_final.def"
gds = "build/henc_eco/7_final.gds"

# The netlist and the logic change by design: spare gates take logic, their
# inputs leave the spare ties for design nets, pins of the base netlist move
# to new nets, and patch bit 0 moves to its tie's high output. No cell is
# added, moved or resized, so the ports, the clock trees, the placement,
# the cells under the metal, the pins and the outline stay as release 1.4
# left them.
[frozen]
start = "build/base/build/henc/7_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "a metal-only change routed on met1 to met4, the layers that the release's masks change (li1, mcon, met1, via, met2, via2, met3, via3, met4; record r123): the supply straps on met5 and their vias stay as they are"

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

# Nets that the ECO routed, recorded with no bound
[[goal]]
figure = "nets_rerouted"
