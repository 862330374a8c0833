# Clock tree, routing and finishing settings

BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Clock tree
# The root gates are moved below the macro rows near the die centre and
# the macro clock pins are taken off before the tree, and put back on the
# register tree after it. Timing is repaired in the hook after the
# constraints are read again, so the flow's own repair is skipped.
export PRE_CTS_TCL = $(BACKEND_DIR)/cts_roots.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(BACKEND_DIR)/../constraints/saponite_r2c_func.sdc

# Detailed route
# Timing is repaired again on the extracted routes, with the margin of the
# earlier stages, and the touched nets are routed again. The hook uses
# the router's own repair command.
export POST_DETAIL_ROUTE_TCL = $(BACKEND_DIR)/../tools/route_repair.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# ECO on the routed design
# The stage reads the extracted routes at both corners and mends what is
# left (setup or hold below these slacks in ps, or a slew, capacitance or
# fanout limit), or keeps the database when nothing is.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0
export SCAN_SDC_FILE = $(BACKEND_DIR)/../constraints/saponite_r2c_scan_shift.sdc
