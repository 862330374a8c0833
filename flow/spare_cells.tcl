# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::flavor _ASAP7_75t_R

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Place the cells once, as the stitch script does when the pins are fixed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Island mix
# Two inverters and a buffer for polarity and drive, NAND, NOR and the
# three-input gates for compares and wide terms, AND2 and OR2 for an enable
# that must keep its polarity, AOI22 and OAI22 for a multiplexer or a set
# and clear term, XOR2 for a count or parity bit, a hold buffer as a delay,
# and two scan flops for state. One TIELO ties every spare input low.
set ::gate_mix {
  INVx2 inv_0 INVx2 inv_1 BUFx2 buf NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1
  AND2x2 and2 OR2x2 or2 NAND3x1 nand3 NOR3x1 nor3 AOI22x1 aoi22 OAI22x1 oai22 XOR2x2 xor2
  HB1xp67 hold
}
set ::flop_mix {SDFHx1 flop_0 SDFHx1 flop_1}
set ::lite_mix {SDFHx1 lite_flop_0 SDFHx1 lite_flop_1}

# Find the rows and what is fixed in them
# Taps and macros are fixed, and the hold bands beside the macro pin edges
# are kept for hold buffers, so islands stay out of all three.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set ::taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM} && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $::rows {
    lassign $row y x0 x1 orient site top
    if {$y < [$box yMax] && $top > [$box yMin]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

set ::step_back [expr {[info exists ::env(SPARE_STEP_BACK)] && $::env(SPARE_STEP_BACK)}]

# Find the free place for a width nearest a point
# Returns x, y and orientation, or an empty list when nothing within the
# search distance fits.
proc free_place {target_x target_y width search} {
  set best {}
  set best_cost inf
  foreach row $::rows {
    lassign $row y x0 x1 orient site top
    set dy [expr {abs(($y + $top) / 2.0 - $target_y)}]
    if {$dy > $search || $x1 - $x0 < $width} {
      continue
    }
    set intervals [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
    set start $x0
    foreach interval [concat $intervals [list [list $x1 $x1]]] {
      lassign $interval used_start used_end
      set end [expr {min($used_start, $x1)}]
      if {$end - $start >= $width} {
        set x [expr {$target_x - $width / 2.0}]
        set x [expr {max($start, min($x, $end - $width))}]
        set x [expr {$x0 + int(ceil(($x - $x0) / double($site))) * $site}]
        # Step back a site where rounding up puts the end past the interval.
        # The base was laid out without this step, which lost such places,
        # so only a level that sets SPARE_STEP_BACK takes it.
        if {$::step_back && $x + $width > $end && $x - $site >= $start} {
          set x [expr {$x - $site}]
        }
        if {$x + $width <= $end} {
          set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient]
          }
        }
      }
      set start [expr {max($start, $used_end)}]
    }
  }
  if {$best_cost > $search} {
    return {}
  }
  return $best
}

# Measure an island's width
proc mix_width {mix} {
  set width 0
  foreach {master name} $mix {
    incr width [[[ord::get_db] findMaster "$master$::flavor"] getWidth]
  }
  return $width
}

