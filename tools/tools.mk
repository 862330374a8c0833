# Tool calls

# Threads for every tool
THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)

# Synthesis
SYNTH_VERSION = $(GATESYN) --version
SYNTH_RUN     = $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json \
                $(DESIGN_HOME)/tools/synth.tcl $(SYNTH_DIR) $(THREADS)
SYNTH_UNITS   = $(GATESYN) $(DESIGN_HOME)/tools/synth.tcl $(SYNTH_DIR)/units $(THREADS) units

# Place and route, through the stock flow's own stage targets
FLOW_VERSION = $(LAYPNR) --version
FLOW_RUN     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(DESIGN_HOME)/flow/config.mk \
               DESIGN_HOME=$(DESIGN_HOME) \
               WORK_HOME=$(FLOW_DIR) \
               OPENROAD_EXE=$(LAYPNR) \
               NUM_CORES=$(THREADS)
