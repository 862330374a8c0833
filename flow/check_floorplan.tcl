# Floorplan and scan check

# Report one item and count its failure
# An item whose key stands in the project's pending list is reported as
# open and not counted.
source [file normalize [file dirname [info script]]/../scripts/pending.tcl]
set failures 0
proc check {condition message {key ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } elseif {[pending_item $key]} {
    puts "  OPEN  $message (pending: $key)"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Take a setting or its default
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the layout
# The placed design is checked, or the global placement where the flow
# stopped there.
set design $::env(RESULTS_DIR)/3_place.odb
if {![file exists $design]} {
  set design $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set design [env_or CHECK_DESIGN $design]
puts "Checking $design"
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_or ADDITIONAL_LEFS ""]] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline
# The die is the outline handed to the chip, so the ratio and the area
# goal apply to it, not to the core.
puts "Outline"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_ratio [expr {$die_width / $die_height}]
check {abs($die_ratio / $::env(OUTLINE_RATIO) - 1.0) <= 0.005} \
  [format "die %.3f x %.3f um, ratio %.4f (%s within 0.5%%)" $die_width $die_height $die_ratio $::env(OUTLINE_RATIO)]
set limits_file [env_or LIMITS_FILE $::env(DESIGN_HOME)/signoff/saponite_r2c.limits.toml]
set file [open $limits_file]
set text [read $file]
close $file
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([\d.]+)} $text -> die_area_limit]} {
  check 0 "die area goal found in $limits_file"
  set die_area_limit 0
}
set die_area [expr {$die_width * $die_height}]
check {$die_area <= $die_area_limit} [format "die area %.0f um2 (at most %s)" $die_area $die_area_limit]
puts [format "        core %.3f x %.3f um" $core_width $core_height]

