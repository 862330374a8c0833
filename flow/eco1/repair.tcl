# ECO 1 timing repair on the extracted layout

set mode $::env(ECO_MODE)
set eco_database $::env(ECO_INPUT_DB)
set report [open $::env(ECO_REPORT) w]
source [file dirname [info script]]/session.tcl

set released [read_released $::env(ECO_RELEASED_NAMES)]

proc is_released {kind name} {
  return [dict exists $::released [list $kind $name]]
}

# Read the mode's constraints on the built tree
# Port budgets count from the mean clock arrival, so the tree must be
# known when they are read.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC_FILE)
} else {
  read_sdc $::env(SCAN_SDC_FILE)
}
set_propagated_clock [all_clocks]

# List the ECO's cells, its endpoints and the nets that repair may change
# The endpoints are the input pins on the ECO's own nets, among them the
# rewired registers, the new flops and the flops after them in their
# chains. Released nets that gained a pin may be buffered, every other
# released net and every released cell is held.
proc eco_objects {} {
  set cells {}
  set endpoints {}
  set open_nets {}
  foreach inst [$::block getInsts] {
    if {![is_released inst [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set fresh [expr {![is_released net [$net getName]]}]
    set reaches_eco 0
    foreach iterm [$net getITerms] {
      if {![is_released inst [[$iterm getInst] getName]]} {
        set reaches_eco 1
      }
    }
    if {$fresh || $reaches_eco} {
      lappend open_nets $net
    }
    if {$fresh && [$net getSigType] ne "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return [list $cells $endpoints $open_nets]
}

# Report the worst slack of every ECO endpoint and of the whole design
proc slacks {label endpoints} {
  set worst_setup inf
  set worst_hold inf
  foreach name $endpoints {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      continue
    }
    set endpoint_setup [get_property $pin slack_max]
    set endpoint_hold [get_property $pin slack_min]
    set sequential [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]
    if {$sequential} {
      puts $::report [format "%s endpoint %s setup %.1f hold %.1f" $label $name $endpoint_setup $endpoint_hold]
    }
    set worst_setup [expr {min($worst_setup, $endpoint_setup)}]
    set worst_hold [expr {min($worst_hold, $endpoint_hold)}]
  }
  set design_setup [worst_slack -max -corner slow]
  set design_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  note [format "%s: ECO endpoints setup %.1f hold %.1f ps, design setup %.1f hold %.1f ps, slew %d capacitance %d" \
    $label $worst_setup $worst_hold $design_setup $design_hold \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $worst_setup $worst_hold $design_setup $design_hold]
}

read_routes 5_eco1_${mode}_0
lassign [eco_objects] cells endpoints open_nets
note "$mode: [llength $cells] ECO cells, [llength $endpoints] ECO endpoint pins, [llength $open_nets] nets open to repair"
set before [slacks "$mode before" $endpoints]

# Hold the released cells and nets
set held {}
foreach inst [$block getInsts] {
  if {[is_released inst [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set open_set [dict create]
foreach net $open_nets {
  dict set open_set [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $open_set [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Repair in up to three rounds
# Setup is repaired in func only. Hold is repaired with a margin of
# ECO_HOLD_MARGIN ps, because sign-off's extraction read hold up to
# 3.7 ps worse than this one on release 1.1 (run 16).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_max_transition 300 [current_design]
set margin $::env(ECO_HOLD_MARGIN)
set after $before
for {set round 1} {$round <= 3} {incr round} {
  lassign $after setup hold
  if {($mode ne "func" || $setup >= 0) && $hold >= $margin} {
    break
  }
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin $margin

  # Legalize with the released cells locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_released inst [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Reroute the nets of new, resized or moved cells
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      continue
    }
    if {[is_released inst $name]} {
      utl::error FLW 811 "Repair changed the released cell $name."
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
  note "$mode round $round: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_${mode}_drc.rpt {*}$route_args
  read_routes 5_eco1_${mode}_$round
  lassign [eco_objects] cells endpoints open_nets
  set after [slacks "$mode after round $round" $endpoints]
}

# Release the held objects
foreach object $held {
  $object setDoNotTouch 0
}

# Fill and connect the supplies of the new cells
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT_DB)

lassign $after setup hold design_setup design_hold
note [format "%s result: %d ECO cells, ECO endpoints setup %.1f hold %.1f ps" $mode [llength $cells] $setup $hold]
close $report
if {($mode eq "func" && $setup < 0) || $hold < 0} {
  utl::error FLW 812 "ECO 1 left a $mode timing miss on its endpoints."
}
