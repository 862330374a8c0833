# Root clock gates and macro clock pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires as routed on M5
# The platform's clock wire resistance is an average over the lower layers
# and makes the tree look slower than it routes.
set_wire_rc -clock -layer M5

# Find the unit clock gates and the macros
# Bank gates below the unit gates stay where placement put them, beside
# their banks.
set gates {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* [$master getName]]
      && [regexp {^(u_gate_(front|offsets|egress)|g_column\[\d+\]\.u_gate_column)\.u_icg$} $name]} {
    lappend gates $inst
  } elseif {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set columns [llength [lsearch -all [lmap macro $macros {[$macro getMaster] getName}] fakeram7_64x256]]
if {[llength $gates] != $columns + 3} {
  utl::error FLW 750 "Expected [expr {$columns + 3}] unit clock gates, found [llength $gates]."
}

# Order the gates by the mean x of their registers
set ordered {}
foreach gate $gates {
  set sum 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set box [[$iterm getInst] getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  lappend ordered [list $gate [expr {$count > 0 ? $sum / $count : 0.0}]]
}
set ordered [lsort -real -index 1 $ordered]

# Find the rows below the macro rows
# The gates stand in the third row under the lowest column macro, clear of
# the row halo, so that the trunk from the west edge ends at the middle of
# the die and every gated branch starts from there. The derivative's 256x64
# reaches lower at the east edge, away from the trunk.
set lowest inf
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
    set lowest [expr {min($lowest, [[$macro getBBox] yMin])}]
  }
}
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lowest} {
    lappend row_ys [$box yMin]
  }
}
set row_ys [lsort -integer -decreasing -unique $row_ys]
set gate_y [lindex $row_ys 2]

# Find the macro above the die centre
# The gates are centred under it rather than under the die centre, which
# lies close to the mouth of a column channel. The mouths carry the wires
# that turn from the macros' pin edges into the strip below, and are the
# most crowded places of the global route.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax] && [$box yMin] == $lowest} {
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Line the gates up, 2 um apart
set pitch [expr {round(2.0 * $dbu)}]
set x [expr {$centre_x - ([llength $ordered] - 1) * $pitch / 2}]
foreach entry $ordered {
  set gate [lindex $entry 0]
  $gate setLocation $x $gate_y
  $gate setPlacementStatus PLACED
  incr x $pitch
}
detailed_placement
foreach entry $ordered {
  set box [[lindex $entry 0] getBBox]
  utl::info FLW 751 [format "Clock gate %s at %.2f %.2f." [[lindex $entry 0] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Take the macro clock pins off their gated nets
# Left on them, the macros' 25 fF pins took the tree's skew from 17 to
# 76 ps. After the tree each macro gets a copy of the leaf buffer of its
# input registers (flow/cts_repair.tcl).
set ::macro_clock_gates {}
foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  set net [$clock_pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [[$iterm getInst] getName]
    }
  }
  dict set ::macro_clock_gates [$macro getName] $gate
  $clock_pin disconnect
  utl::info FLW 752 "Took [$macro getName] clk off [$net getName] (gate $gate)."
}
