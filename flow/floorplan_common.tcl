# Macro inventory, outline and hold bands

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Sum cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set column_macros {}
set offset_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  if {[$master getName] eq "fakeram7_64x256" && [regexp {g_column\\?\[(\d+)\\?\]} $name -> column]} {
    lappend column_macros [list $column $inst]
  } elseif {[regexp {u_offsets_(low|high)} $name -> half]} {
    lappend offset_macros [list [expr {$half eq "low" ? 0 : 1}] $inst]
  } else {
    utl::error FLW 701 "Macro $name ([$master getName]) has no place in the floorplan."
  }
}
set column_macros [lsort -integer -index 0 $column_macros]
set offset_macros [lsort -integer -index 0 $offset_macros]

# Read the frozen outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

utl::info FLW 703 [format "Cells %.1f um2, macros %.1f um2, starting utilization %.2f%%." \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::info FLW 704 [format "Die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um." \
  $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] $core_width $core_height]

# Fix the macros and keep room for hold buffers at their pins
# The band runs on past the macro's lower corner, where the wires of the
# lowest pins turn into the channel's mouth.
proc fix_with_hold_bands {entries band} {
  foreach entry $entries {
    set inst [lindex $entry 1]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set band_y0 [expr {$y0 - $band}]
    if {[$inst getOrient] eq "MY"} {
      create_blockage -region [list $x1 $band_y0 [expr {$x1 + $band}] $y1] -soft
    } else {
      create_blockage -region [list [expr {$x0 - $band}] $band_y0 $x0 $y1] -soft
    }
    utl::info FLW 707 [format "%s %s at %.3f %.3f." [$inst getName] [$inst getOrient] $x0 $y0]
  }
}
