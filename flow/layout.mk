# Layout settings

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Floorplan
# The outline was frozen with the RTL: a 1.6:1 die around a core of 624
# rows and 5,040 sites, with a 2.16 um margin. The floorplan check holds it
# to the ratio, the die area goal and the starting utilization of the
# netlist at the freeze (cells and macros over the core).
export DIE_AREA = 0 0 276.48 172.8
export CORE_AREA = 2.16 2.16 274.32 170.64
export FOOTPRINT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export OUTLINE_RATIO = 1.6
export FREEZE_UTILIZATION = 53
export FREEZE_CELL_AREA = 9155

# Scan flops
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_replace.tcl

# Pins
# Every pin is fixed from the order file, so the flow's own pin placer
# finds nothing left to place.
export PIN_ORDER_FILE = $(LAYOUT_DIR)/../constraints/saponite_r2c_pins.txt
export IO_CONSTRAINTS = $(LAYOUT_DIR)/pins.tcl

# Macros
# The floorplan fixes every macro, so the macro placer leaves them alone.
# Rows stop 1 um short of a macro, which keeps its pin edge clear.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/bumps.tcl
export BUMP_SOURCES_FILE = $(RESULTS_DIR)/bump_sources.toml

# Routing layers
# Signals stay on M2 to M7, and M8 and M9 carry only the supplies.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# With the pins fixed the flow skips its first placement, so the stitch
# script places the cells once itself and orders the chains by location.
# Cells fill about a third of the core left free by the macros, so a target
# density of 0.55 keeps the channels' logic together and leaves room for
# the clock tree, hold buffers and repair. A band of 10 um below each macro
# of row B is held to 40% during global placement, because the wires from
# the macros' lower pins turn into that strip.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/density_band.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/density_band_remove.tcl

# Clock tree, routing and finishing
include $(LAYOUT_DIR)/backend.mk
