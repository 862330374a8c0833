# Static IR drop of one workload

set workload $::env(POWER_WORKLOAD)
set folder $::env(POWER_DIR)/$workload
set results $folder/ir.txt
set scope saponite_r2c_tb/dut
set supply $::env(TC_VOLTAGE)
file delete -force $results

# Report a failure and stop
proc fail {message} {
  puts "ir: FAIL $message"
  exit 1
}

# Read a whole file
proc read_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read the macro estimates from the sign-off limits
set limits [read_file $::env(POWER_LIMITS)]
set estimates [dict create]
foreach {-> master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set estimates $master $milliwatts
}
if {[dict size $estimates] == 0} {
  fail "no macro_mw figures in $::env(POWER_LIMITS)"
}

# Read the access rates that the power run measured
set power [dict create]
foreach line [split [string trim [read_file $folder/power.txt]] \n] {
  dict set power {*}$line
}
foreach key {total_mw simulated_pins} {
  if {![dict exists $power $key]} {
    fail "no $key in $folder/power.txt"
  }
}

# Read the routed design at the typical corner with the workload's activity
read_db $::env(POWER_FINAL_DIR)/6_final.odb
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_FINAL_DIR)/6_final.spef
read_saif -scope $scope $folder/activity_pins.saif
set block [ord::get_db_block]

# Check that the activity still fits the database
report_activity_annotation > $folder/ir_annotation.rpt
if {![regexp -line {^saif\s+(\d+)$} [read_file $folder/ir_annotation.rpt] -> simulated]
    || $simulated != [dict get $power simulated_pins]} {
  fail "the activity annotates other pins than in the power run, so the database has changed"
}

# Give the macros the estimates
# The figures hold at one access a cycle. Full load takes them as they
# stand, and the other workloads scale them by the measured access rate.
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $estimates $master]} {
    fail "no power estimate for $master"
  }
  if {$workload eq $::env(POWER_FULL_LOAD)} {
    set rate 1.0
  } elseif {[dict exists $power "access $name $master"]} {
    set rate [dict get $power "access $name $master"]
  } else {
    fail "no access rate of $name in $folder/power.txt"
  }
  set milliwatts [expr {[dict get $estimates $master] * $rate}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
  set macro_mw [expr {$macro_mw + $milliwatts}]
}
puts [format "ir: %s cells %.3f mW, macros %.3f mW (estimate)" $workload [dict get $power total_mw] $macro_mw]

# Give M8 and M9 a resistance
# The kit's LEF has none for them, and the analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Feed each rail at the bump points on the M9 straps
# Each source is a 1 um square on its strap, inside the strap's width.
set points [dict create VDD {} VSS {}]
set rail ""
foreach line [split [read_file $::env(POWER_FINAL_DIR)/bump_sources.toml] \n] {
  if {[regexp {^sources\.(\w+) = \[} $line -> rail]} {
    continue
  }
  if {[regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    if {![dict exists $points $rail] || $layer ne "M9"} {
      fail "unexpected source in bump_sources.toml: $line"
    }
    dict lappend points $rail [list $x $y]
  }
}
foreach {rail volts} [list VDD $supply VSS 0.0] {
  if {[llength [dict get $points $rail]] == 0} {
    fail "no $rail sources in bump_sources.toml"
  }
  set file [open $folder/$rail.vsrc w]
  foreach point [dict get $points $rail] {
    puts $file "[join $point {, }], 1.0, $volts"
  }
  close $file
  puts "ir: $workload $rail fed at [llength [dict get $points $rail]] points"
}

# Read the unit of every attributed cell
set unit_of [dict create]
foreach line [split [string trim [read_file $folder/units.txt]] \n] {
  lassign $line name unit
  if {$unit ne "unconnected"} {
    dict set unit_of $name $unit
  }
}
set places {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $unit_of $name]} {
    set box [$inst getBBox]
    lappend places [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $unit_of $name]]
  }
}
if {[llength $places] == 0} {
  fail "no attributed cell in $folder/units.txt matches the database"
}
set micron [$block getDbUnitsPerMicron]

# Name the unit of the attributed cell nearest to a point in um
proc nearest_unit {x y} {
  global places micron
  set x [expr {$x * $micron}]
  set y [expr {$y * $micron}]
  set best ""
  foreach place $places {
    lassign $place left bottom right top unit
    set dx [expr {max($left - $x, 0, $x - $right)}]
    set dy [expr {max($bottom - $y, 0, $y - $top)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $unit
    }
  }
  return $found
}

# Analyze each rail and find its worst pins
# The five worst cells are kept, each at its worst pin, with its own unit
# or, for a filler or tap, the unit of the nearest attributed cell.
set worst_count 5
set lines {}
set spots {}
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $folder/$rail.vsrc -voltage_file $folder/$rail.voltage.csv
  set drops [dict create]
  set pins 0
  foreach line [lrange [split [read_file $folder/$rail.voltage.csv] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      continue
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {![dict exists $drops $inst] || $drop > [lindex [dict get $drops $inst] 0]} {
      dict set drops $inst [list $drop [string trim $x] [string trim $y]]
    }
    incr pins
  }
  if {$pins == 0} {
    fail "no voltages in $folder/$rail.voltage.csv"
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {inst entry} $drops {list $inst {*}$entry}]]
  lassign [lindex $ranked 0] -> worst x y
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s %s worst drop %.2f mV (%.3f%%) at %s %s um over %d pins" $workload $rail \
          [expr {$worst * 1000.0}] $percent $x $y $pins]
  lappend lines [list $rail [format %.3f [expr {$worst * 1000.0}]] [format %.4f $percent] $x $y]
  foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign $entry inst drop x y
    set name [string map {\\ {}} $inst]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : [nearest_unit $x $y]}]
    lappend spots [list $rail [format %.3f [expr {$drop * 1000.0}]] $x $y $unit $name]
  }
}

# Write the figures
set file [open $results w]
puts $file [list cells_mw [dict get $power total_mw]]
puts $file [list macros_mw [format %.3f $macro_mw]]
puts $file [list supply_v $supply]
foreach line $lines {
  puts $file [concat rail $line]
}
foreach spot $spots {
  puts $file [concat spot $spot]
}
close $file