# Starting utilization
# The cells are counted in the synthesized netlist, since the placed
# design also holds scan flops, taps and repair buffers. The frozen outline
# holds the freeze netlist's cells and macros at the specification's
# starting utilization, within the row and track grid; cells added since
# raise the figure inside the same core.
set netlist [env_or CHECK_NETLIST $::env(RESULTS_DIR)/1_2_yosys.v]
set cell_area 0.0
set macro_area 0.0
set file [open $netlist]
set text [read $file]
close $file
foreach {-> master_name} [regexp -all -inline -line {^\s*([A-Za-z_][\w]*)\s+\S+\s*\(} $text] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set freeze_utilization [expr {100.0 * ($::env(FREEZE_CELL_AREA) + $macro_area) / $core_area}]
check {abs($freeze_utilization - $::env(FREEZE_UTILIZATION)) <= 0.5} \
  [format "starting utilization at the freeze %.2f%% (%s +- 0.5), cells %s um2, macros %.0f um2" \
    $freeze_utilization $::env(FREEZE_UTILIZATION) $::env(FREEZE_CELL_AREA) $macro_area]
puts [format "        starting utilization now %.2f%%, cells %.0f um2 (%+.0f um2 since the freeze)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area [expr {$cell_area - $::env(FREEZE_CELL_AREA)}]]

# Macros
puts "Macros"
set columns {}
set offsets {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  if {[regexp {g_column\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
    dict set columns $column $inst
  } elseif {[regexp {u_offsets_(low|high)} [$inst getName] -> half]} {
    dict set offsets $half $inst
  }
}

# Get an instance's outline in microns
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

# Check that a macro's M4 pins lie on the M4 tracks
proc on_track {inst} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set pin [[$inst findITerm clk] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  return [expr {($y - $origin) % $step == 0}]
}

# Check the arrangement of the level's macros
if {[dict size $columns] == 6} {
  # Six columns in two rows of three, and the offsets pair stacked at the
  # east edge facing channel 2
  check {[dict size $columns] == 6 && [dict size $offsets] == 2 && [llength $macros] == 8} \
    "6 column and 2 offsets macros found by name"
  set row_gap [expr {8 * [um [$site getHeight]]}]
  dict for {column inst} $columns {
    lassign [box $inst] x0 y0 x1 y1
    set orient [lindex {MY R0 MY} [expr {$column % 3}]]
    set top [expr {$column < 3 ? $core_y1 : [lindex [box [dict get $columns [expr {$column - 3}]]] 1] - $row_gap}]
    check {[$inst getOrient] eq $orient && abs($y1 - $top) < 1e-6 && [$inst isFixed]} \
      [format "column %d %s at %.3f %.3f, top on %s" $column [$inst getOrient] $x0 $y0 \
        [expr {$column < 3 ? "the core edge" : "8 rows below row A"}]]
    check {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) < 2e-6 && [on_track $inst]} \
      "column $column on the site grid, pins on M4 tracks"
  }
  set low [dict get $offsets low]
  set high [dict get $offsets high]
  lassign [box $low] lx0 ly0 lx1 ly1
  lassign [box $high] hx0 hy0 hx1 hy1
  foreach {left right} {0 1 3 4} {
    set gap [expr {[lindex [box [dict get $columns $right]] 0] - [lindex [box [dict get $columns $left]] 2]}]
    check {$gap >= 30.0} [format "columns %d and %d face channel 1, %.2f um" $left $right $gap]
  }
  foreach column {2 5} {
    set gap [expr {$lx0 - [lindex [box [dict get $columns $column]] 2]}]
    check {$gap >= 30.0} [format "column %d faces the offsets pair across channel 2, %.2f um" $column $gap]
  }
  foreach {left right} {1 2 4 5} {
    set gap [expr {[lindex [box [dict get $columns $right]] 0] - [lindex [box [dict get $columns $left]] 2]}]
    check {$gap >= 0.072 && $gap < 3 * $site_width} [format "columns %d and %d stand back to back, %.3f um apart" $left $right $gap]
  }
  foreach column {0 3} {
    check {abs([lindex [box [dict get $columns $column]] 0] - $core_x0) < 1e-6} \
      "column $column flush with the west edge"
  }
  check {[$low getOrient] eq "R0" && [$high getOrient] eq "R0" && [on_track $low] && [on_track $high]
         && [[$low getMaster] getName] eq "fakeram_256x128" && [[$high getMaster] getName] eq "fakeram_256x64"} \
    "offsets pair 256x128 and 256x64, both R0, pins on M4 tracks"
  check {abs($ly1 - $core_y1) < 1e-6 && abs($ly0 - $hy1 - $row_gap) < 1e-6 && abs($lx0 - $hx0) < 1e-6
         && $core_x1 - $lx1 >= 0 && $core_x1 - $lx1 < $site_width + 1e-6} \
    "offsets pair flush with the north and east edges, the 256x64 8 rows below the 256x128"
} else {
  check {[dict size $columns] == 8 && [dict size $offsets] == 2 && [llength $macros] == 10} \
    "8 column and 2 offsets macros found by name"
  set tolerance [expr {$site_width + 1e-6}]
  set row_gap [expr {8 * [um [$site getHeight]]}]
  set row_a_y [expr {$core_y1 - [lindex [box [dict get $columns 0]] 3] + [lindex [box [dict get $columns 0]] 1]}]
  dict for {column inst} $columns {
    lassign [box $inst] x0 y0 x1 y1
    set position [expr {$column % 4}]
    set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
    set top [expr {$column < 4 ? $core_y1 : [lindex [box [dict get $columns [expr {$column - 4}]]] 1] - $row_gap}]
    check {[$inst getOrient] eq $orient && abs($y1 - $top) < 1e-6 && [$inst isFixed]} \
      [format "column %d %s at %.3f %.3f, top on %s" $column [$inst getOrient] $x0 $y0 \
        [expr {$column < 4 ? "the core edge" : "8 rows below row A"}]]
    check {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) < 2e-6 && [on_track $inst]} \
      "column $column on the site grid, pins on M4 tracks"
  }
  foreach {left right} {0 1 2 3 4 5 6 7} {
    set gap [expr {[lindex [box [dict get $columns $right]] 0] - [lindex [box [dict get $columns $left]] 2]}]
    check {$gap >= 30.0} [format "columns %d and %d face a %.2f um channel" $left $right $gap]
  }
  foreach {left right} {1 2 5 6} {
    set gap [expr {[lindex [box [dict get $columns $right]] 0] - [lindex [box [dict get $columns $left]] 2]}]
    check {$gap >= 0.072 && $gap < 3 * $site_width} [format "columns %d and %d stand back to back, %.3f um apart" $left $right $gap]
  }
  foreach column {0 4} {
    check {abs([lindex [box [dict get $columns $column]] 0] - $core_x0) < 1e-6} \
      "column $column flush with the west edge"
  }
  set low [dict get $offsets low]
  set high [dict get $offsets high]
  lassign [box $low] lx0 ly0 lx1 ly1
  lassign [box $high] hx0 hy0 hx1 hy1
  check {[$low getOrient] eq "MY" && [$high getOrient] eq "R0" && [on_track $low] && [on_track $high]} \
    "offsets pair MY and R0, pins on M4 tracks"
  check {abs($ly1 - $core_y1) < 1e-6 && abs($hy1 - $core_y1) < 1e-6 && $core_x1 - $hx1 >= 0 && $core_x1 - $hx1 < $tolerance} \
    "offsets pair flush with the north and east edges"
  check {$hx0 - $lx1 >= 14.0} [format "offsets pair faces a %.2f um channel" [expr {$hx0 - $lx1}]]
  set gap [expr {$lx0 - [lindex [box [dict get $columns 3]] 2]}]
  check {$gap >= 0.072 && $gap < 3 * $site_width} [format "offsets pair stands back to back with column 3, %.3f um apart" $gap]
}

set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    lassign [box $a] ax0 ay0 ax1 ay1
    lassign [box $b] bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "no macros overlap"

# Keep-outs
puts "Keep-outs"
set blockages {}
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  lappend blockages [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]] [$blockage isSoft]]
}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set edge [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  set found 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1 soft
    set touches [expr {abs($bx0 - $edge) < 1e-6 || abs($bx1 - $edge) < 1e-6}]
    if {$soft && $touches && $bx1 - $bx0 >= 5.0 - 1e-6 && $by0 <= $y0 + 1e-6 && $by1 >= $y1 - 1e-6} {
      set found 1
    }
  }
  check {$found} "5 um hold band along the pin edge of [$inst getName]"
}
set halo_x [env_or MACRO_ROWS_HALO_X 0]
set halo_y [env_or MACRO_ROWS_HALO_Y 0]
set intruding 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set rx0 [um [$bbox xMin]]
  set ry0 [um [$bbox yMin]]
  set rx1 [um [$bbox xMax]]
  set ry1 [um [$bbox yMax]]
  foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    if {$rx0 < $x1 + $halo_x - 1e-6 && $x0 - $halo_x < $rx1 - 1e-6 && $ry0 < $y1 + $halo_y - 1e-6 && $y0 - $halo_y < $ry1 - 1e-6} {
      incr intruding
    }
  }
}
check {$intruding == 0} "rows keep $halo_x by $halo_y um from every macro"

