# Timing and electrical ECO on the routed design

# Read the routed design in one mode
# The functional pass comes first. The scan shift pass follows on its
# result, because functional mode holds scan_en low and so never times
# the chains' paths from the scan inputs through their AND gates, which
# only scan shift does (run 11 missed hold there).
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$mode eq "func"} {
  load_design 5_route.odb 5_route.sdc
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_$mode.rpt w]

# Extract the routes and read them at both corners
proc read_routes {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

# Count what the routed design still misses
# Setup counts at the slow corner and hold at both, with the mode's case
# analysis. Slew, capacitance and fanout count on every net, also on the
# scan enable tree, which both modes hold constant and the timer then
# leaves unchecked, so the functional pass lifts scan_en's case analysis
# for them.
proc lift_scan_enable {} {
  if {$::mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc hold_scan_enable {} {
  if {$::mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Find the input ports that drive logic with no buffer between
# Registers, buffers and inverters at a port are what sign-off expects, and the
# unbuffering of setup repair took one port buffer out in run 13.
proc bare_ports {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in {core_clk lite_clk core_rst_n lite_rst_n scan_en}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV|SDF|DFF|ASYNC|DHL|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc misses {} {
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  lift_scan_enable
  set found [dict create \
    setup_ps [format %.1f $setup] \
    hold_ps [format %.1f $hold] \
    setup_missed [expr {$setup < $::env(ECO_SETUP_MARGIN)}] \
    hold_missed [expr {$hold < $::env(ECO_HOLD_MARGIN)}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    bare_ports [llength [bare_ports]]]
  hold_scan_enable
  return $found
}

proc open_items {found} {
  return [expr {[dict get $found setup_missed] + [dict get $found hold_missed] \
    + [dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] \
    + [dict get $found bare_ports]}]
}

# Free the scan enable tree's buffers and the scan port cells for sizing
# They were kept from the placer's buffer removal. A port buffer placed
# beside its chain's end can face a long wire to its pin (320.6 ps of
# slew at scan_out[15] in run 12).
foreach inst [$block getInsts] {
  if {[regexp {^scan_(enable|in|out)_} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Hold every pin to 300 ps of slew
# Sign-off allows the kit's 320 ps on every pin, also where the Liberty
# gives an input no limit, and its extraction read up to 2% more than
# this stage's (run 11), so the stage keeps a margin.
set_max_transition 300 [current_design]

read_routes 5_route_eco_${mode}_0

# Read the scan shift constraints on the extracted routes
# Their port delays count from the register whose clock arrives nearest
# the mean, and that register is chosen when the constraints are read, so
# they must see the extracted clock tree (read before it, the stage passed
# scan input paths that sign-off then failed by 69 ps in run 12).
if {$mode ne "func"} {
  set ::clock_tree_built 1
  read_sdc $::env(SCAN_SDC_FILE)
}
set_propagated_clock [all_clocks]
set found [misses]
puts $report "before $found"
utl::info FLW 780 "Routed design in $mode before the ECO: $found."

# Keep the database when nothing is left to mend
if {[open_items $found] == 0} {
  puts $report "result nothing to mend, database kept"
  close $report
  utl::info FLW 781 "Nothing to mend in $mode; 5_route.odb is kept."
  exit 0
}
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_$mode.odb

# Mend the misses in up to three rounds
# Fillers come out so that new and resized cells can be legalized, and
# only the nets whose pins moved or changed lose their wires.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
for {set round 1} {$round <= 3 && [open_items $found] > 0} {incr round} {
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$mode eq "func"} {
    foreach port [bare_ports] {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -buffer_name port_buffer -net_name port_buffer
    }
    lift_scan_enable
    repair_design
    hold_scan_enable
    if {[dict get $found setup_missed] || [dict get $found hold_missed]} {
      repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
  } else {
    # Mend hold alone in scan shift
    # A full repair there took out the functional pass's slew buffers,
    # and its own changes did not reach the scan input paths (run 12).
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
  puts $report "round $round touched nets [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Judge the round on fresh extraction
  read_routes 5_route_eco_${mode}_$round
  set found [misses]
  puts $report "after round $round $found"
  utl::info FLW 782 "Routed design in $mode after ECO round $round: $found."
}
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
if {[open_items $found] > 0} {
  utl::error FLW 783 "The ECO left [open_items $found] items open."
}
