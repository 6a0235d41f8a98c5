# Erinite-MRC release 1.3 sign-off configuration
# The metal-only ECO layout against the patched RTL copy, with the limits of release 1.2.
include = ["signoff/erinite.limits.toml", "signoff/erinite_common.toml"]
design = "build/erinite_eco/design.json"
patience = 3

[vars]
layout = "build/erinite_eco"

[files]
synth = "$layout/synth/erinite.v"
def = "$layout/final/erinite.def"
gds = "$layout/final/erinite.gds"

# The release 1.2 routed layout as make rebuilds it
[frozen]
start = "build/erinite/final/erinite.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "metal-only ECO on the release 1.2 layout: spare cells are connected by new wires, and every cell, fill, pin and clock net stays as it is"

# ECO targets
# Set from the size of the change before the first ECO layout run (specification, section Spare
# cells, Release 1.3 change). The change connects 37 spare cells and adds no cell; four spare
# BUFx4f were added to it after the first ECO layouts, which changes none of the figures below.

# No cell is added, removed, moved or resized: the spares and the fill stay in place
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

# 37 new nets on spare outputs, 22 existing nets that gain a spare input, the 8 old next-state nets
# of the pitch bits that lose their flop, and at most 27 tie nets of the 9 clusters used (94 nets),
# with an allowance of 56, about half that, for neighbours that the router moves to clear its own
# markers. The plan counted the decode's cluster twice: 8 clusters have 24 tie nets, and the four
# buffers add 4 nets, so the change touches 95 nets at most.
[[goal]]
figure = "nets_rerouted"
max = 150
