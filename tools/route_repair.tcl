# Timing repair on the routed design

# Bar the project's cells again, but for the delay cells
# The routing stage reads no list of its own, and hold repair needs the
# delay cells as the clock tree stage did.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold on the extracted routes at both corners
# Each round extracts, repairs, routes the touched nets again and is
# kept only if it gains.
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
