# Placed design check

set design_home [file normalize [file dirname [info script]]/..]
set failures 0
set listed 8

# Print a finding and count it
proc finding {message} {
  puts "  FAIL  $message"
  incr ::failures
}

# Format the first names of a list, and how many more there are
proc listing {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange $names 0 [expr {$::listed - 1}]]
  if {[llength $names] > $::listed} {
    lappend shown "and [expr {[llength $names] - $::listed}] more"
  }
  return ": [join $shown {, }]"
}

# Read the placed design and the slow corner
set design $::env(RESULTS_DIR)/3_place.odb
puts "Checking $design"
read_db $design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read each mode's constraints, counting the warnings
# A warning while the SDC is read most often means that a name matches
# nothing, so the constraint is lost without an error.
puts "Constraints"
set modes {func scan_shift}
foreach mode $modes {
  set sdc $design_home/constraints/saponite_r2c_$mode.sdc
  set log ""
  if {[catch {with_output_to_variable log { read_sdc -mode $mode $sdc }} message]} {
    finding "$mode: [file tail $sdc] stopped: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING[^\n]*} $log]
  foreach warning $warnings {
    finding "$mode: $warning"
  }
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
  puts "  read  $mode from [file tail $sdc], [llength $warnings] warning(s)"
}

# Find unconstrained endpoints, unclocked registers and loops in each mode
foreach mode $modes {
  set_mode $mode
  set log ""
  with_output_to_variable log {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
  }
  set message ""
  set names {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*?)\.?$} $line -> text]} {
      if {$message ne ""} {
        finding "$mode: $message[listing $names]"
      }
      set message $text
      set names {}
    } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
      lappend names $name
    }
  }
  if {$message ne ""} {
    finding "$mode: $message[listing $names]"
  } elseif {!$clean} {
    finding "$mode: check_setup failed without a warning"
  }
  puts "  timed $mode, every endpoint constrained: [expr {$clean ? "yes" : "no"}]"
}

# Macros
puts "Macros"
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  finding "no macro found"
}

# Check that each macro is fixed inside the core, on the grid and turned
# only as its LEF symmetry allows
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    finding "$name is not placed"
    continue
  }
  if {![$inst isFixed]} {
    finding "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    finding "$name is off the manufacturing grid at $x $y"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  if {$orient ni $allowed} {
    finding "$name turned $orient, which [$master getName] does not allow"
  }
}

# Find macros that overlap each other
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "  found $count macros"

# Check the cells' legality, also against the macros
if {[catch {check_placement -verbose} message]} {
  finding "illegal placement: $message"
}
puts "  checked the placement of [llength [$block getInsts]] instances"

# Supplies
puts "Supplies"
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] < 2} {
  finding "the design has [llength $supply_nets] supply nets"
}

# Find supply pins left open or tied to the wrong supply
set open {}
set crossed {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $type} {
      lappend crossed "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  finding "[llength $open] supply pin(s) unconnected[listing $open]"
}
if {[llength $crossed] > 0} {
  finding "[llength $crossed] supply pin(s) on the other supply[listing $crossed]"
}
puts "  checked $pins supply pins"

# Check that each supply net's shapes and pins form one grid
foreach net $supply_nets {
  if {[catch {check_power_grid -net [$net getName]} message]} {
    finding "[$net getName] grid: $message"
  }
}

if {$failures > 0} {
  puts "Placement check failed: $failures finding(s)."
  exit 1
}
puts "Placement check passed."
