# Macro clock pins and timing repair after the tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a net back through buffers and inverters to the cell that drives it
proc driving_cell {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Follow a clock net back to the clock gate above it
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Give each macro clock pin a branch of the register tree
# The leaf buffer that clocks most of the registers driving the macro's
# inputs is found, and a copy of it is driven from the net above that
# leaf's own driver. The macro so sees the clock one buffer ahead of its
# registers, which is taken off the hold buffers at its inputs and given
# to its read path. Its 25 fF pin gets a driver of its own. The branch
# must lie below the gate that clocked the macro before the tree.
dict for {macro_name gate} $::macro_clock_gates {
  set macro [$block findInst $macro_name]
  set leaves {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set register [driving_cell [$iterm getNet]]
    if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
      continue
    }
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set best ""
  set best_count 0
  dict for {net_name count} $leaves {
    if {$count > $best_count && [clock_gate_of [$block findNet $net_name]] eq $gate} {
      set best $net_name
      set best_count $count
    }
  }
  if {$best eq ""} {
    utl::error FLW 753 "No leaf net below $gate clocks the input registers of $macro_name."
  }

  set leaf_buffer [driver_of [$block findNet $best]]
  set source [[$leaf_buffer findITerm A] getNet]
  set parent [driver_of $source]
  if {$parent ne "" && [$parent findITerm A] ne "NULL"
      && [clock_gate_of [[$parent findITerm A] getNet]] eq $gate} {
    set source [[$parent findITerm A] getNet]
  }
  set clock_pin [$macro findITerm clk]
  $clock_pin connect $source

  # Put the copy beside the macro's clock pin
  # Sign-off reads the macros' clock pins as registers', so the long wire
  # is left on the copy's input. There it reaches about 130 ps of slew at
  # the slow corner, against 48 ps at the worst register or macro pin.
  # Halfway along, the copy cost 600 more hold buffers and 7 ps of setup.
  set pin_box [$clock_pin getBBox]
  set side [expr {[$macro getOrient] eq "MY" ? 1.0 : -1.0}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + 2.0 * $side}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  # Take the level's macro clock cell where it names one
  # A clock slew limit can need a stronger driver on the macro's 25 fF pin
  # than the leaf buffer that the copy follows (a BUFx2 gave 195 ps at SS
  # against the speed grade's 160 ps).
  set buffer_cell [[$leaf_buffer getMaster] getName]
  if {[info exists ::env(MACRO_CLOCK_BUFFER)]} {
    set buffer_cell $::env(MACRO_CLOCK_BUFFER)
  }
  insert_buffer -buffer_cell $buffer_cell \
    -load_pins [list $clock_pin] -location [list $x $y] \
    -buffer_name macro_clock -net_name macro_clock
  utl::info FLW 754 [format "Clocked %s from %s by a copy of %s (%s, placed as %s), whose leaf clocks %d of its input registers." \
    $macro_name [$source getName] [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] $buffer_cell $best_count]
}

# Buffer the clock gates' test enables
# Both modes hold scan_en constant, so no repair sizes its tree, and the
# buffers and inverter pairs that placement repair strung up on it were
# left far from the gates they feed (0.39 ns of slew at SS in run 8). The
# gates' SE pins go back on the port net, the cells that then drive
# nothing are removed, and once the tree has put the unit gates in place,
# the gates get one buffer for each 40 um square that holds any.
set scan_port_net [[$block findBTerm scan_en] getNet]
set gate_pins {}
set old_tree [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne $scan_port_net} {incr depth} {
    set driver [driver_of $net]
    if {$depth == 16 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      utl::error FLW 756 "Clock gate [$inst getName] does not take scan_en on SE."
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    dict set old_tree [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
  if {$inversions % 2 != 0} {
    utl::error FLW 757 "Clock gate [$inst getName] takes scan_en inverted on SE."
  }
  lappend gate_pins $iterm
}
foreach iterm $gate_pins {
  set net [$iterm getNet]
  if {$net ne $scan_port_net} {
    $iterm disconnect
    $iterm connect $scan_port_net
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $old_tree] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      dict unset old_tree $name
      incr removed
      set changed 1
    }
  }
}
set square [expr {round(40.0 * $dbu)}]
set groups [dict create]
foreach iterm $gate_pins {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [list $iterm $x $y]
}
set enable_buffers 0
dict for {key members} $groups {
  set x 0
  set y 0
  set pins {}
  foreach member $members {
    lassign $member iterm member_x member_y
    lappend pins $iterm
    incr x $member_x
    incr y $member_y
  }
  set x [expr {double($x) / [llength $members] / $dbu}]
  set y [expr {double($y) / [llength $members] / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name scan_enable_gate -net_name scan_enable_gate]
  set_dont_touch $buffer
  incr enable_buffers
}
utl::info FLW 755 "Buffered the test enables of [llength $gate_pins] clock gates with $enable_buffers cells, removed $removed cells of the old tree."

# Buffer the data inputs beside their pins
# Placement's setup repair turned the buffers of the register port's
# write data and strobe inputs into inverters and buffers 40 to 86 um
# from their pins (run 15). Those ports then showed the chip up to 12.6 fF
# of wire, and the hand-off Liberty models, which lump a pin's load, read
# them up to 4.4 ps away from the block's own timing (runs 13 and 15).
# Every data input whose net does not end in a single cell within 5 um of
# its pin gets a buffer at the pin, which later repair leaves in place.
# Clocks, resets and the scan ports have trees and buffers of their own,
# and an input that drives nothing needs none.
set core [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]
set reach [expr {round(5.0 * $dbu)}]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || $name in {core_clk lite_clk core_rst_n lite_rst_n} || [string match scan_* $name]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1} {
    set load [[lindex $iterms 0] getBBox]
    set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $pin_x) + abs(([$load yMin] + [$load yMax]) / 2 - $pin_y)}]
    if {$distance <= $reach} {
      continue
    }
  }
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$bterm getNet] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name input_pin -net_name input_pin]
  set_dont_touch $buffer
  lappend port_buffers $name
}
utl::info FLW 758 "Buffered [llength $port_buffers] data inputs at their pins: [join $port_buffers {, }]."

