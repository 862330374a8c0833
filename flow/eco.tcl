# Timing and electrical ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco.rpt w]

# Extract the routes and read them at both corners
proc read_routes {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

# Count what the routed design still misses
# Setup counts at the slow corner and hold at the fast one, each against
# the margin that the earlier stages repaired to, and every slew,
# capacitance and fanout limit counts, also on the constant scan enable.
proc misses {} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  return [dict create \
    setup_ps [format %.1f $setup] \
    hold_ps [format %.1f $hold] \
    setup_missed [expr {$setup < $::env(ECO_SETUP_MARGIN)}] \
    hold_missed [expr {$hold < $::env(ECO_HOLD_MARGIN)}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc open_items {found} {
  return [expr {[dict get $found setup_missed] + [dict get $found hold_missed] \
    + [dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
}

# Judge the scan enable tree as sign-off does
# Both modes hold scan_en constant, and the timer then checks no slew on
# its tree, so its case analysis is lifted for the ECO. Its buffers were
# kept from the placer's buffer removal and may now be sized.
unset_case_analysis [get_ports scan_en]

# Hold every pin to the kit's 320 ps slew, as sign-off does
# The Liberty limits of some inputs lie above it, so the timer would not
# count them.
set_max_transition 320 [current_design]
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

read_routes 5_route_eco_before
set before [misses]
puts $report "before $before"
utl::info FLW 780 "Routed design before the ECO: $before."

# Keep the database when nothing is left to mend
if {[open_items $before] == 0} {
  puts $report "result nothing to mend, database kept"
  close $report
  utl::info FLW 781 "Nothing to mend; 5_route.odb is kept as routed."
  exit 0
}

# Mend the misses on the routed design
# Fillers come out so that new and resized cells can be legalized, and
# only the nets whose pins moved or changed lose their wires.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
repair_design
if {[dict get $before setup_missed] || [dict get $before hold_missed]} {
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement

# Take the wires off every net of a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "touched nets [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

# Judge the result on fresh extraction
read_routes 5_route_eco_after
set after [misses]
puts $report "after $after"
utl::info FLW 782 "Routed design after the ECO: $after."
close $report
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb
if {[open_items $after] > 0} {
  utl::error FLW 783 "The ECO left [open_items $after] items open."
}
