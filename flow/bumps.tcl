# Bump feed points for power analysis

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_y [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Lay the bumps on a 50 um grid centred on the block
# VDD and VSS alternate in both directions. Each bump is taken as a 16 um
# pad, and the power straps under it on M9 feed the grid.
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_x - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_y - $pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_x - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_y - ($rows - 1) * $bump_pitch) / 2}]

# Collect the M9 straps of each supply
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# Take three points on each strap under each pad
set points {VDD {} VSS {}}
set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    incr bumps
    foreach strap [dict get $straps $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      set centre [expr {($sx0 + $sx1) / 2}]
      if {abs($centre - $x) > $pad / 2} {
        continue
      }
      foreach dy [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
        set py [expr {$y + $dy}]
        if {$py >= $sy0 && $py <= $sy1} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $py]
        }
      }
    }
  }
}

# Write them for the sign-off configuration
set file [open $::env(BUMP_SOURCES_FILE) w]
puts $file "# Saponite-R2C bump feed points on M9, 50 um bump pitch"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file "  [join [dict get $points $net_name] ",\n  "],"
  puts $file "\]"
}
close $file
utl::info FLW 740 [format "%d bumps, %d VDD and %d VSS feed points in %s." $bumps \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]] $::env(BUMP_SOURCES_FILE)]