# Read the constraints again on the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
# Hold repair may use the kit's delay cells, which the platform bars with
# every other cell of under unit drive. They take a third of the buffers
# that a macro input needs at the fast corner.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# Hold the tree to the level's targets
# The core tree's offset behind the lite tree sets the budgets of the paths
# between the two clocks, and every picosecond by which a gate's clock
# leads its registers comes off the budget of an enable that starts at a
# pin. A level that states the targets stops here when its tree misses one.
if {[info exists ::env(CLOCK_TREE_OFFSET)]} {
  source $::env(DESIGN_HOME)/flow/clock_tree.tcl
  set means {}
  foreach clock {core_clk lite_clk} {
    lassign [register_arrivals $clock] count mean least most
    dict set means $clock $mean
    utl::info FLW 760 [format "%s: %d registers, clock arrival mean %.1f, least %.1f, most %.1f ps." \
      $clock $count $mean $least $most]
  }
  set offset [expr {[dict get $means core_clk] - [dict get $means lite_clk]}]
  lassign $::env(CLOCK_TREE_OFFSET) least_offset most_offset
  utl::info FLW 761 [format "Core tree %.1f ps behind the lite tree, target %s to %s ps." \
    $offset $least_offset $most_offset]
  if {$offset < $least_offset || $offset > $most_offset} {
    utl::error FLW 762 [format "The core tree's offset of %.1f ps is outside its target." $offset]
  }
  foreach gate [pin_fed_gates] {
    lassign [gate_lead $gate] lead count
    utl::info FLW 763 [format "Gate %s leads its %d registers by %.1f ps, limit %s ps." \
      $gate $count $lead $::env(GATE_LEAD_LIMIT)]
    if {$lead > $::env(GATE_LEAD_LIMIT)} {
      utl::error FLW 764 [format "Gate %s leads its registers by %.1f ps." $gate $lead]
    }
  }
}
