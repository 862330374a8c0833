# Abstract read back against the routed DEF

# Read the kit, the abstract and the routed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef -library $lef
}
set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$::env(VIEWS_DIR)/lef/saponite_r2c.lef"}]
read_lef -library $lef_file
read_def $::env(VIEWS_SOURCE)/6_final.def
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster saponite_r2c]
if {$master eq "NULL"} {
  error "$lef_file holds no macro saponite_r2c."
}
set failures 0
proc fail {message} {
  global failures
  puts "check_lef: $message"
  incr failures
}

# Compare the outline
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die does not start at the origin"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "the abstract is [$master getWidth] x [$master getHeight], the die $width x $height"
}

# Name the edge that a pin shape touches
proc edge_of {box} {
  global width height
  set edges {}
  if {[lindex $box 0] == 0} { lappend edges W }
  if {[lindex $box 2] == $width} { lappend edges E }
  if {[lindex $box 1] == 0} { lappend edges S }
  if {[lindex $box 3] == $height} { lappend edges N }
  return [join $edges ""]
}

# Collect the abstract's pins
set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}

# Compare every signal pin's layer, edge and shape with the DEF
set compared 0
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $abstract $name]} {
    fail "$name is missing from the abstract"
    continue
  }
  lassign [dict get $abstract $name] type lef_shapes
  dict unset abstract $name
  if {$type ne "SIGNAL"} {
    fail "$name is a $type pin in the abstract"
  }
  if {$shapes ne $lef_shapes} {
    fail "$name is $lef_shapes in the abstract, $shapes in the DEF"
    continue
  }
  foreach shape $shapes {
    set edge [edge_of [lrange $shape 1 4]]
    if {[string length $edge] != 1} {
      fail "$name touches edges '$edge'"
    }
    dict incr edges "[lindex $shape 0] $edge"
  }
  incr compared
}
puts "check_lef: $compared signal pins equal in name, layer, edge and shape"
dict for {key count} $edges {
  puts "check_lef:   $key $count"
}

# Read the bump feed points
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set input [open $::env(VIEWS_SOURCE)/bump_sources.toml]
set points {}
set net_name ""
foreach line [split [read $input] \n] {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
    continue
  }
  if {[regexp {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> x y]} {
    dict lappend points $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $input

# Check the supply pins on the straps under the bumps
# Every pin shape must lie on a strap of its net in the DEF, and every
# feed point must fall in an M9 pin of its net.
foreach {net_name type} {VDD POWER VSS GROUND} {
  if {![dict exists $abstract $net_name]} {
    fail "the abstract has no $net_name pin"
    continue
  }
  lassign [dict get $abstract $net_name] lef_type shapes
  dict unset abstract $net_name
  if {$lef_type ne $type} {
    fail "$net_name is a $lef_type pin in the abstract"
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set layers {M8 0 M9 0}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni {M8 M9}} {
      fail "$net_name has a pin on $layer"
      continue
    }
    dict incr layers $layer
    set on_strap 0
    foreach strap $straps {
      lassign $strap strap_layer sx0 sy0 sx1 sy1
      if {$strap_layer eq $layer && $x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail "$net_name pin $shape lies on no $layer strap of $net_name"
    }
  }
  if {![dict exists $points $net_name]} {
    fail "bump_sources.toml has no feed point of $net_name"
    continue
  }
  set covered 0
  foreach point [dict get $points $net_name] {
    lassign $point x y
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr covered
        break
      }
    }
  }
  set total [llength [dict get $points $net_name]]
  if {$covered != $total || [dict get $layers M8] == 0 || [dict get $layers M9] == 0} {
    fail "$net_name: $covered of $total feed points under its M9 pins, [dict get $layers M9] M9 and [dict get $layers M8] M8 pins"
  }
  puts "check_lef: $net_name [dict get $layers M9] pins on M9 and [dict get $layers M8] on M8, $covered of $total feed points under them"
}
foreach name [dict keys $abstract] {
  fail "$name is in the abstract but not a pin of the DEF"
}

# Check the obstructions over the block
set covering {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covering [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covering} {
    fail "no obstruction covers the block on $layer"
  }
}
foreach layer {M8 M9} {
  if {$layer in $covering} {
    fail "an obstruction covers the whole block on $layer, over the supply pins"
  }
}
puts "check_lef: obstructions cover the block on [join [lsort -unique $covering] { }]"

if {$failures} {
  error "check_lef: FAIL $failures differences between $lef_file and the DEF"
}
puts "check_lef: passed"
