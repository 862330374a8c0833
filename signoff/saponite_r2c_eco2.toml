# Saponite-R2C ECO 2 sign-off configuration

# The bump feed points are written by the power grid stage (flow/bumps.tcl)
# and committed as they come out; the rebuilt check holds the copy to them.
include = ["signoff/saponite_r2c_eco2.limits.toml", "signoff/saponite_r2c.bumps.toml",
           "signoff/saponite_r2c.common.toml"]
design = "designs/saponite_r2c_eco2.json"

[files]
synth = "build/eco2/synth/saponite_r2c.v"
def = "build/flow/results/asap7/saponite_r2c/eco2/6_final.def"
gds = "build/flow/results/asap7/saponite_r2c/eco2/6_final.gds"

# The constraints of both modes take the core period and the clock slew
# limit from these variables
[[mode]]
name = "func"
sdc = ["constraints/saponite_r2c_func.sdc"]
vars = { CORE_CLK_PERIOD = "833", CLOCK_PATH_SLEW = "160" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/saponite_r2c_scan_shift.sdc"]
vars = { CORE_CLK_PERIOD = "833", CLOCK_PATH_SLEW = "160" }

[[rebuilt]]
committed = "signoff/saponite_r2c.bumps.toml"
built = "build/flow/results/asap7/saponite_r2c/eco2/bump_sources.toml"

# ECO 2 is a metal-only change of the spare-cell base's final layout: the
# same cells in the same places, fill included, the same clock tree, and
# the base's ports, pins, pin order and outline.
[frozen]
start = "build/flow/results/asap7/saponite_r2c/base1200b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "ECO 2 changes the spare-cell base in its metal layers only"

# No cell is added, removed, moved or resized. The change rewires 184 pins
# of 53 spare cells, three clock gates and one revision load, and the ECO
# stage routes the 140 nets that gain or lose a pin again (its report,
# 5_metal_edit.rpt). The detailed router also rips up and routes six
# neighbouring nets again, so the wires of 146 nets change, as the
# comparison of the two layouts by layer counts (6_wire_layers.rpt).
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

[[goal]]
figure = "nets_rerouted"
max = 146
