# Speed grade 1.2 GHz settings

# Results folder and sources
# The speed grade is release 1.2 laid out again from synthesis, so it reads
# the copy of the release sources with ECO 1's patches applied.
LEVEL_VARIANT := speed1200
LEVEL_SOURCES := eco1_sources
RTL_DIR        = $(ECO1_SOURCES)/rtl

# Clock
# The constraints of both modes take the core period from here, and the
# register port clock is twice it.
export CORE_CLK_PERIOD := 833

# Clock slew
# Every pin of the clock trees stays within 160 ps at every corner, since
# the kit's slew tables step from 160 to 320 ps.
export CLOCK_PATH_SLEW := 160

# Clock each macro through a BUFx4, since the leaf buffer's BUFx2 copy gave
# its 25 fF clock pin 195 ps of slew at SS
export MACRO_CLOCK_BUFFER := BUFx4_ASAP7_75t_R

# Clock tree targets
# The core tree's mean arrival at its registers stands 200 to 300 ps
# behind the lite tree's, and a gate whose enable starts at a pin leads its
# registers by at most 160 ps, as the specification's budgets assume. The
# tree stage stops when the built tree misses either.
export CLOCK_TREE_OFFSET := 200 300
export GATE_LEAD_LIMIT := 160

# Hold margin
# The flow's 10 ps and the 3.7 ps by which sign-off's extraction read hold
# worse than the flow's in release 1.1
LEVEL_FLOW_SETTINGS := HOLD_SLACK_MARGIN=14

# Own checks
# The simulations run the patched bench at the level's period, and every
# check writes into folders of the level's own.
SIM_PERIOD_NS      := 0.833
SCAN_FLUSH_DIR     := $(BUILD_DIR)/speed1200/scan_flush
FOUR_STATE_DIR     := $(BUILD_DIR)/speed1200/four_state
FOUR_STATE_RTL_DIR  = $(ECO1_SOURCES)/rtl
POWER_DIR          := $(BUILD_DIR)/speed1200/power
POWER_DESIGN       := $(DESIGN_HOME)/designs/saponite_r2c_1200.json
POWER_BENCH_DIR     = $(ECO1_SOURCES)
POWER_LIMITS       := $(DESIGN_HOME)/signoff/saponite_r2c_1200.limits.toml
CHECK_LIMITS       := $(POWER_LIMITS)
VIEWS_DIR          := $(BUILD_DIR)/views_1200
SLEW_DIR           := $(BUILD_DIR)/speed1200/clock_slew