# Box of a set of registers
# The 5th to 95th percentile of their places, so that a few far registers
# do not stretch the box.
proc register_box {name registers} {
  set xs {}
  set ys {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 20} {
    utl::error FLW 790 "Found [llength $xs] registers of the $name, too few to place its islands."
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Find the clock and scan enable nets
set ::core_clock [[$block findBTerm core_clk] getNet]
set ::lite_clock [[$block findBTerm lite_clk] getNet]
set ::scan_net [[$block findBTerm scan_en] getNet]

# Lay out the grid over the core
# The core is cut into squares of at most SPARE_PITCH on a side, so that the
# squares' centres lie at most half a diagonal (about 20 um) from any point.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / ($::env(SPARE_PITCH) * $dbu)))}]
set lines [expr {int(ceil(double([$core dy]) / ($::env(SPARE_PITCH) * $dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
utl::info FLW 791 [format "Spare grid of %d by %d squares of %.2f by %.2f um." \
  $columns $lines [microns $step_x] [microns $step_y]]

# Find the dense regions
# The job control's registers are those of u_control, and the register
# port's those on the register port clock. Both get an island at every grid
# point inside their boxes too, except in the south band under the stream
# pins, half a square high.
set control_registers {}
set port_registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_control.* [string map {\\ {}} [$inst getName]]]} {
    lappend control_registers $inst
  }
  if {[[$inst findITerm CLK] getNet] eq $::lite_clock} {
    lappend port_registers $inst
  }
}
set control_box [register_box "job control" $control_registers]
set port_box [register_box "register port" $port_registers]
set south_band [expr {$core_y0 + 0.5 * $step_y}]
foreach {name box} [list "job control" $control_box "register port" $port_box] {
  lassign $box x0 y0 x1 y1
  utl::info FLW 792 [format "Dense islands over the %s, %.1f %.1f to %.1f %.1f um." \
    $name [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# List the island targets
set targets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend targets [list [expr {$core_x0 + ($column + 0.5) * $step_x}] [expr {$core_y0 + ($line + 0.5) * $step_y}] grid]
  }
}
for {set line 1} {$line < $lines} {incr line} {
  for {set column 1} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + $column * $step_x}]
    set y [expr {$core_y0 + $line * $step_y}]
    if {$y > $south_band && ([inside $control_box $x $y] || [inside $port_box $x $y])} {
      lappend targets [list $x $y dense]
    }
  }
}

# Make one island at a place
set ::islands {}
proc make_island {place kind lite} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set index [llength $::islands]
  set prefix [format "spare_%03d" $index]
  lassign $place x y orient
  set mix [concat [list TIELOx1 tie] $::gate_mix $::flop_mix [expr {$lite ? $::lite_mix : {}}]]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set start $x
  foreach {master name} $mix {
    set inst [odb::dbInst_create $block [$db findMaster "$master$::flavor"] "${prefix}_$name"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [$mterm getName] {
        L {$iterm connect $low}
        D {$iterm connect $low}
        SE {$iterm connect $::scan_net}
        SI {}
        QN {}
        CLK {$iterm connect [expr {[string match lite_* $name] ? $::lite_clock : $::core_clock}]}
        default {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    if {![string match *flop* $name]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  take $y $start $x
  lappend ::islands [list $prefix $start $y $x $kind $lite [expr {[llength $mix] / 2}]]
}

# Place the grid and dense islands
set width [mix_width [concat [list TIELOx1 tie] $::gate_mix $::flop_mix]]
set lite_width [mix_width [concat [list TIELOx1 tie] $::gate_mix $::flop_mix $::lite_mix]]
set search [expr {0.5 * max($step_x, $step_y)}]
set missed 0
foreach target $targets {
  lassign $target x y kind
  set lite [inside $port_box $x $y]
  set place [free_place $x $y [expr {$lite ? $lite_width : $width}] $search]
  if {$place eq {}} {
    incr missed
    continue
  }
  make_island $place $kind $lite
}
utl::info FLW 793 "Placed [llength $::islands] grid and dense islands; $missed grid squares have no row space within reach."

# Distance from a point to the nearest island centre
proc nearest_island {x y} {
  set best inf
  foreach island $::islands {
    lassign $island prefix x0 y0 x1
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, $y0 - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# Cover every row within reach
# Rows beside macros and channel mouths may lie further than the reach from
# the squares' islands, so an island is added at the worst point until
# every row sample is within reach. A level may cover the rows to a nearer
# distance (SPARE_COVER) than the reach that the spare check holds, which
# keeps a margin under it. The island is then sought within the reach.
set cover [expr {[info exists ::env(SPARE_COVER)] ? $::env(SPARE_COVER) : $::env(SPARE_REACH)}]
set reach [expr {$cover * $dbu}]
set sample [expr {round(2.0 * $dbu)}]
for {set round 0} {$round < 40} {incr round} {
  set worst 0
  set worst_point {}
  foreach row $::rows {
    lassign $row y x0 x1 orient site top
    if {($y - $core_y0) % $sample > $top - $y} {
      continue
    }
    for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
      set distance [nearest_island $x $y]
      if {$distance > $worst} {
        set worst $distance
        set worst_point [list $x $y]
      }
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign $worst_point x y
  set place [free_place $x $y $width [expr {$::env(SPARE_REACH) * $dbu}]]
  if {$place eq {}} {
    utl::error FLW 794 [format "No room for an island near %.1f %.1f um, %.1f um from the nearest." \
      [microns $x] [microns $y] [microns $worst]]
  }
  make_island $place cover 0
}
utl::info FLW 795 [format "Every row lies within %.1f um of an island (reach %.1f um)." [microns $worst] [microns $reach]]

# Write the island table
set table [open $::env(SPARE_TABLE) w]
puts $table "# Saponite-R2C spare cell islands"
puts $table "# island x_um y_um width_um kind lite_flops cells nearest_island_um"
set cells 0
set flops 0
foreach island $::islands {
  lassign $island prefix x0 y x1 kind lite count
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set nearest inf
  foreach other $::islands {
    if {[lindex $other 0] ne $prefix} {
      set nearest [expr {min($nearest, hypot(([lindex $other 1] + [lindex $other 3]) / 2.0 - $centre_x, [lindex $other 2] - $y))}]
    }
  }
  puts $table [format "%s %.3f %.3f %.3f %s %d %d %.1f" $prefix [microns $x0] [microns $y] \
    [microns [expr {$x1 - $x0}]] $kind [expr {$lite ? 2 : 0}] $count [microns $nearest]]
  incr cells $count
  incr flops [expr {$lite ? 4 : 2}]
}
close $table
utl::info FLW 796 "Inserted [llength $::islands] islands: $cells spare cells, $flops of them scan flops."

# Connect the islands' supplies
global_connect

# Stitch the chains with the spare flops in them
source [file dirname [info script]]/scan_stitch.tcl
