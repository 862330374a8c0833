# Saponite-R2C build

DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(DESIGN_HOME)/build
SYNTH_DIR   := $(BUILD_DIR)/synth
FLOW_DIR    := $(BUILD_DIR)/flow
RESULTS_DIR := $(FLOW_DIR)/results/asap7/saponite_r2c/base
THREADS     ?= 4
PYTHON      ?= python3

include $(DESIGN_HOME)/tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

RTL_FILES   := $(sort $(wildcard $(DESIGN_HOME)/rtl/*.sv))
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
    command = os.environ["FLOW_PRINT"] + " " + " ".join("print-" + name for name in wanted)
    printed = subprocess.run(command, shell=True, check=True, capture_output=True, text=True).stdout
    for line in printed.splitlines():
        name, _, value = line.partition(": ")
        if name in wanted:
            add_text(line)
            for word in value.split():
                if word.startswith(home + "/") and not word.startswith(results) and os.path.isfile(word):
                    add_file(word)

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
synth:
	@$(call run_stage,synth,$(SYNTH_DIR)/stage.key,$(NETLIST),$(SYNTH_RUN),--text "$$($(SYNTH_VERSION))" $(RTL_FILES) $(DESIGN_HOME)/tools/synth.tcl $(FUNC_SDC))

# Cell count by unit, from a run that keeps the units as modules
synth_units: synth
	$(SYNTH_UNITS)

# Floorplan, from the netlist to the power grid
floorplan: synth
	@$(call run_stage,floorplan,$(FLOW_DIR)/floorplan.key,$(RESULTS_DIR)/2_floorplan.odb,$(FLOW_RUN) do-yosys do-1_synth do-floorplan,--text "$$($(FLOW_VERSION))" --settings)

# Placement, global and detailed
place: floorplan
	@$(call run_stage,place,$(FLOW_DIR)/place.key,$(RESULTS_DIR)/3_place.odb,$(FLOW_RUN) do-place,--after $(FLOW_DIR)/floorplan.key --settings)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
