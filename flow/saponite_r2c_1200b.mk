# Speed grade with spare cells, base of ECO 2

# Speed grade settings
# The base is the speed grade laid out again, so it takes every setting of
# the speed grade and replaces the results folder, the sources and the
# folders of its own checks.
include $(DESIGN_HOME)/flow/saponite_r2c_1200.mk

# Results folder and sources
# The sources are release 1.2's patched copy with the revision field's tie
# cells added (eco/base).
LEVEL_VARIANT := base1200b
LEVEL_SOURCES := base1200b_sources
RTL_DIR        = $(BASE_SOURCES)/rtl

# Spare cells
# Islands are inserted after the first global placement, ahead of the scan
# chains' band cut, at the centres of grid squares of at most SPARE_PITCH,
# with one more at every grid point over the job control and the register
# port. No logic cell may lie further than SPARE_REACH from an island.
export SPARE_PITCH := 30
export SPARE_REACH := 22
export SPARE_TABLE  = $(RESULTS_DIR)/spare_islands.txt
LEVEL_FLOW_SETTINGS += POST_GLOBAL_PLACE_SKIP_IO_TCL=$(DESIGN_HOME)/flow/spare_cells.tcl

# Clock tree
# The gates whose enables start at a pin are sized up ahead of the tree.
LEVEL_FLOW_SETTINGS += PRE_CTS_TCL=$(DESIGN_HOME)/flow/base_cts_roots.tcl

# Own checks
SCAN_FLUSH_DIR     := $(BUILD_DIR)/base1200b/scan_flush
FOUR_STATE_DIR     := $(BUILD_DIR)/base1200b/four_state
FOUR_STATE_RTL_DIR  = $(BASE_SOURCES)/rtl
POWER_DIR          := $(BUILD_DIR)/base1200b/power
POWER_DESIGN       := $(DESIGN_HOME)/designs/saponite_r2c_1200b.json
POWER_BENCH_DIR     = $(BASE_SOURCES)
POWER_LIMITS       := $(DESIGN_HOME)/signoff/saponite_r2c_1200b.limits.toml
CHECK_LIMITS       := $(POWER_LIMITS)
VIEWS_DIR          := $(BUILD_DIR)/views_1200b
SLEW_DIR           := $(BUILD_DIR)/base1200b/clock_slew
