# Netlists and abstract of the routed block

read_db $::env(VIEWS_SOURCE)/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set views $::env(VIEWS_DIR)
file mkdir $views/netlist $views/lef $views/work

# Write the routed netlist with and without supply pins
write_verilog $views/netlist/saponite_r2c.v
write_verilog -include_pwr_gnd $views/netlist/saponite_r2c.pg.v
puts "Wrote the routed netlists."

# Write the abstract
# The abstract writer gives every M9 strap as a supply pin, no M8 pin, and
# obstructions on every layer up to M9, which would bar the chip from the
# bumps. Its supply pins and obstructions are replaced below, and its
# signal pins are kept as written.
set written $views/work/saponite_r2c.abstract.lef
write_abstract_lef -bloat_occupied_layers $written

# Read the bump feed points
set input [open $::env(VIEWS_SOURCE)/bump_sources.toml]
set points {VDD {} VSS {}}
set net_name ""
foreach line [split [read $input] \n] {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
    continue
  }
  if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    if {$layer ne "M9" || ![dict exists $points $net_name]} {
      error "Unexpected bump feed point in bump_sources.toml: $line"
    }
    dict lappend points $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $input

# Collect the M8 and M9 straps of each supply
set straps {}
foreach net_name {VDD VSS} {
  if {![llength [dict get $points $net_name]]} {
    error "bump_sources.toml has no feed point for $net_name."
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $net_name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Group the feed points into bumps
# Points under one bump lie within a pad of each other, and bumps of one
# supply lie 100 um apart along a row and 50 um apart across rows.
proc cluster {values gap} {
  set groups {}
  set group {}
  set last ""
  foreach value [lsort -integer $values] {
    if {$last ne "" && $value - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $value
    set last $value
  }
  lappend groups $group
  return $groups
}

# Lay the supply pins under each bump
# On M9 a pin covers each strap under the bump over the span of its feed
# points, and on M8 each strap that crosses that span, over the width of
# the M9 straps.
set pins {}
set gap [expr {25 * $dbu}]
foreach net_name {VDD VSS} {
  set net_points [dict get $points $net_name]
  foreach row [cluster [lsort -unique [lmap point $net_points {lindex $point 1}]] $gap] {
    set row_points {}
    foreach point $net_points {
      if {[lindex $point 1] >= [lindex $row 0] && [lindex $point 1] <= [lindex $row end]} {
        lappend row_points $point
      }
    }
    foreach column [cluster [lsort -unique [lmap point $row_points {lindex $point 0}]] $gap] {
      set y_low [lindex $row 0]
      set y_high [lindex $row end]
      set x_low ""
      set x_high ""
      foreach x $column {
        set found 0
        foreach strap [dict get $straps $net_name,M9] {
          lassign $strap x0 y0 x1 y1
          if {abs($x0 + $x1 - 2 * $x) <= 1 && $y0 <= $y_low && $y1 >= $y_high} {
            dict lappend pins $net_name [list M9 $x0 $y_low $x1 $y_high]
            set x_low [expr {$x_low eq "" ? $x0 : min($x_low, $x0)}]
            set x_high [expr {$x_high eq "" ? $x1 : max($x_high, $x1)}]
            set found 1
          }
        }
        if {!$found} {
          error "No $net_name strap on M9 holds the feed points at x [expr {double($x) / $dbu}] um."
        }
      }
      set found 0
      foreach strap [dict get $straps $net_name,M8] {
        lassign $strap x0 y0 x1 y1
        if {$y0 + $y1 >= 2 * $y_low && $y0 + $y1 <= 2 * $y_high && $x0 <= $x_low && $x1 >= $x_high} {
          dict lappend pins $net_name [list M8 $x_low $y0 $x_high $y1]
          set found 1
        }
      }
      if {!$found} {
        error "No $net_name strap on M8 crosses the bump at [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] um."
      }
    }
  }
}

# Take the pins out of the straps for the obstructions
# Each strap is cut along its length where a pin of its own net lies on it.
proc strap_remainder {strap layer pins} {
  lassign $strap x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set start [expr {$vertical ? $y0 : $x0}]
  set end [expr {$vertical ? $y1 : $x1}]
  set cuts {}
  foreach pin $pins {
    lassign $pin pin_layer px0 py0 px1 py1
    if {$pin_layer ne $layer || $px0 >= $x1 || $px1 <= $x0 || $py0 >= $y1 || $py1 <= $y0} {
      continue
    }
    lappend cuts [expr {$vertical ? [list $py0 $py1] : [list $px0 $px1]}]
  }
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $start} {
      lappend pieces [expr {$vertical ? [list $x0 $start $x1 $low] : [list $start $y0 $low $y1]}]
    }
    set start [expr {max($start, $high)}]
  }
  if {$end > $start} {
    lappend pieces [expr {$vertical ? [list $x0 $start $x1 $end] : [list $start $y0 $end $y1]}]
  }
  return $pieces
}

proc microns {values} {
  global dbu
  return [join [lmap value $values {format %.3f [expr {double($value) / $dbu}]}] " "]
}

# Write the supply pins and obstructions in place of the written ones
set die [$block getDieArea]
set die_box [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set text {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  lappend text "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer {M9 M8} {
    lappend text "      LAYER $layer ;"
    foreach pin [dict get $pins $net_name] {
      if {[lindex $pin 0] eq $layer} {
        lappend text "        RECT  [microns [lrange $pin 1 4]] ;"
      }
    }
  }
  lappend text "    END" "  END $net_name"
}
lappend text "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend text "    LAYER $layer ;" "      RECT  $die_box ;"
}
foreach layer {M8 M9} {
  lappend text "    LAYER $layer ;"
  foreach net_name {VDD VSS} {
    foreach strap [dict get $straps $net_name,$layer] {
      foreach piece [strap_remainder $strap $layer [dict get $pins $net_name]] {
        lappend text "      RECT  [microns $piece] ;"
      }
    }
  }
}
lappend text "  END"

set input [open $written]
set lines [split [read $input] \n]
close $input
set output [open $views/lef/saponite_r2c.lef w]
set skip ""
set replaced 0
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
    set skip "  END $net_name"
    continue
  }
  if {$line eq "  OBS"} {
    set skip "  END"
    continue
  }
  if {$line eq "END [$block getName]"} {
    puts $output [join $text \n]
    incr replaced
  }
  puts $output $line
}
close $output
if {$replaced != 1} {
  error "The written abstract has no end of its macro to add the supply pins to."
}
foreach net_name {VDD VSS} {
  set counts {M8 0 M9 0}
  foreach pin [dict get $pins $net_name] {
    dict incr counts [lindex $pin 0]
  }
  puts "$net_name: [llength [dict get $points $net_name]] feed points, [dict get $counts M9] pins on M9 and [dict get $counts M8] on M8."
}
puts "Wrote $views/lef/saponite_r2c.lef."
