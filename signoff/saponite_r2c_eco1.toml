# Saponite-R2C ECO 1 sign-off configuration

# The bump feed points are written by the power grid stage (flow/bumps.tcl)
# and committed as they come out; the rebuilt check holds the copy to them.
include = ["signoff/saponite_r2c_eco1.limits.toml", "signoff/saponite_r2c.bumps.toml",
           "signoff/saponite_r2c.common.toml"]
design = "designs/saponite_r2c_eco1.json"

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
