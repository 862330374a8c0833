# Density bands for global placement

# The bands are removed again before legalization, which would otherwise
# count the taps under them as misplaced.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold the cells under each macro of row B to 40%
# The wires that leave the macros' lower pins turn into the strip below
# row B, and the global route overflowed there with the strip packed like
# the rest (run 8).
# A level with other macro rows names row B's columns in DENSITY_ROW_B.
set band 10.0
set row_b [expr {[info exists ::env(DENSITY_ROW_B)] ? $::env(DENSITY_ROW_B) : {4-7}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp "g_column\\\\?\\\[\[$row_b\]\\\\?\\\]" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - 2.0}]
  set x1 [expr {double([$box xMax]) / $dbu + 2.0}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  create_blockage -region [list $x0 [expr {$y1 - $band}] $x1 $y1] -max_density 40
  utl::info FLW 708 [format "Density band of 40%% below %s." [$inst getName]]
}

# Hold the cells beside each column macro's pin edge to 40%
# The global route's edges over the reserve lay in the channels between
# the facing pin edges, 1 to 8 um from column 1's and column 5's pins,
# where the wires that come down the channel turn into the pins (runs 13
# and 15).
set pin_band 8.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {g_column} [$inst getName]]} {
    continue
  }
  set ys {}
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend ys [$pin yMin] [$pin yMax]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set y0 [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu - 1.0}]
  set y1 [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu + 1.0}]
  set pin_x [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}]
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {abs($pin_x - $left) < abs($pin_x - $right)} {
    set region [list [expr {$left - $pin_band}] $y0 $left $y1]
  } else {
    set region [list $right $y0 [expr {$right + $pin_band}] $y1]
  }
  create_blockage -region $region -max_density 40
  utl::info FLW 709 [format "Density band of 40%% beside the pins of %s: %s." [$inst getName] $region]
}

# Hold the cells where the register port's wires cross the logic to 45%
# The register port's pins lie on the west edge and its logic near the
# middle, and the global route's other edges over the reserve lay where
# its read and write data cross the logic east-west, at x 88 to 116 um
# and y 33 to 44 um (runs 13 and 15, with s_axil_rdata among their nets).
# (DENSITY_PORT_BAND gives another level's box, or none).
set port_band {85 28 120 48}
if {[info exists ::env(DENSITY_PORT_BAND)]} {
  set port_band $::env(DENSITY_PORT_BAND)
}
if {$port_band ne "none"} {
  create_blockage -region $port_band -max_density 45
  utl::info FLW 710 "Density band of 45% where the register port's wires cross the logic."
}
