# Saponite-R2C sign-off configuration

# The bump feed points are written by the power grid stage (flow/bumps.tcl)
# and committed as they come out; the rebuilt check holds the copy to them.
include = ["signoff/saponite_r2c.limits.toml", "signoff/saponite_r2c.bumps.toml",
           "signoff/saponite_r2c.common.toml"]
design = "design.json"

[files]
synth = "build/synth/saponite_r2c.v"
def = "build/flow/results/asap7/saponite_r2c/base/6_final.def"
gds = "build/flow/results/asap7/saponite_r2c/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saponite_r2c_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/saponite_r2c_scan_shift.sdc"]

[[rebuilt]]
committed = "signoff/saponite_r2c.bumps.toml"
built = "build/flow/results/asap7/saponite_r2c/base/bump_sources.toml"
