# Spare cell check

set design $::env(CHECK_DESIGN)
set reach_um $::env(SPARE_REACH)
puts "check_spares: reading $design"
read_db $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0

# Gather the islands
# Every spare cell is named spare_NNN_KIND, and an island's centre is the
# middle of its cells' box.
set boxes [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  lappend spares $inst
  set box [$inst getBBox]
  if {[dict exists $boxes $island]} {
    lassign [dict get $boxes $island] x0 y0 x1 y1
    dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set centres {}
dict for {island box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
puts "check_spares: [llength $spares] spare cells in [llength $centres] islands"
if {[llength $centres] == 0} {
  puts "check_spares: FAIL the layout has no spare cells"
  exit 1
}

# Bin the island centres for the distance search
set bin [expr {20.0 * $dbu}]
set bins [dict create]
foreach centre $centres {
  lassign $centre x y
  dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $centre
}
proc nearest {x y} {
  set best inf
  set column [expr {int($x / $::bin)}]
  set line [expr {int($y / $::bin)}]
  for {set ring 0} {$ring < 20} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $::bins "$i $j"]} {
          continue
        }
        foreach centre [dict get $::bins "$i $j"] {
          set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
      }
    }
    if {$best <= $ring * $::bin} {
      break
    }
  }
  return $best
}

# Measure every logic cell's distance to its nearest island
# Taps, fillers, decaps and macros are left out, since no change is made
# from them.
set reach [expr {$reach_um * $dbu}]
set logic 0
set far 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
  if {$distance > $reach} {
    incr far
    if {$far <= 5} {
      puts [format "check_spares: %s lies %.1f um from the nearest island" [$inst getName] [expr {$distance / $dbu}]]
    }
  }
}
puts [format "check_spares: %d logic cells, the furthest %.1f um from an island (%s), reach %.1f um" \
  $logic [expr {$worst / $dbu}] $worst_name $reach_um]
if {$far > 0} {
  puts "check_spares: FAIL $far logic cells lie beyond the reach of every island"
  incr failed
}

# Check that no spare input floats
# An unused spare's inputs sit on its island's tie cell, and a used one's
# on the nets that the change gave it, so every input must be on a net
# that a cell drives.
set floating 0
set inputs 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL" && $net ne ""} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set driven 1
      }
    }
    if {!$driven} {
      incr floating
      if {$floating <= 5} {
        puts "check_spares: [$inst getName]/[[$iterm getMTerm] getName] floats"
      }
    }
  }
}
puts "check_spares: $inputs spare inputs, $floating floating"
if {$floating > 0} {
  puts "check_spares: FAIL $floating spare inputs float"
  incr failed
}

# Check that every spare flop has a clock
set unclocked 0
foreach inst $spares {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && $clock ne "" && ([$clock getNet] eq "NULL" || [$clock getNet] eq "")} {
    incr unclocked
    puts "check_spares: [$inst getName] has no clock"
  }
}
if {$unclocked > 0} {
  puts "check_spares: FAIL $unclocked spare flops have no clock"
  incr failed
}

if {$failed > 0} {
  puts "check_spares: FAIL"
  exit 1
}
puts "check_spares: PASS"
