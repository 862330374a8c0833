# Pin placement from the pin order file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Read the order file
set order {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  dict lappend order $edge $name
}
close $file

# Check that the file names every port once
set listed [concat [dict get $order S] [dict get $order W]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 710 "Port [$bterm getName] is missing from the pin order file."
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 715 "The pin order file names a port twice."
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer value vertical} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# Keep pins this far from the die corners
set corner_clearance 3.0

# Place the south edge
# The 644 bus pins alternate between M3 and M5, so pins on one layer stand
# two pitches apart, over 0.7 um (15 M5 or 20 M3 tracks) on this block.
# Ingress fills the west half and egress the east half, each at an even
# pitch, so that every byte lane enters beside the logic that registers it.
set south_layers {M5 M3}
set middle [expr {($die_x0 + $die_x1) / 2}]
set halves [list \
  s_axis_ [list [expr {$die_x0 + $corner_clearance}] [expr {$middle - 0.5}]] \
  m_axi_ [list [expr {$middle + 0.5}] [expr {$die_x1 - $corner_clearance}]]]
set index 0
foreach {prefix span} $halves {
  set names [lsearch -all -inline -glob [dict get $order S] "$prefix*"]
  lassign $span x0 x1
  set pitch [expr {($x1 - $x0) / ([llength $names] - 1)}]
  if {$pitch < 0.25} {
    utl::error FLW 716 [format "%s* pins would stand %.3f um apart." $prefix $pitch]
  }
  set position 0
  foreach name $names {
    set layer [lindex $south_layers [expr {$index % 2}]]
    set x [on_track $layer [expr {$x0 + $position * $pitch}] 1]
    place_pin -pin_name $name -layer $layer -location [list $x $die_y0] -force_to_die_boundary
    incr index
    incr position
  }
  utl::info FLW 711 [format "%d %s* pins from %.2f to %.2f um, pitch %.3f um." \
    [llength $names] $prefix $x0 $x1 $pitch]
}
if {$index != [llength [dict get $order S]]} {
  utl::error FLW 712 "South pins outside the s_axis_ and m_axi_ groups."
}

# Place the west edge
# The register, reset and scan pins rise from the south-west corner on M4
# and M6 at 0.4 um, or at WEST_PIN_PITCH, which keeps them below the macro
# rows of the west half. The two clock pins stand at the middle of the
# edge on M6, which runs over the macros.
set west_layers {M4 M6}
set west_pitch 0.4
if {[info exists ::env(WEST_PIN_PITCH)]} {
  set west_pitch $::env(WEST_PIN_PITCH)
}
set clock_pins {core_clk lite_clk}
set lowest_macro $die_y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK" && double([$box xMin]) / $dbu < $middle} {
    set lowest_macro [expr {min($lowest_macro, double([$box yMin]) / $dbu)}]
  }
}
set index 0
foreach name [dict get $order W] {
  if {$name in $clock_pins} {
    continue
  }
  set layer [lindex $west_layers [expr {$index % 2}]]
  set y [on_track $layer [expr {$die_y0 + $corner_clearance + $index * $west_pitch}] 0]
  if {$y > $lowest_macro - 1.0} {
    utl::error FLW 713 "West pin $name at $y um would stand beside a macro."
  }
  place_pin -pin_name $name -layer $layer -location [list $die_x0 $y] -force_to_die_boundary
  incr index
}
set y_middle [expr {($die_y0 + $die_y1) / 2}]
set offset -1.28
foreach name $clock_pins {
  set y [on_track M6 [expr {$y_middle + $offset}] 0]
  place_pin -pin_name $name -layer M6 -location [list $die_x0 $y] -force_to_die_boundary
  set offset [expr {$offset + 2.56}]
}
utl::info FLW 714 [format "%d west pins up to %.2f um, clocks at %.2f um." $index \
  [expr {$die_y0 + $corner_clearance + ($index - 1) * $west_pitch}] $y_middle]