# Taps
# A cell's two wells are each shared with the row beside it, so the taps
# of both rows on a well count. No site may be farther than the kit's
# 30 um from a tap on either of its wells.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    dict lappend taps [$bbox yMin] $x
    dict lappend taps [$bbox yMax] $x
  }
}
set far_rows 0
set worst 0.0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set rx0 [um [$bbox xMin]]
  set rx1 [um [$bbox xMax]]
  foreach well [list [$bbox yMin] [$bbox yMax]] {
    set positions [lsort -real [expr {[dict exists $taps $well] ? [dict get $taps $well] : {}}]]
    if {[llength $positions] == 0} {
      set distance inf
    } else {
      set points [list $rx0 $rx1]
      for {set i 1} {$i < [llength $positions]} {incr i} {
        set point [expr {([lindex $positions $i] + [lindex $positions [expr {$i - 1}]]) / 2}]
        if {$point > $rx0 && $point < $rx1} {
          lappend points $point
        }
      }
      set distance 0.0
      foreach point $points {
        set nearest inf
        foreach position $positions {
          set nearest [expr {min($nearest, abs($position - $point))}]
        }
        set distance [expr {max($distance, $nearest)}]
      }
    }
    set worst [expr {max($worst, $distance)}]
    if {$distance > 30.0} {
      incr far_rows
    }
  }
}
check {$far_rows == 0} [format "every site of %d rows within 30 um of a tap on both wells (worst %.1f um)" \
  [llength [$block getRows]] $worst]

# Pins
puts "Pins"
set order {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend order $line
  }
}
close $file
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set clock_pins {core_clk lite_clk}
set placed 0
set wrong_side {}
set wrong_half {}
set wrong_layer {}
set last {S -1e9 W -1e9}
set out_of_order {}
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach entry $order {
  lassign $entry edge name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq "" || [llength [$bterm getBPins]] == 0} {
    lappend wrong_side $name
    continue
  }
  incr placed
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  if {$edge eq "S"} {
    set on_edge [expr {abs([um [$shape yMin]] - $die_y0) < 1e-6}]
    set along $x
    set half_ok [expr {[string match s_axis_* $name] ? $x < $middle_x : $x > $middle_x}]
    set direction VERTICAL
  } else {
    set on_edge [expr {abs([um [$shape xMin]] - $die_x0) < 1e-6}]
    set along $y
    set half_ok [expr {$name in $clock_pins ? abs($y - $middle_y) < 5.0 : $y < $middle_y}]
    set direction HORIZONTAL
  }
  if {!$on_edge} {
    lappend wrong_side $name
  }
  if {!$half_ok} {
    lappend wrong_half $name
  }
  if {[$layer getDirection] ne $direction || [$layer getRoutingLevel] > $max_level} {
    lappend wrong_layer $name
  }
  if {$along <= [dict get $last $edge]} {
    lappend out_of_order $name
  }
  dict set last $edge $along
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
check {$placed == [llength $order] && $placed == $ports} "$placed of $ports ports placed from the order file"
check {[llength $wrong_side] == 0} "pins on their edges [lrange $wrong_side 0 4]"
check {[llength $wrong_half] == 0} "ingress west, egress east, register port south of the clocks at the middle [lrange $wrong_half 0 4]"
check {[llength $out_of_order] == 0} "pins in the file's order along each edge [lrange $out_of_order 0 4]"
check {[llength $wrong_layer] == 0} "pins on preferred layers up to $::env(MAX_ROUTING_LAYER) [lrange $wrong_layer 0 4]"

