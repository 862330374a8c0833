# Saponite-R2C six-column derivative sign-off configuration

# The bump feed points are written by the power grid stage (flow/bumps.tcl)
# for the derivative's own outline, and committed as they come out; the
# rebuilt check holds the copy to them.
include = ["signoff/saponite_r2c_c6.limits.toml", "signoff/saponite_r2c_c6.bumps.toml",
           "signoff/saponite_r2c.common.toml"]
design = "designs/saponite_r2c_c6.json"

[files]
synth = "build/c6/synth/saponite_r2c.v"
def = "build/flow/results/asap7/saponite_r2c/c6/6_final.def"
gds = "build/flow/results/asap7/saponite_r2c/c6/6_final.gds"

# The kit's model of the 256x64 ORs a write into the old word, so the
# derivative's patched sources carry a plain-write model
[[macro]]
name = "fakeram_256x64"
model = ["build/c6/src/sim/fakeram_256x64.v"]

# The constraints of both modes take the core period and the clock slew
# limit from these variables
[[mode]]
name = "func"
sdc = ["constraints/saponite_r2c_func.sdc"]
vars = { CORE_CLK_PERIOD = "889", CLOCK_PATH_SLEW = "160", MACRO_KINDS = "fakeram7_64x256 fakeram_256x128 fakeram_256x64" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/saponite_r2c_scan_shift.sdc"]
vars = { CORE_CLK_PERIOD = "889", CLOCK_PATH_SLEW = "160", MACRO_KINDS = "fakeram7_64x256 fakeram_256x128 fakeram_256x64" }

[[rebuilt]]
committed = "signoff/saponite_r2c_c6.bumps.toml"
built = "build/flow/results/asap7/saponite_r2c/c6/bump_sources.toml"

# The outline frozen at the derivative's RTL freeze: 245.376 x 153.36 um,
# 1.6:1, with the trial netlist's cells, spares and macros at 53.1% of the
# core (the specification's Outline under Six-column derivative)
[[goal]]
figure = "die_area_um2"
max = 37631
