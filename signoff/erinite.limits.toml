# Erinite-MRC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size 85,000 cells; this is a ceiling at twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each RAM is taken at 2 mW for the static drop
[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = ["clk_in*"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "capture"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_scan*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# pixel bus, timed against clk_in at the pin
[[timing.port]]
name = ["pix_*"]
modes = ["func", "capture"]
input_ns = [0.040, 0.400]
against = "pin"

# code stream, timed against the mean clk_core arrival
[[timing.port]]
name = ["code_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["code_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["code_*"]
load_ff = 10

# test pins, half the shift period
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_coded_gpixel_per_s"
min = 8.0

# outline at RTL freeze: a 2:1 die at 62% utilization, 317.52 x 158.76 um
[[goal]]
figure = "die_area_um2"
max = 50410
