# Six-column derivative settings

# Base settings
# The derivative takes the spare-cell base's rules (islands, pin-fed gate
# sizing, tree targets, clock slew limit, macro clock buffers and hold
# margin) and replaces the clock period, the sources, the outline, the
# floorplan and the folders of its own checks.
include $(DESIGN_HOME)/flow/saponite_r2c_1200b.mk

# Results folder and sources
# The sources are ECO 2's copy with the derivative's patches applied
# (eco/c6).
LEVEL_VARIANT := c6
LEVEL_SOURCES := c6_sources
RTL_DIR        = $(C6_SOURCES)/rtl

# Clock
export CORE_CLK_PERIOD := 889

# Macros
# The offsets pair's high half is a 256x64.
export MACRO_KINDS := fakeram7_64x256 fakeram_256x128 fakeram_256x64

# Outline
# A 1.6:1 die of 568 rows. The core keeps 2.16 um to the north, east and
# west edges and 4.32 um to the south edge, where the stream pins enter,
# which puts the trial netlist's cells, spares and macros at 53% of it
# with the core's top on the M4 track grid.
C6_DIE_AREA  := 0 0 245.376 153.36
C6_CORE_AREA := 2.16 4.32 243.216 151.2
LEVEL_FLOW_SETTINGS += DIE_AREA='$(C6_DIE_AREA)' CORE_AREA='$(C6_CORE_AREA)' FREEZE_CELL_AREA=7369

# Floorplan and grid
LEVEL_FLOW_SETTINGS += FOOTPRINT_TCL=$(DESIGN_HOME)/flow/floorplan_c6.tcl PDN_TCL=$(DESIGN_HOME)/flow/pdn_c6.tcl

# Pins
# The ports and the fabric switch's pin order are the released ones, so the
# pins are placed from the released order file. Row B ends 53.3 um above
# the south edge here, so the west edge's 142 pins rise at 0.3 um.
export WEST_PIN_PITCH := 0.3

# Placement
# The cells below row B (columns 3 to 5) and beside every column's pin
# edge are held to 40%, as released, since the first global route's edges
# over capacity lay at the pin edges of columns 4 and 5. The released
# register port band is drawn for release 1.1's floorplan.
export DENSITY_ROW_B := 3-5
export DENSITY_PORT_BAND := none

# Spare cells
# A 26 um grid puts every point within 18.4 um of a square's centre, and
# islands are added where macros leave a square empty until every row lies
# within 18 um of one. The spare check holds the 22 um reach, so a margin
# stays under it, where the base met its reach with none. A place that
# rounds up past the end of its free interval steps back a site, since the
# lost places left a point by a macro's hold band with no island in reach.
export SPARE_PITCH := 26
export SPARE_COVER := 18
export SPARE_STEP_BACK := 1

# Own checks
# The gate-level runs take the 256x64's model from the patched sources.
export SIM_MODELS   = $(C6_SOURCES)/sim/fakeram_256x64.v
SIM_PERIOD_NS      := 0.889
SCAN_FLUSH_DIR     := $(BUILD_DIR)/c6/scan_flush
FOUR_STATE_DIR     := $(BUILD_DIR)/c6/four_state
FOUR_STATE_RTL_DIR  = $(C6_SOURCES)/rtl
POWER_DIR          := $(BUILD_DIR)/c6/power
POWER_DESIGN       := $(DESIGN_HOME)/designs/saponite_r2c_c6.json
POWER_BENCH_DIR     = $(C6_SOURCES)
POWER_LIMITS       := $(DESIGN_HOME)/signoff/saponite_r2c_c6.limits.toml
CHECK_LIMITS       := $(POWER_LIMITS)
VIEWS_DIR          := $(BUILD_DIR)/views_c6
SLEW_DIR           := $(BUILD_DIR)/c6/clock_slew
SATURATION_SOURCES  = $(C6_SOURCES)
SATURATION_DIR     := $(BUILD_DIR)/c6/saturation
