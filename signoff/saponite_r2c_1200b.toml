# Saponite-R2C spare-cell base sign-off configuration

# The bump feed points are written by the power grid stage (flow/bumps.tcl)
# and committed as they come out; the rebuilt check holds the copy to them.
include = ["signoff/saponite_r2c_1200b.limits.toml", "signoff/saponite_r2c.bumps.toml",
           "signoff/saponite_r2c.common.toml"]
design = "designs/saponite_r2c_1200b.json"

[files]
synth = "build/base1200b/synth/saponite_r2c.v"
def = "build/flow/results/asap7/saponite_r2c/base1200b/6_final.def"
gds = "build/flow/results/asap7/saponite_r2c/base1200b/6_final.gds"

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
built = "build/flow/results/asap7/saponite_r2c/base1200b/bump_sources.toml"

# The base is the speed grade laid out again with spare cells, for the same
# slot of the chip, so the ports, the pins, their order and the outline are
# those of release 1.2's final layout.
[frozen]
start = "build/flow/results/asap7/saponite_r2c/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare-cell base is a drop-in for release 1.2, with the same ports, pins, pin order and outline"
