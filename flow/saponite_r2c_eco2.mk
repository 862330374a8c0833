# ECO 2 settings, a metal-only change of the spare-cell base

# Base settings
# The ECO starts from the base's final layout, so it takes the base's
# settings and replaces the results folder, the sources and the folders of
# its own checks. No stage before the ECO's own runs at this level.
include $(DESIGN_HOME)/flow/saponite_r2c_1200b.mk

# Results folder and sources
# The sources are the base's copy with ECO 2's patches applied (eco/eco2).
LEVEL_VARIANT := eco2
LEVEL_SOURCES := eco2_sources
RTL_DIR        = $(ECO2_SOURCES)/rtl

# Own checks
SCAN_FLUSH_DIR     := $(BUILD_DIR)/eco2/scan_flush
FOUR_STATE_DIR     := $(BUILD_DIR)/eco2/four_state
FOUR_STATE_RTL_DIR  = $(ECO2_SOURCES)/rtl
POWER_DIR          := $(BUILD_DIR)/eco2/power
POWER_DESIGN       := $(DESIGN_HOME)/designs/saponite_r2c_eco2.json
POWER_BENCH_DIR     = $(ECO2_SOURCES)
POWER_LIMITS       := $(DESIGN_HOME)/signoff/saponite_r2c_eco2.limits.toml
CHECK_LIMITS       := $(POWER_LIMITS)
VIEWS_DIR          := $(BUILD_DIR)/views_eco2
SLEW_DIR           := $(BUILD_DIR)/eco2/clock_slew

# Stages
# The level builds no layout stage of its own: its final results come from
# the change on the base's final database (make metal_edit).
LEVEL_METAL_ONLY := yes

# Saturation of the cycle counters
SATURATION_DIR := $(BUILD_DIR)/eco2/saturation
