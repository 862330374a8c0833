# Density band below the lower macro row

# Hold the cells under each macro of row B to 40% for global placement
# The wires that leave the macros' lower pins turn into the strip below
# row B, and the global route overflowed there with the strip packed like
# the rest (run 8). The band is removed again before legalization, which
# would otherwise count the taps under it as misplaced.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band 10.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {g_column\\?\[[4-7]\\?\]} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - 2.0}]
  set x1 [expr {double([$box xMax]) / $dbu + 2.0}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  create_blockage -region [list $x0 [expr {$y1 - $band}] $x1 $y1] -max_density 40
  utl::info FLW 708 [format "Density band of 40%% below %s." [$inst getName]]
}
