# Erinite-MRC sign-off configuration
include = ["signoff/erinite.limits.toml", "signoff/erinite_common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/erinite"

[files]
synth = "$layout/synth/erinite.v"
def = "$layout/final/erinite.def"
gds = "$layout/final/erinite.gds"
