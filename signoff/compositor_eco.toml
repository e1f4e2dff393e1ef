# Compositor top-level sign-off after the metal-only ECO

# The ECO rewires spare cells of the routed base in metal alone. Its netlist is compared with the
# patched RTL's synthesis, and the patched bench runs on the RTL and on the ECO netlist.
include = "signoff/compositor.common.toml"
name = "compositor-eco"
design = "designs/compositor_eco.json"

[files]
synth = "build/eco/c13/synth/compositor.v"
def = "build/compositor_eco/final.def"
gds = "build/compositor_eco/final.gds"

# Frozen base
# Every cell stays where the base placed it, and the clock tree, pins and outline stay as they are.
# The fix needs only the lower metals, so M5 and above, with their vias, must match the base
# shape for shape, the clock trunks on M6 and M7 among them.
[frozen]
start = "build/compositor/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change on spare cells may rewire M1 to M4 and nothing else"

# Bounds of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change description touches 22 nets: nine new ones, eleven of the base and two spare tie nets.
[[goal]]
figure = "nets_rerouted"
max = 22
