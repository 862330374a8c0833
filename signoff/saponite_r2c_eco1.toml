# Saponite-R2C ECO 1 sign-off configuration

# The bump feed points are written by the power grid stage (flow/bumps.tcl)
# and committed as they come out; the rebuilt check holds the copy to them.
include = ["signoff/saponite_r2c_eco1.limits.toml", "signoff/saponite_r2c.bumps.toml"]
design = "designs/saponite_r2c_eco1.json"

# Time-outs of the checks' tools, five times the command's own, for a
# design of this size. The mutant check's proofs keep a 20 s CPU limit
# whatever this value is (the mutants row of signoff/pending).
patience = 5

# The AXI4-Lite clock is the core clock divided by two outside the block,
# with its rising edges on every other core edge, so paths between the two
# are ordinary synchronous paths.
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/eco1/synth/saponite_r2c.v"
def = "build/flow/results/asap7/saponite_r2c/eco1/6_final.def"
gds = "build/flow/results/asap7/saponite_r2c/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saponite_r2c_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/saponite_r2c_scan_shift.sdc"]

# The kit ships no model of the 64x256 and one that ORs writes for the 256x128
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into its own two-flop synchronizer with asynchronous assertion"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are word aligned, so the two low address bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts start on 32-byte rows and hold at most 16 beats, so the five low address bits and the four high length bits are 0"

# The chains shift only in scan shift mode. The functional constraints give
# the scan ports half their clock's period, so that no path stays untimed,
# and this entry states that budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ECO 1 starts from release 1.1's final layout. Ports, pins, their order,
# the outline, every released cell's place and the clock tree are kept.
# The two new registers are added sinks of the clock tree. The gates that
# drove only the rewired registers' old inputs are swept, and each is a
# removal that the placement item counts, so they are listed by name.
[frozen]
start = "build/flow/results/asap7/saponite_r2c/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_control.irq_error$_SDFFE_PP0P_",
  "u_control.irq_error_enable$_SDFFE_PP0P_", "_064950_", "_064951_",
  "_064952_", "_064953_", "_076165_", "_076166_", "_076167_", "_076168_",
  "_076169_", "_076170_", "_076901_", "_076902_", "_076903_", "_076904_",
  "_076909_", "_076911_", "_077170_", "_077876_", "_077877_", "_085229_",
  "_085230_", "_085231_", "_085232_", "_085233_", "_086026_", "_092741_",
  "_092742_", "hold8157", "hold8158", "hold8159", "hold8379", "hold8390",
  "hold8428", "hold8429", "rebuffer3784"
]
reason = "the two new registers of ECO 1 are added sinks of the clock tree, and the listed gates drove only the rewired registers' old inputs and were swept"

# Bounds on the ECO's edits, from the plan's estimate of each kind: the
# cones' gates and two flops (about 45), a buffer for the new loads of each
# released net that they read (up to 90), and hold buffers on the new paths
# from lite_clk registers (up to 60); no released cell moved or resized;
# the nets of new cells and the released nets that gained or lost a pin.
# They were written after the stage's trials and before the recorded
# sign-off of run 18.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
