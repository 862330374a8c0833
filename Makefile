# Saponite-R2C build

DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(DESIGN_HOME)/build
FLOW_DIR    := $(BUILD_DIR)/flow
THREADS     ?= 8
PYTHON      ?= python3

# Level
# The stages below build release 1.1, saponite_r2c, by default. Another
# level that is laid out from synthesis, the speed grade, runs the same
# stages and scripts with LEVEL=NAME. Its own settings (results folder,
# sources, clock period, threshold voltages) stand in flow/NAME.mk, and
# its netlist, stage keys and results lie in folders of its own.
LEVEL ?= saponite_r2c
RELEASE_RESULTS := $(FLOW_DIR)/results/asap7/saponite_r2c/base
ifeq ($(LEVEL),saponite_r2c)
LEVEL_VARIANT   := base
LEVEL_SETTINGS  :=
RTL_DIR         := $(DESIGN_HOME)/rtl
SYNTH_DIR       := $(BUILD_DIR)/synth
KEY_DIR         := $(FLOW_DIR)
else
LEVEL_SETTINGS  := $(DESIGN_HOME)/flow/$(LEVEL).mk
include $(LEVEL_SETTINGS)
SYNTH_DIR       := $(BUILD_DIR)/$(LEVEL_VARIANT)/synth
KEY_DIR         := $(FLOW_DIR)/keys/$(LEVEL_VARIANT)
LEVEL_FLOW_ARGS := FLOW_VARIANT=$(LEVEL_VARIANT) SYNTH_NETLIST_FILES=$(SYNTH_DIR)/saponite_r2c.v $(LEVEL_FLOW_SETTINGS)
endif
RESULTS_DIR := $(FLOW_DIR)/results/asap7/saponite_r2c/$(LEVEL_VARIANT)

include $(DESIGN_HOME)/tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

