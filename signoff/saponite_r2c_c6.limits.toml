# Saponite-R2C sign-off limits, six-column derivative

kind = "block"
kit = "asap7"

# planned 42,000 instances; ceiling at twice that
cells = 84000

[limits]
# 3% per rail at 1.25 times full-load power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR, at one access per cycle (estimates); the 256x64 at
# the 256x128's figure, as the kit's Liberty gives both one energy per access
[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register port clock, core clock divided by two
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# clock ports
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

# ingress, next to the fabric switch
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# egress, next to the fabric switch
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register port, across the die
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.890]
load_ff = 10

# every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# drivers and loads of the remaining ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained full-load throughput against the stated rule
[[goal]]
figure = "bench_throughput_permille"
min = 950

# outline: 53% starting utilization on a 1.6:1 rectangle, about 38,400 um2
# from the planned cell and macro area, bounded here with 4% for the estimate
[[goal]]
figure = "die_area_um2"
max = 40000
