# Erinite-MRC release 1.1 sign-off configuration
# The release 1.1 ECO layout against the patched RTL copy, with the limits of release 1.0.x.
include = ["signoff/erinite.limits.toml", "signoff/erinite_common.toml"]
design = "build/erinite_eco/design.json"
patience = 3

[vars]
layout = "build/erinite_eco"

[files]
synth = "$layout/synth/erinite.v"
def = "$layout/final/erinite.def"
gds = "$layout/final/erinite.gds"

# The released routed layout as make rebuilds it
[frozen]
start = "build/erinite/final/erinite.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO on the released layout: only new cells are placed, into free sites and sites of fillers"
# Gates of the released cones left without loads once the changed registers read their new cones,
# which the ECO stage sweeps (its eco/removed_cells.txt lists them). The fillers that it takes out
# from under new cells are not counted by the placement check.
except = [
  "_140396_",  # AO32x1_ASAP7_75t_R
  "_140398_",  # AO221x1_ASAP7_75t_R
  "_142303_",  # AO32x1_ASAP7_75t_R
  "_142304_",  # OA21x2_ASAP7_75t_R
  "_142305_",  # OAI21x1_ASAP7_75t_R
]

# ECO targets
# Set from the size of the change before the first ECO layout run. The patched synthesis changes
# the next state of 4 registers; their new fan-in cones hold 25 cells (192 sites) and reach 20 leaf
# nets, and the released netlist's cones of the same registers hold 34 cells, some shared with
# registers that do not change.

# Every existing cell is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# 25 cone cells, at most 2 gap fillers beside each (50), and fillers in the sites of swept gates
# (the 34 old cone cells, about 190 sites, in fillers of 2 sites with one end filler each: 130)
[[goal]]
figure = "cells_added"
max = 220

# Swept gates (at most the 34 old cone cells and 10 layout buffers on their nets) and the fillers
# under the 25 new cells (192 sites, at most one filler a site plus one at each end: 242)
[[goal]]
figure = "cells_removed"
max = 290

# About 150 nets with changed pins (25 new, 20 leaves, 4 data nets, the inputs of swept gates),
# and an allowance of 100 for neighbours that the router reroutes to clear its own markers
[[goal]]
figure = "nets_rerouted"
max = 250