RTL_FILES    = $(sort $(wildcard $(RTL_DIR)/*.sv))
NETLIST     := $(SYNTH_DIR)/saponite_r2c.v
FUNC_SDC    := $(DESIGN_HOME)/constraints/saponite_r2c_func.sdc

.PHONY: all synth synth_units floorplan place clean
all: place

# Stage keys
# A stage runs again only when the hash of what it reads differs from the
# one stored beside its results. File dates are not used, because every
# checkout is laid anew while build/ is kept. The key holds the files
# given, the tool's version, the previous stage's key (--after) and, with
# --settings, the flow variables that the stage reads from flow/config.mk
# and flow/layout.mk (as the stock flow's variables.yaml places them, with
# unplaced and all-stage ones going to the floorplan), the project files
# that their values name (the flow's own results aside), and the project
# files that those scripts name.
define STAGE_KEY
import hashlib, os, re, shlex, subprocess, sys, yaml

home = os.environ["DESIGN_HOME"]
results = os.environ["FLOW_DIR"] + "/"
stage = sys.argv[1]
digest = hashlib.sha256()
seen = set()

def add_text(text):
    digest.update(text.encode() + b"\0")

def add_file(path):
    if path in seen:
        return
    seen.add(path)
    add_text(os.path.relpath(path, home))
    with open(path, "rb") as handle:
        data = handle.read()
    digest.update(data)
    if path.endswith(".tcl"):
        for name in sorted(set(re.findall(r"[\w.-]+\.(?:tcl|txt)\b", data.decode(errors="replace")))):
            for folder in ("flow", "constraints"):
                other = os.path.join(home, folder, name)
                if os.path.isfile(other):
                    add_file(other)

def add_settings():
    names = set()
    for makefile in ("flow/config.mk", "flow/layout.mk"):
        text = open(os.path.join(home, makefile)).read()
        names.update(re.findall(r"^[ \t]*(?:override[ \t]+)?(?:export[ \t]+)?([A-Z][A-Z0-9_]*)[ \t]*[:+?]?=", text, re.M))
    known = yaml.safe_load(open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")))
    wanted = []
    for name in sorted(names):
        stages = set((known.get(name) or {}).get("stages") or [])
        first = not stages or "All stages" in stages
        if stage in stages or (stage == "floorplan" and (first or "synth" in stages)):
            wanted.append(name)
    # The flow's make without a target runs its default goal, the whole
    # flow by file dates, so a stage with no setting asks it nothing (the
    # GDS stage's key rebuilt every stage up to the final report, and so
    # undid the ECO, in run 15's first build).
    if not wanted:
        return
    command = os.environ["FLOW_PRINT"] + " " + " ".join("print-" + name for name in wanted)
    printed = subprocess.run(command, shell=True, check=True, capture_output=True, text=True).stdout
    found = set()
    for line in printed.splitlines():
        name, _, value = line.partition(": ")
        if name in wanted:
            found.add(name)
            add_text(line)
            for word in value.split():
                if word.startswith(home + "/") and not word.startswith(results) and os.path.isfile(word):
                    add_file(word)
    if found != set(wanted):
        sys.exit("stage key: the flow printed no value of " + " ".join(sorted(set(wanted) - found)))

arguments = sys.argv[2:]
while arguments:
    word = arguments.pop(0)
    if word == "--text":
        add_text(arguments.pop(0))
    elif word == "--after":
        add_text(open(arguments.pop(0)).read())
    elif word == "--settings":
        add_settings()
    else:
        add_file(word)
print(digest.hexdigest())
endef
export STAGE_KEY
export DESIGN_HOME FLOW_DIR
export FLOW_PRINT = $(FLOW_RUN)

# Run a stage unless its result exists under the same key
# $(1) stage, $(2) key file, $(3) result, $(4) command, $(5) key inputs
define run_stage
key=$$($(PYTHON) -c "$$STAGE_KEY" $(1) $(5)); \
if [ -f $(3) ] && [ "$$key" = "$$(cat $(2) 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged, keeping $(3)"; \
else \
  echo "$(1): inputs changed, running"; \
  mkdir -p $(dir $(2)); \
  rm -f $(2); \
  $(4); \
  echo "$$key" > $(2); \
fi
endef

# Synthesis
# A level other than the release reads its sources from a copy that is
# made first, so its files are listed when the stage runs.
ifeq ($(LEVEL_SETTINGS),)
synth:
	@$(call run_stage,synth,$(SYNTH_DIR)/stage.key,$(NETLIST),$(SYNTH_RUN),--text "$$($(SYNTH_VERSION))" $(RTL_FILES) $(DESIGN_HOME)/tools/synth.tcl $(FUNC_SDC))
else
synth: $(LEVEL_SOURCES)
	@$(call run_stage,synth,$(SYNTH_DIR)/stage.key,$(NETLIST),$(SYNTH_RUN),--text "$$($(SYNTH_VERSION))" $$(LC_ALL=C ls $(RTL_DIR)/*.sv) $(DESIGN_HOME)/tools/synth.tcl $(FUNC_SDC) $(LEVEL_SETTINGS))
endif

# Cell count by unit, from a run that keeps the units as modules
synth_units: synth
	$(SYNTH_UNITS)

# Floorplan, from the netlist to the power grid
floorplan: synth
	@$(call run_stage,floorplan,$(KEY_DIR)/floorplan.key,$(RESULTS_DIR)/2_floorplan.odb,$(FLOW_RUN) do-yosys do-1_synth do-floorplan,--text "$$($(FLOW_VERSION))" --settings $(LEVEL_SETTINGS) $(filter $(DESIGN_HOME)/flow/%.mk,$(MAKEFILE_LIST)))

# Placement, global and detailed
place: floorplan
	@$(call run_stage,place,$(KEY_DIR)/place.key,$(RESULTS_DIR)/3_place.odb,$(FLOW_RUN) do-place,--after $(KEY_DIR)/floorplan.key --settings)

# Stage reports and pictures
# $(1) saved stage. Paths, slack at both corners, clock skew and slew go
# to REPORT_DIR/STAGE.timing.rpt, the layout and its congestion to PNGs.
REPORT_DIR := $(FLOW_DIR)/reports/asap7/saponite_r2c/$(LEVEL_VARIANT)
PICTURE_DIR := $(FLOW_DIR)/objects/asap7/saponite_r2c/$(LEVEL_VARIANT)
define report_stage
REPORT_STAGE=$(1) $(call flow_script,$(DESIGN_HOME)/flow/stage_report.tcl); \
PICTURE_DEF=$(PICTURE_DIR)/$(1).def \
PICTURE_IMAGE=$(REPORT_DIR)/saponite_r2c_$(1).png \
PICTURE_CONGESTION=$(REPORT_DIR)/saponite_r2c_$(1)_congestion.png \
$(flow_picture)
endef

.PHONY: cts groute route final gds
BACKEND_SETTINGS := $(DESIGN_HOME)/flow/backend.mk

# Clock tree, with timing repaired on the built tree
CTS_HOOKS := $(DESIGN_HOME)/flow/cts_roots.tcl $(DESIGN_HOME)/flow/cts_repair.tcl
cts: place
	@$(call run_stage,cts,$(KEY_DIR)/cts.key,$(RESULTS_DIR)/4_cts.odb,$(FLOW_RUN) do-cts; $(call report_stage,4_cts),--after $(KEY_DIR)/place.key --settings $(BACKEND_SETTINGS) $(CTS_HOOKS) $(FUNC_SDC))

# Global route, with timing repaired on its parasitics
groute: cts
	@$(call run_stage,grt,$(KEY_DIR)/groute.key,$(RESULTS_DIR)/5_1_grt.odb,$(FLOW_RUN) do-5_1_grt; $(call report_stage,5_1_grt),--after $(KEY_DIR)/cts.key --settings $(BACKEND_SETTINGS))

# Detailed route, antenna repair and filler cells
route: groute
	@$(call run_stage,route,$(KEY_DIR)/route.key,$(RESULTS_DIR)/5_route.odb,$(FLOW_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; $(call report_stage,5_route),--after $(KEY_DIR)/groute.key --settings $(BACKEND_SETTINGS) $(DESIGN_HOME)/tools/route_repair.tcl)

# Start every ECO from the detailed route's own database
# The ECO writes its result over 5_route.odb, which the final stage reads,
# so the routed database is kept beside it under the route stage's key
# and put back before the ECO runs again on the same route.
define eco_start
if [ -f $(RESULTS_DIR)/5_route_routed.odb ] && cmp -s $(KEY_DIR)/route.key $(RESULTS_DIR)/5_route_routed.key; then \
  cp $(RESULTS_DIR)/5_route_routed.odb $(RESULTS_DIR)/5_route.odb; \
else \
  cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route_routed.odb; \
  cp $(KEY_DIR)/route.key $(RESULTS_DIR)/5_route_routed.key; \
fi
endef

# ECO on the routed database
# The script reads the extracted routes and mends what is left, or keeps
# the routed database when nothing is, first in func and then in
# scan_shift; its reports say which.
.PHONY: eco
eco: route
	@$(call run_stage,eco,$(KEY_DIR)/eco.key,$(REPORT_DIR)/5_eco_scan_shift.rpt,$(eco_start); $(call flow_script,$(DESIGN_HOME)/flow/eco.tcl); ECO_MODE=scan_shift $(call flow_script,$(DESIGN_HOME)/flow/eco.tcl),--after $(KEY_DIR)/route.key $(DESIGN_HOME)/flow/eco.tcl $(BACKEND_SETTINGS) $(DESIGN_HOME)/constraints/saponite_r2c_scan_shift.sdc)

ifeq ($(LEVEL_METAL_ONLY),)
# Final database, netlist, DEF and parasitics
final: eco
	@$(call run_stage,final,$(KEY_DIR)/final.key,$(RESULTS_DIR)/6_final.def,$(FLOW_RUN) do-finish; $(call report_stage,6_final),--after $(KEY_DIR)/eco.key --settings $(BACKEND_SETTINGS))

# GDS, merged with the cells' layouts by the platform's layer map
gds: final
	@$(call run_stage,gds,$(KEY_DIR)/gds.key,$(RESULTS_DIR)/6_final.gds,$(FLOW_RUN) do-gds,--after $(KEY_DIR)/final.key --settings $(BACKEND_SETTINGS))
else
# A metal-only level's final results come from its change alone
final: metal_final
gds: gds_metal
endif


# ECO 1 sources
# The released RTL, model, SRAM models and testbench are copied under
# build/ and the patches in eco/ are applied to the copy, so the released
# files stay as they are. The copy is made in a folder of its own and
# replaces the last one only where it differs, so runs that read the last
# one are not disturbed.
ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SOURCES ?= $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard $(DESIGN_HOME)/eco/*.patch))

# Copy source folders and apply patches to the copy
# $(1) copy, $(2) folders to copy, $(3) patches, $(4) target name
define patched_copy
rm -rf $(1).new; \
mkdir -p $(1).new; \
cp -r $(2) $(1).new/; \
for patch in $(3); do \
  echo "$(4): applying $$(basename $$patch)"; \
  patch -p1 -s --no-backup-if-mismatch -d $(1).new < $$patch || exit 1; \
done; \
if [ -d $(1) ] && diff -r -q $(1).new $(1) > /dev/null; then \
  rm -rf $(1).new; \
else \
  rm -rf $(1); \
  mv $(1).new $(1); \
  echo "$(4): the patched copy is new"; \
fi
endef

.PHONY: eco1_sources
eco1_sources:
	@$(call patched_copy,$(ECO1_SOURCES),$(addprefix $(DESIGN_HOME)/,rtl model tb sim),$(ECO1_PATCHES),eco1_sources)

# Synthesize the patched copy
# Its netlist is the ECO level's reference for equivalence and the source
# of the changed registers' fan-in cones.
.PHONY: eco1_synth
eco1_synth: eco1_sources
	@$(call run_stage,eco1_synth,$(ECO1_DIR)/synth/stage.key,$(ECO1_DIR)/synth/saponite_r2c.v,$(ECO1_SYNTH_RUN),--text "$$($(SYNTH_VERSION))" $$(ls $(ECO1_SOURCES)/rtl/*.sv) $(DESIGN_HOME)/tools/synth.tcl $(FUNC_SDC))

# ECO 1 on the released routed design
# The changed registers' fan-in cones are planned from the patched
# netlist against release 1.1's final netlist, then added to its final
# database, placed, clocked, stitched and routed by script.
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/saponite_r2c/eco1
ECO1_REPORTS := $(FLOW_DIR)/reports/asap7/saponite_r2c/eco1
ECO1_LOGS    := $(FLOW_DIR)/logs/asap7/saponite_r2c/eco1
ECO1_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(firstword $(wildcard $(ECO1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
                $(ECO1_LIB_DIR)/fakeram7_64x256.lib $(ECO1_LIB_DIR)/fakeram_256x128.lib
ECO1_REGISTERS := 'u_control.irq_error$$_SDFFE_PP0P_' 'u_control.irq_error_enable$$_SDFFE_PP0P_' \
                  'u_control.irq_level$$_SDFF_PP0_' 'u_regs.core_read_data[0]$$_DFF_P_' \
                  'u_regs.core_read_data[1]$$_DFF_P_'
ECO1_ENV = ECO_START_DB=$(RELEASE_RESULTS)/6_final.odb ECO_START_CHAINS=$(RELEASE_RESULTS)/scan_chains.txt \
           ECO_PLAN=$(ECO1_DIR)/plan/plan.tcl ECO_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
           ECO_OUTPUT_DB=$(ECO1_RESULTS)/5_eco1_edit.odb ECO_REPORT=$(ECO1_REPORTS)/5_eco1_edit.rpt \
           ECO_RELEASED_NAMES=$(ECO1_RESULTS)/released_names.txt

.PHONY: eco1_plan eco1_edit
eco1_plan: eco1_synth gds
	@mkdir -p $(ECO1_DIR)/plan $(FLOW_DIR)/objects/asap7/saponite_r2c/eco1
	@$(call run_stage,eco1_plan,$(ECO1_DIR)/plan/stage.key,$(ECO1_DIR)/plan/plan.tcl,\
	  ECO_START_DB=$(RELEASE_RESULTS)/6_final.odb ECO_NET_SLACKS=$(ECO1_DIR)/plan/net_slacks.txt \
	    $(call eco1_script,$(DESIGN_HOME)/flow/eco1/net_slacks.tcl) && \
	  $(PYTHON) $(DESIGN_HOME)/flow/eco1/cones.py --new $(ECO1_DIR)/synth/saponite_r2c.v --old $(RELEASE_RESULTS)/6_final.v \
	    --liberty $(ECO1_LIBS) --slacks $(ECO1_DIR)/plan/net_slacks.txt \
	    --expect $(ECO1_REGISTERS) --plan $(ECO1_DIR)/plan/plan.tcl --report $(ECO1_DIR)/plan/cones.rpt,\
	  --after $(ECO1_DIR)/synth/stage.key --after $(FLOW_DIR)/gds.key $(DESIGN_HOME)/flow/eco1/cones.py \
	  $(DESIGN_HOME)/flow/eco1/net_slacks.tcl $(DESIGN_HOME)/flow/eco1/session.tcl $(FUNC_SDC) --text "$(ECO1_REGISTERS)")

eco1_edit: eco1_plan
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) $(FLOW_DIR)/objects/asap7/saponite_r2c/eco1
	@$(call run_stage,eco1_edit,$(ECO1_RESULTS)/edit.key,$(ECO1_RESULTS)/5_eco1_edit.odb,$(ECO1_ENV) $(call eco1_script,$(DESIGN_HOME)/flow/eco1/eco.tcl),--after $(ECO1_DIR)/plan/stage.key $(DESIGN_HOME)/flow/eco1/eco.tcl $(DESIGN_HOME)/flow/eco1/session.tcl)

# Repair the ECO's endpoints in func, then in scan shift
ECO1_REPAIR_ENV = ECO_RELEASED_NAMES=$(ECO1_RESULTS)/released_names.txt ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)
ECO1_HOLD_MARGIN ?= 15

.PHONY: eco1_repair eco1_final eco1_gds
eco1_repair: eco1_edit
	@$(call run_stage,eco1_repair,$(ECO1_RESULTS)/repair.key,$(ECO1_RESULTS)/5_route.odb,\
	  $(ECO1_REPAIR_ENV) ECO_MODE=func ECO_INPUT_DB=$(ECO1_RESULTS)/5_eco1_edit.odb ECO_OUTPUT_DB=$(ECO1_RESULTS)/5_eco1_func.odb \
	    ECO_REPORT=$(ECO1_REPORTS)/5_eco1_func.rpt $(call eco1_script,$(DESIGN_HOME)/flow/eco1/repair.tcl) && \
	  $(ECO1_REPAIR_ENV) ECO_MODE=scan_shift ECO_INPUT_DB=$(ECO1_RESULTS)/5_eco1_func.odb ECO_OUTPUT_DB=$(ECO1_RESULTS)/5_route.odb \
	    ECO_REPORT=$(ECO1_REPORTS)/5_eco1_scan_shift.rpt $(call eco1_script,$(DESIGN_HOME)/flow/eco1/repair.tcl) && \
	  cp $(RELEASE_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc,\
	  --after $(ECO1_RESULTS)/edit.key --text "$(ECO1_HOLD_MARGIN)" $(DESIGN_HOME)/flow/eco1/repair.tcl $(DESIGN_HOME)/flow/eco1/session.tcl $(BACKEND_SETTINGS) \
	  $(FUNC_SDC) $(DESIGN_HOME)/constraints/saponite_r2c_scan_shift.sdc)

# Final database, netlist, DEF, parasitics and GDS of the ECO
eco1_final: eco1_repair
	@$(call run_stage,eco1_final,$(ECO1_RESULTS)/final.key,$(ECO1_RESULTS)/6_final.def,$(FLOW_RUN) FLOW_VARIANT=eco1 do-finish,--after $(ECO1_RESULTS)/repair.key)

eco1_gds: eco1_final
	@$(call run_stage,eco1_gds,$(ECO1_RESULTS)/gds.key,$(ECO1_RESULTS)/6_final.gds,$(FLOW_RUN) FLOW_VARIANT=eco1 do-gds && cp $(RELEASE_RESULTS)/bump_sources.toml $(ECO1_RESULTS)/,--after $(ECO1_RESULTS)/final.key)

# Layout picture of the README, from release 1.2's final layout
.PHONY: readme_picture
readme_picture: eco1_gds
	PICTURE_DEF=$(ECO1_RESULTS)/6_final.def PICTURE_IMAGE=$(DESIGN_HOME)/doc/images/routed.png \
	PICTURE_CONGESTION=$(ECO1_REPORTS)/saponite_r2c_readme_congestion.png PICTURE_WIDTH=800 $(flow_picture)

# Layout pictures of the speed grade and of the spare-cell base, whose
# islands are marked on a picture of its GDS
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: pictures
pictures: speed1200_gds base1200b_gds c6_gds
	PICTURE_DEF=$(FLOW_DIR)/results/asap7/saponite_r2c/speed1200/6_final.def \
	PICTURE_IMAGE=$(DESIGN_HOME)/doc/images/speed1200.png PICTURE_WIDTH=800 \
	PICTURE_CONGESTION=$(FLOW_DIR)/reports/asap7/saponite_r2c/speed1200/saponite_r2c_picture_congestion.png \
	  $(flow_picture)
	$(PICTURE_PYTHON) $(DESIGN_HOME)/flow/picture_islands.py $(BASE_RESULTS)/6_final.gds \
	  $(BASE_RESULTS)/spare_islands.txt $(DESIGN_HOME)/doc/images/base1200b.png
	$(PICTURE_PYTHON) $(DESIGN_HOME)/flow/picture_islands.py $(C6_RESULTS)/6_final.gds \
	  $(C6_RESULTS)/spare_islands.txt $(DESIGN_HOME)/doc/images/c6.png

# Report the worst setup and hold of the ECO's own register pins in both
# modes, with the parasitics that the ECO level's sign-off extracted
.PHONY: eco1_endpoints
eco1_endpoints:
	@test -f $(BUILD_DIR)/signoff/saponite_r2c_eco1/parasitics/FF.spef || \
	  { echo "eco1_endpoints: FAIL no sign-off parasitics of the ECO level"; exit 1; }
	ECO_REPORT=$(ECO1_REPORTS)/eco1_endpoints.rpt ECO_RELEASED_NAMES=$(ECO1_RESULTS)/released_names.txt \
	  ECO_SPEF_DIR=$(BUILD_DIR)/signoff/saponite_r2c_eco1/parasitics \
	  $(call eco1_script,$(DESIGN_HOME)/flow/eco1/endpoints.tcl) | tee $(ECO1_REPORTS)/eco1_endpoints.log

# Run any script in the flow's environment on a level's results
.PHONY: flow_tcl
flow_tcl:
	$(call flow_script,$(FLOW_TCL))

# Worst paths by class, the crossings each way and the gate enables from
# pins, of a saved stage (CLASSES_STAGE, the placement by default)
.PHONY: classes
CLASSES_STAGE ?= 3_place
classes:
	REPORT_STAGE=$(CLASSES_STAGE) $(call flow_script,$(DESIGN_HOME)/flow/path_classes.tcl)

# Placed design checks
.PHONY: check_place check_floorplan place_views equiv signoff_function signoff_early ci

# Check constraints, macros and supplies of the placed design
check_place: place
	$(call flow_script,$(DESIGN_HOME)/flow/check_place.tcl)

# Hold the placed design and the settings to the floorplan and scan targets
CHECK_LIMITS ?= $(DESIGN_HOME)/signoff/saponite_r2c.limits.toml
# A metal-only level holds its final layout and the netlist of its sources
# to them, since it has no placement of its own.
check_floorplan: $(if $(LEVEL_METAL_ONLY),gds,place)
	$(if $(LEVEL_METAL_ONLY),CHECK_DESIGN=$(RESULTS_DIR)/6_final.odb CHECK_NETLIST=$(NETLIST)) \
	  LIMITS_FILE=$(CHECK_LIMITS) $(call flow_script,$(DESIGN_HOME)/flow/check_floorplan.tcl)

# Hold the final layout to the spare islands' reach, and every spare input
# to a driven net
.PHONY: check_spares
check_spares: gds
	CHECK_DESIGN=$(RESULTS_DIR)/6_final.odb $(call flow_script,$(DESIGN_HOME)/flow/check_spares.tcl)

# Write the placed DEF, the netlist and its copy for the equivalence check
place_views: place
	@$(call run_stage,place_views,$(KEY_DIR)/place_views.key,$(RESULTS_DIR)/3_place_equiv.v,$(call flow_script,$(DESIGN_HOME)/flow/write_place.tcl),$(RESULTS_DIR)/3_place.odb $(DESIGN_HOME)/flow/write_place.tcl)

# Prove the placed netlist equal to the RTL
equiv: place_views
	@$(call equiv_run,$(RESULTS_DIR)/3_place_equiv.v,$(BUILD_DIR)/equiv)

# Sign-off
SIGNOFF_CONFIG := signoff/saponite_r2c.toml

# Run the testbench and the mutants of each level
# The make step passes when the sign-off command ends without FAIL or
# ERROR at every level, as its exit status says. The levels run side by
# side, each on a share of the threads, and each prints its log when done.
ECO1_CONFIG := signoff/saponite_r2c_eco1.toml
SPEED_CONFIG := signoff/saponite_r2c_1200.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
LEVEL_THREADS := $(shell echo $$(( $(THREADS) / 3 > 0 ? $(THREADS) / 3 : 1 )))

# $(1) entries CONFIG=OUT or CONFIG=OUT=FILE, $(2) the command's options,
# which FILE follows
define levels_side_by_side
pids=""; \
for entry in $(1); do \
  config=$${entry%%=*}; rest=$${entry#*=}; name=$${rest%%=*}; file=$${rest#$$name}; file=$${file#=}; \
  out=$(BUILD_DIR)/signoff/$$name; \
  ( signoff run $$config $(2) $$file --out $$out -j $(LEVEL_THREADS) > $$out.log 2>&1 ) & \
  pids="$$pids $$!:$$config:$$out"; \
done; \
failed=0; \
for entry in $$pids; do \
  pid=$${entry%%:*}; rest=$${entry#*:}; config=$${rest%%:*}; out=$${rest#*:}; \
  if wait $$pid; then result=passed; else result=failed; failed=1; fi; \
  cat $$out.log; \
  echo "signoff: $$config $(firstword $(2)) $$result"; \
done; \
exit $$failed
endef

signoff_function: eco1_sources base1200b_sources eco2_sources c6_sources
	@mkdir -p $(BUILD_DIR)/signoff && cd $(DESIGN_HOME) && \
	$(call levels_side_by_side,$(SIGNOFF_CONFIG)=ci-function $(ECO1_CONFIG)=ci-function-eco1 \
	  $(SPEED_CONFIG)=ci-function-1200 $(BASE_CONFIG)=ci-function-1200b $(ECO2_CONFIG)=ci-function-eco2 \
	  $(C6_CONFIG)=ci-function-c6,--only $(FUNCTION_CHECKS))

# Judge the constraints and taps of the placed design, and the other
# levels' constraints on their synthesized netlists, since CI builds no
# layout of them
signoff_early: place_views eco1_synth speed1200_synth base1200b_synth eco2_synth c6_synth
	@mkdir -p $(BUILD_DIR)/signoff && cd $(DESIGN_HOME) && \
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def --out $(BUILD_DIR)/signoff/ci-early && \
	$(call levels_side_by_side,$(ECO1_CONFIG)=ci-early-eco1=$(ECO1_DIR)/synth/saponite_r2c.v \
	  $(SPEED_CONFIG)=ci-early-1200=$(BUILD_DIR)/speed1200/synth/saponite_r2c.v \
	  $(BASE_CONFIG)=ci-early-1200b=$(BASE_DIR)/synth/saponite_r2c.v \
	  $(ECO2_CONFIG)=ci-early-eco2=$(ECO2_DIR)/synth/saponite_r2c.v \
	  $(C6_CONFIG)=ci-early-c6=$(C6_DIR)/synth/saponite_r2c.v,--early)

# Continuous integration
# Every step runs after a failed one too, but those that read the placed
# design are counted as failed without running when placement failed.
CI_STEPS := signoff_function gate_checks select_proof check_place equiv signoff_early check_floorplan
ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if [ $$step = check_place ] && ! $(MAKE) --no-print-directory place; then \
	    placed=no; \
	    result=failed; \
	  elif [ $$placed = no ] && [ $$step != signoff_function ]; then \
	    echo "ci: $$step needs the placed design"; \
	    result=failed; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    result=passed; \
	  else \
	    result=failed; \
	  fi; \
	  echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Simulation checks
.PHONY: scan_flush four_state
FINAL_NETLIST      := $(RESULTS_DIR)/6_final.v
CELL_MODEL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST       ?= $(FINAL_NETLIST)
SCAN_CHAINS        ?= $(RESULTS_DIR)/scan_chains.txt
SCAN_FLUSH_DIR     ?= $(BUILD_DIR)/scan_flush
FOUR_STATE_NETLIST ?= $(FINAL_NETLIST)
FOUR_STATE_RTL_DIR ?= $(DESIGN_HOME)/rtl
FOUR_STATE_DIR     ?= $(BUILD_DIR)/four_state

# Write the routed netlist only when it is missing
define final_netlist
if [ "$(1)" = "$(FINAL_NETLIST)" ] && [ ! -f $(1) ]; then $(MAKE) --no-print-directory final; fi
endef

# Shift a pattern through every scan chain of the routed netlist
scan_flush:
	@$(call final_netlist,$(SCAN_NETLIST))
	SIM_COMMAND="$(call sim_gate,$(SCAN_FLUSH_DIR)/files.f,scan_flush_tb)" \
	  $(DESIGN_HOME)/scripts/scan_flush/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODEL_DIR) $(SCAN_FLUSH_DIR)

# Reset the routed netlist and the RTL from an unknown state
four_state:
	@$(call final_netlist,$(FOUR_STATE_NETLIST))
	NETLIST_SIM_COMMAND="$(call sim_gate,$(FOUR_STATE_DIR)/netlist/files.f,four_state_tb)" \
	RTL_SIM_COMMAND="$(call sim_rtl,$(FOUR_STATE_DIR)/rtl/files.f,four_state_tb)" \
	  $(DESIGN_HOME)/scripts/four_state/four_state.sh $(FOUR_STATE_NETLIST) $(FOUR_STATE_RTL_DIR) $(CELL_MODEL_DIR) $(FOUR_STATE_DIR)

# Load the cycle counters a few counts short of all ones, and check the
# saturation, its clears and the ID on the level's RTL and routed netlist
.PHONY: saturation
SATURATION_SOURCES ?= $(ECO2_SOURCES)
SATURATION_NETLIST ?= $(FINAL_NETLIST)
SATURATION_DIR     ?= $(BUILD_DIR)/saturation
saturation:
	@$(call final_netlist,$(SATURATION_NETLIST))
	SIM_COMMAND="$(call sim_rtl,@FILES@,r2c_saturation_tb)" \
	NETLIST_SIM_COMMAND="$(call sim_gate,@FILES@,r2c_saturation_tb)" SIM_FAILURE="$(SIM_FAILURE)" \
	  $(DESIGN_HOME)/scripts/saturation/saturation.sh $(SATURATION_SOURCES) $(SATURATION_NETLIST) \
	  $(CELL_MODEL_DIR) $(SATURATION_DIR)

# Slew at every pin of the clock trees, in each mode at each corner,
# against the constraints' clock-path limit
.PHONY: clock_slew
SLEW_DIR ?= $(BUILD_DIR)/clock_slew
clock_slew:
	@$(call final_netlist,$(FINAL_NETLIST))
	@failed=0; \
	for mode in func scan_shift; do \
	  for corner in SS TT FF; do \
	    SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_DIR=$(SLEW_DIR) SLEW_FINAL_DIR=$(RESULTS_DIR) \
	      $(call flow_script,$(DESIGN_HOME)/scripts/clock_slew/clock_slew.tcl) || failed=1; \
	  done; \
	done; \
	exit $$failed

# Clock gate checks
# The gate checker reaches into the design by name, so these runs build
# the RTL with the bench's own file list, both from GATE_SOURCES, which
# holds rtl, model, tb and sim: the checkout for release 1.1, or a level's
# patched copy. GATE_MUTANT_CASES names one or more folders of patches.
# Under another LEVEL the targets stop unless GATE_SOURCES is given, so
# that no level is judged on release 1.1's bench and models.
.PHONY: gate_checks gate_mutants
GATE_RUNS         := workload idle partial backpressure multirecord offsets maxlen longfield \
                     errors registers reset_core reset_lite
GATE_MUTANT_CASES ?= $(DESIGN_HOME)/tests/cases/gate_mutants
GATE_CHECKS_DIR   ?= $(BUILD_DIR)/gate_checks
GATE_MUTANTS_DIR  ?= $(BUILD_DIR)/gate_mutants
GATE_BANNER       ?= gate checks: 11 unit gates and 97 bank gates
GATE_SATURATION   ?=
GATE_PERIOD_NS    ?= $(SIM_PERIOD_NS)
ifeq ($(LEVEL_SETTINGS),)
GATE_SOURCES      ?= $(if $(GATE_RTL_DIR),$(error GATE_RTL_DIR is not read, give GATE_SOURCES),$(DESIGN_HOME))
else
GATE_SOURCES      ?= $(error the gate checks of $(LEVEL) read its own sources, run $(LEVEL_VARIANT)_gate_checks)
endif
GATE_ENV = SIM_COMMAND="$(call sim_rtl,@FILES@,@TOP@)" SIM_FAILURE="$(SIM_FAILURE)" \
           GATE_RUNS="$(GATE_RUNS)$(if $(GATE_SATURATION), saturation)" GATE_BANNER="$(GATE_BANNER)" \
           GATE_PERIOD_NS="$(GATE_PERIOD_NS)"

# Run every bench run with the gate checker
gate_checks:
	@$(GATE_ENV) $(DESIGN_HOME)/scripts/gate_checks/gate_checks.sh $(GATE_SOURCES) $(CELL_MODEL_DIR) $(GATE_CHECKS_DIR)

# Every gating mutant must fail the gate checks that the unchanged sources pass
gate_mutants:
	@$(GATE_ENV) $(DESIGN_HOME)/scripts/gate_checks/gate_mutants.sh $(GATE_SOURCES) $(CELL_MODEL_DIR) \
	  $(GATE_MUTANTS_DIR) $(GATE_MUTANT_CASES)

# One-hot slot selects of the ingress window
# The proof stands in for the sign-off command on mutant 13, whose own proof
# stops at its time limit (signoff/pending). With at most one slot selected
# in a lane, the value ORed in ahead of the selected slot is zero, so holding
# one of its bits at zero changes nothing. ECO 1, the speed grade, the base
# and ECO 2 change neither of the two files that it reads. The six-column
# derivative's patched ingress draws the same mutant, and c6_select_proof
# proves its own copy.
.PHONY: select_proof c6_select_proof
SELECT_SOURCES   ?= $(DESIGN_HOME)
SELECT_PROOF_DIR ?= $(BUILD_DIR)/select_proof
select_proof:
	@$(DESIGN_HOME)/scripts/select_proof/select_proof.sh $(SELECT_SOURCES) $(DESIGN_HOME)/tests/cases/select_proof \
	  $(SELECT_PROOF_DIR)

c6_select_proof: c6_sources
	@$(MAKE) --no-print-directory SELECT_SOURCES=$(C6_SOURCES) SELECT_PROOF_DIR=$(C6_DIR)/select_proof select_proof

# Gate checks of the other levels
# A target LEVEL_gate_checks or LEVEL_gate_mutants runs the targets above
# on the level's own patched copy, at the clock period of its settings,
# into build/LEVEL/gate_checks and build/LEVEL/gate_mutants. The speed
# grade has ECO 1's sources. Its bench derives lite_clk from core_clk, so
# at 833 ps the runs follow ECO 1's cycle for cycle, and they are run once
# more only to give the level a result under its own name.
# ECO 2 stops the counter gates at saturation, which release 1.1's checker
# in its copy does not judge. Its runs read a copy with the checker patched
# by eco/gate_checks/eco2.patch and add the saturation bench. The six-column
# derivative's own copy carries such a checker (eco/c6/gate_checks.patch).
.PHONY: eco1_gate_checks eco1_gate_mutants speed1200_gate_checks speed1200_gate_mutants \
        base1200b_gate_checks base1200b_gate_mutants eco2_gate_sources eco2_gate_checks eco2_gate_mutants \
        c6_gate_checks c6_gate_mutants
ECO2_GATE_SOURCES = $(ECO2_DIR)/gate_sources
GATE_PATCH_ECO2   = $(DESIGN_HOME)/eco/gate_checks/eco2.patch
GATE_CASES_ECO2   = $(addprefix $(DESIGN_HOME)/tests/cases/,gate_mutants gate_mutants_eco2)
GATE_CASES_C6     = $(addprefix $(DESIGN_HOME)/tests/cases/,gate_mutants gate_mutants_eco2 gate_mutants_c6)
GATE_COUNTERS     = with the counter gates stopped at saturation

# $(1) level folder, $(2) sources
gate_level = GATE_SOURCES=$(2) GATE_CHECKS_DIR=$(1)/gate_checks GATE_MUTANTS_DIR=$(1)/gate_mutants

eco1_gate_checks eco1_gate_mutants: eco1_%: eco1_sources
	@$(MAKE) --no-print-directory $(call gate_level,$(ECO1_DIR),$(ECO1_SOURCES)) $*

speed1200_gate_checks speed1200_gate_mutants: speed1200_%: eco1_sources
	@$(MAKE) --no-print-directory LEVEL=$(SPEED_LEVEL) $(call gate_level,$(BUILD_DIR)/speed1200,$(ECO1_SOURCES)) $*

base1200b_gate_checks base1200b_gate_mutants: base1200b_%: base1200b_sources
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) $(call gate_level,$(BASE_DIR),$(BASE_SOURCES)) $*

# Copy ECO 2's sources and patch the checker for the runs alone
eco2_gate_sources: eco2_sources
	@$(call patched_copy,$(ECO2_GATE_SOURCES),$(addprefix $(ECO2_SOURCES)/,rtl model tb sim),$(GATE_PATCH_ECO2),eco2_gate_sources)

eco2_gate_checks eco2_gate_mutants: eco2_%: eco2_gate_sources
	@$(MAKE) --no-print-directory LEVEL=$(ECO2_LEVEL) $(call gate_level,$(ECO2_DIR),$(ECO2_GATE_SOURCES)) \
	  GATE_SATURATION=yes GATE_BANNER="gate checks: 11 unit gates and 97 bank gates, $(GATE_COUNTERS)" \
	  GATE_MUTANT_CASES="$(GATE_CASES_ECO2)" $*

c6_gate_checks c6_gate_mutants: c6_%: c6_sources
	@$(MAKE) --no-print-directory LEVEL=$(C6_LEVEL) $(call gate_level,$(C6_DIR),$(C6_SOURCES)) \
	  GATE_SATURATION=yes GATE_BANNER="gate checks: 9 unit gates and 85 bank gates, $(GATE_COUNTERS)" \
	  GATE_MUTANT_CASES="$(GATE_CASES_C6)" $*

# Power, IR drop, SRAM selects and SLVT share
.PHONY: activity power_analysis power ir sram_selects slvt
POWER_DIR           ?= $(BUILD_DIR)/power
POWER_FINAL_DIR     ?= $(RESULTS_DIR)
POWER_NETLIST       ?= $(POWER_FINAL_DIR)/6_final.v
POWER_WORKLOADS     := workload partial idle
POWER_LIMITS        ?= $(DESIGN_HOME)/signoff/saponite_r2c.limits.toml

# Limits in percent
# The power budgets, the share of simulated pins and the SLVT share are the
# specification's. The IR limit comes from the sign-off limits unless
# IR_LIMIT_PCT is given.
IDLE_POWER_LIMIT    ?= 15
PARTIAL_POWER_LIMIT ?= 45
POWER_ACTIVITY_MIN  ?= 95
IR_LIMIT_PCT        ?=
SLVT_LIMIT          ?= 28

POWER_SCRIPTS       := $(DESIGN_HOME)/scripts/power
POWER_STAGE         ?= final
POWER_DESIGN        ?= $(DESIGN_HOME)/design.json
POWER_BENCH_DIR     ?= $(DESIGN_HOME)
POWER_ENV = POWER_DIR=$(POWER_DIR) POWER_FINAL_DIR=$(POWER_FINAL_DIR) POWER_NETLIST=$(POWER_NETLIST) POWER_DESIGN=$(POWER_DESIGN) \
            POWER_WORKLOADS="$(POWER_WORKLOADS)" POWER_FULL_LOAD=workload POWER_LIMITS=$(POWER_LIMITS) \
            POWER_SDC=$(FUNC_SDC) POWER_STAGE=$(POWER_STAGE)

# Simulate the routed netlist under each power workload
# Each workload runs twice, once whole with the testbench's checks and the
# SRAM select counts, and once more up to the end of its steady window,
# recording the window's activity.
ACTIVITY_INPUTS = $(POWER_NETLIST) $(POWER_DESIGN) $(wildcard $(DESIGN_HOME)/sim/*.v) $(SIM_MODELS) \
                  $(wildcard $(POWER_BENCH_DIR)/tb/*.sv $(POWER_BENCH_DIR)/model/*.sv) \
                  $(POWER_SCRIPTS)/activity.tcl $(POWER_SCRIPTS)/power_monitor.sv
activity:
	@$(call final_netlist,$(POWER_NETLIST))
	@test -f $(POWER_NETLIST) || { echo "activity: FAIL $(POWER_NETLIST) is missing"; exit 1; }
	@$(call run_stage,activity,$(POWER_DIR)/activity.key,$(POWER_DIR)/idle/activity.saif,$(POWER_ENV) POWER_SIM_RUN='$(POWER_SIM_RUN)' POWER_SIM_RECORD='$(POWER_SIM_RECORD)' tclsh $(POWER_SCRIPTS)/activity.tcl,--text "$$($(POWER_SIM_VERSION)) $(POWER_SIM_RUN) $(POWER_SIM_RECORD) $(POWER_WORKLOADS)" $(ACTIVITY_INPUTS))

# Read each workload's activity into the design at TT and split its power
power_analysis: activity
	@for workload in $(POWER_WORKLOADS); do \
	  POWER_WORKLOAD=$$workload $(POWER_ENV) $(call flow_script,$(POWER_SCRIPTS)/power.tcl) || exit 1; \
	done

# Standard-cell power by unit and class, macro estimates, and the idle
# and partial-load budgets, into POWER_DIR/power.rpt
define power_report
$(POWER_ENV) POWER_BUDGETS="partial $(PARTIAL_POWER_LIMIT) idle $(IDLE_POWER_LIMIT)" \
  POWER_ACTIVITY_MIN=$(POWER_ACTIVITY_MIN) tclsh $(POWER_SCRIPTS)/power_check.tcl
endef

# Static IR drop of each workload from the bump points, into POWER_DIR/ir.rpt
define ir_report
for workload in $(POWER_WORKLOADS); do \
  POWER_WORKLOAD=$$workload $(POWER_ENV) $(call flow_script,$(POWER_SCRIPTS)/ir.tcl) || exit 1; \
done; \
$(POWER_ENV) IR_LIMIT_PCT=$(IR_LIMIT_PCT) tclsh $(POWER_SCRIPTS)/ir_check.tcl
endef

# The power and IR reports of the routed design
# The IR report is written even when a power budget is missed.
power: power_analysis
	@failed=0; \
	$(power_report) || failed=1; \
	( $(ir_report) ) || failed=1; \
	exit $$failed

ir: power_analysis
	@$(ir_report)

# The same power report on the placed design, before the clock tree
# The placed netlist is simulated under the three workloads and its
# activity read into the placed design with estimated parasitics, in
# folders of its own. The clock nets are still ideal.
.PHONY: power_place power_place_netlist power_budgets
POWER_PLACE_DIR     ?= $(BUILD_DIR)/power_place
POWER_PLACE_SOURCE  ?= $(RESULTS_DIR)
POWER_PLACE_NETLIST := $(POWER_PLACE_DIR)/3_place.v
POWER_PLACE_VARS     = POWER_STAGE=place POWER_DIR=$(POWER_PLACE_DIR) POWER_FINAL_DIR=$(POWER_PLACE_SOURCE) \
                       POWER_NETLIST=$(POWER_PLACE_NETLIST)
power_place:
	@if [ "$(POWER_PLACE_SOURCE)" = "$(RESULTS_DIR)" ]; then $(MAKE) --no-print-directory place; fi
	@$(MAKE) --no-print-directory power_place_netlist
	@$(MAKE) --no-print-directory $(POWER_PLACE_VARS) power_analysis
	@$(MAKE) --no-print-directory $(POWER_PLACE_VARS) power_budgets

# Write the placed netlist for the simulation
power_place_netlist:
	@POWER_PLACE_SOURCE=$(POWER_PLACE_SOURCE) POWER_PLACE_NETLIST=$(POWER_PLACE_NETLIST) \
	  $(call flow_script,$(POWER_SCRIPTS)/place_netlist.tcl)

power_budgets:
	@$(power_report)

# No staging or offsets macro selected in a cycle without an access
sram_selects: activity
	@$(POWER_ENV) tclsh $(POWER_SCRIPTS)/sram_selects.tcl

# SLVT share of the cells of the final netlist
slvt:
	@$(call final_netlist,$(POWER_NETLIST))
	@$(POWER_ENV) SLVT_LIMIT=$(SLVT_LIMIT) POWER_MACROS="$(or $(MACRO_KINDS),fakeram7_64x256 fakeram_256x128)" \
	  tclsh $(POWER_SCRIPTS)/slvt.tcl

# Whole sign-off of every level
# For each level the sign-off command judges the GDS and everything
# before it, then the project's own checks run, and the hand-off views are
# written and read back. The command's step passes when it ends without
# FAIL or ERROR. The power and floorplan checks judge each of their items
# on their own and report a failed item whose key stands in
# signoff/pending as open, adding its key to the file that OPEN_ITEMS
# names. An own check that ends without failure is counted as open when it
# added a key there, else as passed; one that fails is counted as failed.
OWN_CHECKS      := scan_flush four_state gate_checks gate_mutants select_proof check_floorplan power sram_selects \
                   slvt release_views release_views_check
ECO1_OWN_CHECKS := eco1_scan_flush eco1_four_state eco1_gate_checks eco1_gate_mutants eco1_check_floorplan \
                   eco1_power eco1_sram_selects eco1_slvt eco1_views eco1_views_check
OPEN_ITEMS_FILE  = $(BUILD_DIR)/signoff/open_items

# Run own checks and count them
# $(1) checks
define count_checks
for check in $(1); do \
  echo "signoff: $$check"; \
  : > $(OPEN_ITEMS_FILE); \
  if OPEN_ITEMS=$(OPEN_ITEMS_FILE) $(MAKE) --no-print-directory $$check; then \
    if [ -s $(OPEN_ITEMS_FILE) ]; then \
      echo "signoff: $$check open, listed as $$(sort -u $(OPEN_ITEMS_FILE) | paste -sd ' ')"; open=$$((open + 1)); \
    else \
      passed=$$((passed + 1)); \
    fi; \
  else \
    echo "signoff: $$check failed"; failed=$$((failed + 1)); \
  fi; \
done
endef

# $(1) configuration, $(2) level, $(3) own checks
define level_signoff
echo "signoff: $(2)"; \
if signoff run $(1) --out $(BUILD_DIR)/signoff/$(2) -j $(THREADS) | tee $(BUILD_DIR)/signoff/$(2).log; then \
  echo "signoff: $(2): the sign-off command ended without FAIL or ERROR"; passed=$$((passed + 1)); \
else \
  echo "signoff: $(2): the sign-off command failed"; failed=$$((failed + 1)); \
fi; \
$(call count_checks,$(3))
endef

# Run the own checks that CHECKS names and count them as above
.PHONY: own_checks
own_checks:
	@passed=0; failed=0; open=0; \
	mkdir -p $(BUILD_DIR)/signoff; \
	cd $(DESIGN_HOME); \
	$(call count_checks,$(CHECKS)); \
	echo "signoff: $$passed passed, $$open open, $$failed failed"; \
	[ $$failed = 0 ]

.PHONY: signoff
signoff: gds eco1_gds speed1200_gds base1200b_gds eco2_gds c6_gds
	@passed=0; failed=0; open=0; \
	mkdir -p $(BUILD_DIR)/signoff; \
	cd $(DESIGN_HOME); \
	$(call level_signoff,$(SIGNOFF_CONFIG),saponite_r2c,$(OWN_CHECKS)); \
	$(call level_signoff,$(ECO1_CONFIG),saponite_r2c_eco1,$(ECO1_OWN_CHECKS)); \
	$(call level_signoff,$(SPEED_CONFIG),saponite_r2c_1200,$(SPEED_OWN_CHECKS)); \
	$(call level_signoff,$(BASE_CONFIG),saponite_r2c_1200b,$(BASE_OWN_CHECKS)); \
	$(call level_signoff,$(ECO2_CONFIG),saponite_r2c_eco2,$(ECO2_OWN_CHECKS)); \
	$(call level_signoff,$(C6_CONFIG),saponite_r2c_c6,$(C6_OWN_CHECKS)); \
	echo "signoff: $$passed passed, $$open open, $$failed failed"; \
	[ $$failed = 0 ]

# Speed grade 1.2 GHz
# The level runs every stage and own check above with LEVEL set, so a
# target speed1200_NAME is make NAME for the speed grade, from synthesis
# of the patched copy to its GDS, power, views and checks.
SPEED_LEVEL      := saponite_r2c_1200
SPEED_OWN_CHECKS := speed1200_scan_flush speed1200_four_state speed1200_gate_checks speed1200_gate_mutants \
                    speed1200_check_floorplan speed1200_power \
                    speed1200_sram_selects speed1200_slvt speed1200_clock_slew speed1200_views \
                    speed1200_views_check

speed1200_views speed1200_views_check: speed1200_%: speed1200_gds
	@$(MAKE) --no-print-directory LEVEL=$(SPEED_LEVEL) $*_level

speed1200_%:
	@$(MAKE) --no-print-directory LEVEL=$(SPEED_LEVEL) $*

# Speed grade with spare cells, base of ECO 2
# The base runs the speed grade's stages and own checks with LEVEL set, from
# synthesis of its own patched copy, and inserts the spare-cell islands in
# the placement stage. A target base1200b_NAME is make NAME for the base.
BASE_LEVEL      := saponite_r2c_1200b
BASE_DIR        := $(BUILD_DIR)/base1200b
BASE_SOURCES    ?= $(BASE_DIR)/src
BASE_PATCHES    := $(sort $(wildcard $(DESIGN_HOME)/eco/base/*.patch))
BASE_RESULTS    := $(FLOW_DIR)/results/asap7/saponite_r2c/base1200b
BASE_CONFIG     := signoff/saponite_r2c_1200b.toml

BASE_OWN_CHECKS := base1200b_scan_flush base1200b_four_state base1200b_gate_checks base1200b_gate_mutants \
                   base1200b_check_floorplan base1200b_check_spares \
                   base1200b_power base1200b_sram_selects base1200b_slvt base1200b_clock_slew base1200b_views \
                   base1200b_views_check

# Copy release 1.2's patched sources and add the revision field's tie cells
.PHONY: base1200b_sources
base1200b_sources: eco1_sources
	@$(call patched_copy,$(BASE_SOURCES),$(addprefix $(ECO1_SOURCES)/,rtl model tb sim),$(BASE_PATCHES),base1200b_sources)

base1200b_views base1200b_views_check: base1200b_%: base1200b_gds
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) $*_level

base1200b_%:
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) $*

# ECO 2, a metal-only change of the spare-cell base
# Its sources are the base's copy with the patches in eco/eco2. Its stage
# connects the spare cells that the committed table eco/eco2/spare_map.tsv
# names on the base's final database and routes the touched nets again,
# with no cell added, removed, moved or resized. A target eco2_NAME is
# make NAME at the ECO level, whose own checks read the ECO's results.
ECO2_LEVEL    := saponite_r2c_eco2
ECO2_DIR      := $(BUILD_DIR)/eco2
ECO2_SOURCES  ?= $(ECO2_DIR)/src
ECO2_PATCHES  := $(sort $(wildcard $(DESIGN_HOME)/eco/eco2/*.patch))
ECO2_RESULTS  := $(FLOW_DIR)/results/asap7/saponite_r2c/eco2
ECO2_CONFIG   := signoff/saponite_r2c_eco2.toml
ECO2_TABLE    := $(DESIGN_HOME)/eco/eco2/spare_map.tsv

ECO2_OWN_CHECKS := eco2_scan_flush eco2_four_state eco2_gate_checks eco2_gate_mutants eco2_check_floorplan \
                   eco2_check_spares eco2_saturation \
                   eco2_power eco2_sram_selects eco2_slvt eco2_clock_slew eco2_views eco2_views_check

# Copy the base's sources and apply ECO 2's patches
.PHONY: eco2_sources eco2_table
eco2_sources: base1200b_sources
	@$(call patched_copy,$(ECO2_SOURCES),$(addprefix $(BASE_SOURCES)/,rtl model tb sim),$(ECO2_PATCHES),eco2_sources)

# Write the spare table from the base's final layout into the checkout
# The table is committed, so that a review sees every connection that the
# ECO makes. The ECO stage fails on a table that names a cell or pin that
# the base does not hold.
eco2_table: base1200b_gds
	$(PYTHON) $(DESIGN_HOME)/flow/eco2/plan.py --def $(BASE_RESULTS)/6_final.def --table $(ECO2_TABLE)

eco2_views eco2_views_check: eco2_%: eco2_gds
	@$(MAKE) --no-print-directory LEVEL=$(ECO2_LEVEL) $*_level

eco2_%:
	@$(MAKE) --no-print-directory LEVEL=$(ECO2_LEVEL) $*

# Metal-only change on the base's final database, at the ECO level
.PHONY: metal_edit metal_final gds_metal
metal_edit:
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) gds
	@mkdir -p $(RESULTS_DIR) $(REPORT_DIR) $(FLOW_DIR)/logs/asap7/saponite_r2c/$(LEVEL_VARIANT) $(FLOW_DIR)/objects/asap7/saponite_r2c/$(LEVEL_VARIANT)
	@$(call run_stage,metal_edit,$(KEY_DIR)/metal_edit.key,$(RESULTS_DIR)/5_route.odb,\
	  ECO_START_DB=$(BASE_RESULTS)/6_final.odb ECO_START_SPEF=$(BASE_RESULTS)/6_final.spef ECO_TABLE=$(ECO2_TABLE) \
	    ECO_REPORT=$(REPORT_DIR)/5_metal_edit.rpt $(call flow_script,$(DESIGN_HOME)/flow/eco2/eco.tcl) && \
	  cp $(BASE_RESULTS)/5_route.sdc $(BASE_RESULTS)/scan_chains.txt $(BASE_RESULTS)/spare_islands.txt $(RESULTS_DIR)/,\
	  --after $(FLOW_DIR)/keys/base1200b/gds.key $(ECO2_TABLE) $(DESIGN_HOME)/flow/eco2/eco.tcl $(FUNC_SDC) \
	  $(DESIGN_HOME)/constraints/saponite_r2c_scan_shift.sdc $(LEVEL_SETTINGS))

# Final database, netlist, DEF, parasitics and GDS of the change
# The nets whose wires changed on each layer, against the base, go to
# REPORT_DIR/6_wire_layers.rpt.
metal_final: metal_edit
	@$(call run_stage,metal_final,$(KEY_DIR)/metal_final.key,$(RESULTS_DIR)/6_final.def,$(FLOW_RUN) do-finish && \
	  $(PYTHON) $(DESIGN_HOME)/flow/eco2/wire_layers.py $(BASE_RESULTS)/6_final.def $(RESULTS_DIR)/6_final.def \
	    > $(REPORT_DIR)/6_wire_layers.rpt && cat $(REPORT_DIR)/6_wire_layers.rpt,\
	  --after $(KEY_DIR)/metal_edit.key $(DESIGN_HOME)/flow/eco2/wire_layers.py)

gds_metal: synth metal_final
	@$(call run_stage,metal_gds,$(KEY_DIR)/metal_gds.key,$(RESULTS_DIR)/6_final.gds,$(FLOW_RUN) do-gds && cp $(BASE_RESULTS)/bump_sources.toml $(RESULTS_DIR)/,--after $(KEY_DIR)/metal_final.key)


# Six-column derivative
# The derivative is ECO 2's function at six columns, laid out from its own
# synthesis on an outline, floorplan, grid and tree of its own at 889 ps,
# with spare-cell islands as on the base. Its sources are ECO 2's copy with
# the patches in eco/c6. A target c6_NAME is make NAME at the derivative.
C6_LEVEL    := saponite_r2c_c6
C6_DIR      := $(BUILD_DIR)/c6
C6_SOURCES  ?= $(C6_DIR)/src
C6_PATCHES  := $(sort $(wildcard $(DESIGN_HOME)/eco/c6/*.patch))
C6_RESULTS  := $(FLOW_DIR)/results/asap7/saponite_r2c/c6
C6_CONFIG   := signoff/saponite_r2c_c6.toml

C6_OWN_CHECKS := c6_scan_flush c6_four_state c6_gate_checks c6_gate_mutants c6_select_proof c6_check_floorplan \
                 c6_check_spares c6_saturation c6_power c6_sram_selects c6_slvt c6_clock_slew c6_views \
                 c6_views_check

# Copy ECO 2's sources and apply the derivative's patches
.PHONY: c6_sources
c6_sources: eco2_sources
	@$(call patched_copy,$(C6_SOURCES),$(addprefix $(ECO2_SOURCES)/,rtl model tb sim),$(C6_PATCHES),c6_sources)

c6_views c6_views_check: c6_%: c6_gds
	@$(MAKE) --no-print-directory LEVEL=$(C6_LEVEL) $*_level

c6_%:
	@$(MAKE) --no-print-directory LEVEL=$(C6_LEVEL) $*


# Own checks of the ECO layout
# The same targets run on the ECO's results, its patched RTL and bench,
# its chain file and its limits.
ECO1_CHECK_VARS = SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
                  SCAN_FLUSH_DIR=$(ECO1_DIR)/scan_flush FOUR_STATE_NETLIST=$(ECO1_RESULTS)/6_final.v \
                  FOUR_STATE_RTL_DIR=$(ECO1_SOURCES)/rtl FOUR_STATE_DIR=$(ECO1_DIR)/four_state \
                  POWER_DIR=$(ECO1_DIR)/power POWER_FINAL_DIR=$(ECO1_RESULTS) \
                  POWER_DESIGN=$(DESIGN_HOME)/designs/saponite_r2c_eco1.json POWER_BENCH_DIR=$(ECO1_SOURCES) \
                  POWER_LIMITS=$(DESIGN_HOME)/signoff/saponite_r2c_eco1.limits.toml \
                  VIEWS_SOURCE=$(ECO1_RESULTS) VIEWS_DIR=$(BUILD_DIR)/views_eco1

.PHONY: eco1_scan_flush eco1_four_state eco1_power eco1_sram_selects eco1_slvt eco1_views eco1_views_check \
        eco1_check_floorplan
eco1_scan_flush eco1_four_state eco1_power eco1_sram_selects eco1_slvt: eco1_gds
	@$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(patsubst eco1_%,%,$@)

eco1_views eco1_views_check: eco1_gds
	@$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(patsubst eco1_%,%_level,$@)

# Hold the ECO layout to the floorplan and scan targets
# Its utilization counts the cells of the ECO's synthesized netlist.
eco1_check_floorplan: eco1_gds
	CHECK_DESIGN=$(ECO1_RESULTS)/6_final.odb CHECK_NETLIST=$(ECO1_DIR)/synth/saponite_r2c.v \
	  LIMITS_FILE=$(DESIGN_HOME)/signoff/saponite_r2c_eco1.limits.toml \
	  $(call eco1_script,$(DESIGN_HOME)/flow/check_floorplan.tcl)

# Hand-off views
# make views writes the views of every level, release 1.1's into
# build/views/, release 1.2's into build/views_eco1/, the speed grade's
# into build/views_1200/, the spare-cell base's into build/views_1200b/
# and ECO 2's into build/views_eco2/, and make views_check reads each back
# once. The level targets write and read one
# set from the final results, or from the saved results of another run
# given as VIEWS_SOURCE, which the flow then leaves alone.
.PHONY: views views_check views_level views_check_level release_views release_views_check
views: release_views eco1_views speed1200_views base1200b_views eco2_views c6_views
views_check: release_views_check eco1_views_check speed1200_views_check base1200b_views_check eco2_views_check \
             c6_views_check

release_views release_views_check: gds
	@$(MAKE) --no-print-directory $(patsubst release_%,%_level,$@)

VIEWS_SOURCE  ?= $(RESULTS_DIR)
VIEWS_DIR     ?= $(BUILD_DIR)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func scan_shift
VIEWS_SCRIPTS := $(DESIGN_HOME)/flow/views
VIEWS_ENV      = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) \
                 VIEWS_CONSTRAINTS=$(DESIGN_HOME)/constraints

# Write the GDS, netlists, abstract, parasitics, constraints, timing
# models and south pin order
# Each corner's model is written in a session of its own. model_arcs.py
# adds to it the paths through output-to-output cell arcs, which the model
# writer leaves out and write_model.tcl measures.
views_level:
	@if [ "$(VIEWS_SOURCE)" = "$(RESULTS_DIR)" ]; then $(MAKE) --no-print-directory gds; fi
	@for file in 6_final.odb 6_final.def 6_final.spef 6_final.gds bump_sources.toml; do \
	  test -f $(VIEWS_SOURCE)/$$file || { echo "views: FAIL $(VIEWS_SOURCE)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)/gds $(VIEWS_DIR)/spef
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_DIR)/gds/saponite_r2c.gds
	$(VIEWS_ENV) $(call flow_script,$(VIEWS_SCRIPTS)/write_layout.tcl)
	$(PYTHON) $(VIEWS_SCRIPTS)/pin_order.py $(VIEWS_SOURCE)/6_final.def \
	  $(DESIGN_HOME)/constraints/saponite_r2c_pins.txt $(VIEWS_DIR)/saponite_r2c_south_pins.txt
	@for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SOURCE)/6_final.spef $(VIEWS_DIR)/spef/saponite_r2c_$$corner.spef; \
	  for mode in $(VIEWS_MODES); do \
	    echo "views: $$mode constraints at $$corner"; \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      $(call flow_script,$(VIEWS_SCRIPTS)/write_sdc.tcl) || exit 1; \
	  done; \
	  echo "views: timing model at $$corner"; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner $(call flow_script,$(VIEWS_SCRIPTS)/write_model.tcl) || exit 1; \
	  $(PYTHON) $(VIEWS_SCRIPTS)/model_arcs.py $(VIEWS_DIR)/work/saponite_r2c_$$corner.written.lib \
	    $(VIEWS_DIR)/work/saponite_r2c_$$corner.omitted.tsv $(VIEWS_DIR)/lib/saponite_r2c_$$corner.lib || exit 1; \
	done

# Read every view back and compare it with the routed design
# VIEWS_LEF=FILE reads that abstract back in place of the written one.
views_check_level:
	@mkdir -p $(VIEWS_DIR)/check
	@failed=0; \
	step() { echo "views_check: $$1"; shift; if "$$@"; then :; else echo "views_check: FAIL"; failed=$$((failed + 1)); fi; }; \
	step "abstract against the DEF" env $(VIEWS_ENV) $(call flow_script,$(VIEWS_SCRIPTS)/check_lef.tcl); \
	for netlist in saponite_r2c.v saponite_r2c.pg.v; do \
	  step "netlist $$netlist" env $(VIEWS_ENV) VIEWS_NETLIST=$$netlist $(call flow_script,$(VIEWS_SCRIPTS)/check_netlist.tcl); \
	done; \
	step "south pin order" $(PYTHON) $(VIEWS_SCRIPTS)/pin_order.py --check $(VIEWS_DIR)/saponite_r2c_south_pins.txt \
	  $(VIEWS_SOURCE)/6_final.def $(DESIGN_HOME)/constraints/saponite_r2c_pins.txt; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    prefix=$(VIEWS_DIR)/check/$${mode}_$$corner; \
	    step "$$mode slacks at $$corner, project constraints" env $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_TOP=block \
	      VIEWS_SDC_FILE=$(DESIGN_HOME)/constraints/saponite_r2c_$$mode.sdc VIEWS_SLACKS=$$prefix.project.tsv \
	      $(call flow_script,$(VIEWS_SCRIPTS)/port_slacks.tcl); \
	    step "$$mode slacks at $$corner, view constraints" env $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_TOP=block \
	      VIEWS_SDC_FILE=$(VIEWS_DIR)/sdc/saponite_r2c_$${mode}_$$corner.sdc VIEWS_SLACKS=$$prefix.view.tsv \
	      $(call flow_script,$(VIEWS_SCRIPTS)/port_slacks.tcl); \
	    step "$$mode constraints at $$corner" $(PYTHON) $(VIEWS_SCRIPTS)/compare.py sdc \
	      $$prefix.project.tsv $$prefix.view.tsv $(VIEWS_DIR)/sdc/saponite_r2c_$${mode}_$$corner.sdc; \
	  done; \
	  prefix=$(VIEWS_DIR)/check/func_$$corner; \
	  step "timing model slacks at $$corner" env $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_TOP=model \
	    VIEWS_SDC_FILE=$(VIEWS_DIR)/sdc/saponite_r2c_func_$$corner.sdc VIEWS_SLACKS=$$prefix.model.tsv \
	    $(call flow_script,$(VIEWS_SCRIPTS)/port_slacks.tcl); \
	  step "timing model at $$corner" $(PYTHON) $(VIEWS_SCRIPTS)/compare.py model $$prefix.view.tsv $$prefix.model.tsv; \
	done; \
	echo "views_check: $$failed failed"; \
	[ $$failed = 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
