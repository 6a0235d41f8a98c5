# Erinite-MRC sign-off configuration
include = "signoff/erinite.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/erinite/synth/erinite.v"
def = "build/erinite/final/erinite.def"
gds = "build/erinite/final/erinite.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the kit's model of this RAM has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL only declares the ports"
