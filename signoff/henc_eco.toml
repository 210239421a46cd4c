# Release 1.2.1: the REVISION register by a metal-only ECO on release 1.2's
# routed layout (release run r106), with the same limits
include = ["signoff/henc.limits.toml", "signoff/henc_common.toml"]
design = "design.json"
patience = 2

# The synthesized netlist of the RTL with the change, so that equiv and rtl
# prove the ECO's netlist against the new RTL
[files]
synth = "build/henc/1_synth.v"
def = "build/henc_eco/7_final.def"
gds = "build/henc_eco/7_final.gds"

# The netlist and logic change by design: 23 spare gates take logic, their
# inputs leave the spare ties for design nets, one spare tie holds a design
# pin low, and 15 pins of the base netlist move to the new nets. No cell is added, moved or resized, so the
# ports, the clock trees, the placement, the cells under the metal, the pins
# and the outline stay as release 1.2 left them.
[frozen]
start = "build/base/build/henc/7_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "a metal-only change on met1 to met4: the supply straps on met5 and their vias stay as they are"

# Release 1.2's power goal
[[goal]]
figure = "power_mw"
max = 88.4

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