# Routing layers
puts "Layers"
check {$::env(MIN_ROUTING_LAYER) in {M1 M2} && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
set signal_special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer_name [[$shape getTechLayer] getName]
      if {[$net getSigType] in {POWER GROUND}} {
        dict set supply_layers [$net getName] $layer_name 1
      } elseif {$layer_name in {M8 M9}} {
        lappend signal_special [$net getName]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $net_name] ? [dict keys [dict get $supply_layers $net_name]] : {}}]
  check {"M8" in $layers && "M9" in $layers} "$net_name grid on [lsort $layers]"
}
check {[llength $signal_special] == 0} "only supplies on M8 and M9"

# Scan chains
puts "Scan chains"
set chains {}
set file [open $::env(SCAN_CHAINS_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
    set flops {}
  } elseif {$line eq "end"} {
    dict set chains $chain [list $clock $length $flops]
  } elseif {![regexp {^\s*(#|$)} $line]} {
    lappend flops $line
  }
}
close $file
set core_lengths {}
set core_ok 1
dict for {chain entry} $chains {
  lassign $entry clock length flops
  if {$chain < 15} {
    lappend core_lengths [llength $flops]
    if {$clock ne "core_clk"} {
      set core_ok 0
    }
  }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
check {[dict size $chains] == 16 && [llength $core_lengths] == 15 && $core_ok} "15 core chains and one more"
check {($longest - $shortest) <= 0.01 * $longest} "core chains balanced within 1% ($shortest to $longest)"
check {[dict exists $chains 15] && [lindex [dict get $chains 15] 0] eq "lite_clk"} \
  "chain 15 on lite_clk alone ([expr {[dict exists $chains 15] ? [llength [lindex [dict get $chains 15] 2]] : 0}] flops)"

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
          set input [$inst findITerm A]
        }
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find what drives a net, through buffers and inverter pairs
# Repair may buffer a chain's nets, so an SI is traced back to the flop or
# port that feeds it. An odd number of inverters counts as a break.
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set inverted [expr {$inverted ^ [regexp {INV} $master_name]}]
      set net [[$inst findITerm A] getNet]
      continue
    }
    # Pass the AND that lets a chain end through only while scan_en is high
    if {[regexp {^AND2} $master_name] && [source_of [[$inst findITerm B] getNet]] eq "scan_en"} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [expr {$inverted ? "" : "[$inst getName]/[[$driver getMTerm] getName]"}]
  }
  return ""
}

set broken {}
set wrong_domain {}
set sync_ends {}
set listed 0
dict for {chain entry} $chains {
  lassign $entry clock length flops
  set previous "scan_in\[$chain\]"
  foreach name $flops {
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      lappend broken $name
      set previous ""
      continue
    }
    if {[string map {\\ {}} [source_of [[$inst findITerm SI] getNet]]] ne $previous || [source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend broken $name
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      lappend wrong_domain $name
    }
    set previous "$name/QN"
  }
  if {[string map {\\ {}} [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]] ne $previous} {
    lappend broken "scan_out\[$chain\]"
  }
  if {[string match *reset_sync* [lindex $flops end]]} {
    lappend sync_ends $chain
  }
}
set scan_flops 0
set ungated {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[string match ICG* $master_name] && [source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend ungated [$inst getName]
  }
}
check {$listed == $scan_flops} "$listed of $scan_flops scan flops in the chains"
check {[llength $broken] == 0} "chains stitched from scan_in through SI and QN to scan_out [lrange $broken 0 4]"
check {[llength $wrong_domain] == 0} "each chain within its clock domain [lrange $wrong_domain 0 4]"
check {[llength $sync_ends] == 0} "no chain ends on a reset synchronizer $sync_ends"
check {[llength $ungated] == 0} "every clock gate takes scan_en on SE [lrange $ungated 0 4]"

if {$failures > 0} {
  puts "Floorplan check failed: $failures item(s)."
  exit 1
}
puts "Floorplan check passed."
