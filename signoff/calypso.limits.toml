# Calypso-MCRS limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size at a 512-bit stripe is about 78,000 cells; this bar is twice that
cells = 156000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is judged with these macro powers at full load
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_64x28 = 1.0

# core clock, 1.41 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Port budgets. For each key the first entry that matches binds, so each interface's
# budget comes ahead of the entries for every other port.

# MAC ingress
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# grants and MPCP local time
[[timing.port]]
name = ["gnt0_*", "gnt1_*", "mpcp_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# downstream pass-through, both neighbors abut
[[timing.port]]
name = ["ds_in_*", "ds_out_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# both PCS channels and their laser enables
[[timing.port]]
name = ["pcs0_*", "pcs1_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port, report stream, reset and test pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained load: ingress writes 50 Gb/s, each channel runs full at 25 Gb/s
[[goal]]
figure = "bench_ingress_gbps"
min = 50.0

[[goal]]
figure = "bench_ch0_gbps"
min = 25.0

[[goal]]
figure = "bench_ch1_gbps"
min = 25.0

# outline fixed at RTL freeze: 2.2:1 at 62% starting utilization, die 363.528 x 165.240 um
[[goal]]
figure = "die_area_um2"
max = 60070
