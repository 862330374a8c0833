# Tool calls

# Threads for every tool
THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)

# Synthesis
SYNTH_VERSION = $(GATESYN) --version
SYNTH_RUN     = $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json \
                $(DESIGN_HOME)/tools/synth.tcl $(SYNTH_DIR) $(THREADS) flat $(RTL_DIR)
SYNTH_UNITS   = $(GATESYN) $(DESIGN_HOME)/tools/synth.tcl $(SYNTH_DIR)/units $(THREADS) units

# Synthesis of ECO 1's patched copy, flat as the release
ECO1_SYNTH_RUN = $(GATESYN) --run-record $(ECO1_DIR)/synth/synth.run.json \
                 $(DESIGN_HOME)/tools/synth.tcl $(ECO1_DIR)/synth $(THREADS) flat $(ECO1_SOURCES)/rtl

# Place and route, through the stock flow's own stage targets
FLOW_VERSION = $(LAYPNR) --version
FLOW_RUN     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(DESIGN_HOME)/flow/config.mk \
               DESIGN_HOME=$(DESIGN_HOME) \
               WORK_HOME=$(FLOW_DIR) \
               OPENROAD_EXE=$(LAYPNR) \
               NUM_CORES=$(THREADS) $(LEVEL_FLOW_ARGS)

# Scripts on a saved stage, in the stock flow's environment
# The flow's command target runs this line in place of its interactive
# session, so a script sees every variable that the stages see.
flow_script = $(FLOW_RUN) command \
              OPENROAD_NO_EXIT_CMD="$(LAYPNR) -exit -no_init -threads $(THREADS) $(1)"

# Scripts on ECO 1's results, in the stock flow's environment
eco1_script = $(FLOW_RUN) FLOW_VARIANT=eco1 command \
              OPENROAD_NO_EXIT_CMD="$(LAYPNR) -exit -no_init -threads $(THREADS) $(1)"

# Pictures, drawn by OpenROAD without a display
PICTURE_TOOL ?= openroad
flow_picture = QT_QPA_PLATFORM=offscreen $(FLOW_RUN) command \
               OPENROAD_NO_EXIT_CMD="$(PICTURE_TOOL) -exit -no_init $(DESIGN_HOME)/flow/picture.tcl"

# Equivalence of the placed netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder under build/ with its inputs one below.
# The scan outputs are taken off the reference, as off the netlist.
EQCHECK       ?= eqcheck
EQUIV_BUDGET  ?= 900
EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                   $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(foreach kind,$(or $(MACRO_KINDS),fakeram7_64x256 fakeram_256x128),$(EQUIV_LIB_DIR)/$(kind).lib)
equiv_comma   := ,
equiv_space   := $(subst ,, )
EQUIV_LIST     = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]

# $(1) netlist, $(2) folder
define equiv_run
mkdir -p $(2); \
folder=$$(cd $(2) && pwd -P); \
rm -rf $$folder/inputs $$folder/equiv.json $$folder/equiv.log; \
mkdir -p $$folder/inputs; \
echo "equiv: writing the reference from the RTL"; \
$(GATESYN) ref --top saponite_r2c $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --threads $(THREADS) --findings $$folder/inputs/reference.findings \
  -o $$folder/inputs/reference.v $(RTL_FILES); \
cp $(1) $$folder/inputs/netlist.v; \
cp -r $(SYNTH_DIR)/stages $$folder/inputs/stages; \
sed -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  $(DESIGN_HOME)/tools/eqcheck_job.yaml.in > $$folder/job.yaml; \
echo "equiv: proving $(notdir $(1)) against the RTL in $$folder"; \
cd $$folder && $(EQCHECK) --config job.yaml
endef

# Simulation checks
# Gate-level runs switch the cells' specify blocks off, so that every cell
# acts at zero delay and the simulator orders the clock tree's events.
POPPY    ?= poppy
SIM_SEED ?= 1

# $(1) file list, $(2) top module
sim_rtl  = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) --top $(2) -f $(1)
sim_gate = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) -nospecify --top $(2) -f $(1)

# What the simulator prints for $error, $fatal and a failed assertion, as
# an extended regular expression for the run logs
SIM_FAILURE = ERROR|FATAL|assertion failed

# Gate-level power runs
# The activity script fills in the cell models, the source list, the test
# and the status file, and for the recording run the activity file and its
# window in ps. The cell models are a library, so that none of them is
# taken as a top. Flip-flops start at random, as at sign-off, so that only
# the macros' unread data stays unknown.
POWER_SIM_RUN    = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) \
                   -initreg random:$(SIM_SEED) -nospecify --timescale 1ns/1ps \
                   --top saponite_r2c_tb --top power_monitor -v @CELLS@ -f @FILES@ +test=@TEST@ \
                   $(if $(SIM_PERIOD_NS),+period_ns=$(SIM_PERIOD_NS)) --status @STATUS@ --status-ended
POWER_SIM_RECORD = --activity @SAIF@ --activity-scope saponite_r2c_tb.dut \
                   --activity-from @FROM@ -timeout @UNTIL@
POWER_SIM_VERSION = $(POPPY) --version
