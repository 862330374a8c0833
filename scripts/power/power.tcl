# Standard-cell power of one workload

set workload $::env(POWER_WORKLOAD)
set folder $::env(POWER_DIR)/$workload
set activity $folder/activity.saif
set results $folder/power.txt
set scope {saponite_r2c_tb dut}
file delete -force $results $folder/activity_pins.saif $folder/split.txt $folder/units.txt

# Report a failure and stop
proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] split.tcl]

# Escape a name for the activity file
proc saif_name {name} {
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}
}

if {![file exists $activity]} {
  fail "$activity is missing"
}

# Read the simulated activity of each net of the block
puts "power: $workload activity from $activity"
set file [open $activity]
set nets [dict create]
set duration 0
set path {}
while {[gets $file line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (.*)$} $line -> name]} {
    lappend path $name
  } elseif {$line eq "(NET"} {
    lappend path NET
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {$path eq [concat $scope NET]} {
    if {![regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX (\d+)\).*)\)$} $line -> name times unknown]} {
      fail "unreadable line in $activity: $line"
    }
    dict set nets [string map {\\ {}} $name] [list $times $unknown]
  }
}
close $file
if {$duration == 0 || [dict size $nets] == 0} {
  fail "no net activity under [join $scope /] in $activity"
}
puts "power: [dict size $nets] nets over [expr {$duration / 1000.0}] ns"

# Read the design at the typical corner
# The routed design takes its extracted parasitics and its clock tree. The
# placed design estimates its parasitics from the placement and keeps the
# clocks ideal, because each unbuffered gate drives its whole unit and the
# slew on those nets would swell the registers' internal power.
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
switch $stage {
  final { set database $::env(POWER_FINAL_DIR)/6_final.odb }
  place { set database $::env(POWER_FINAL_DIR)/3_place.odb }
  default { fail "unknown stage $stage" }
}
if {![file exists $database]} {
  fail "$database is missing"
}
read_db $database
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
set block [ord::get_db_block]
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_FINAL_DIR)/6_final.spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# Check that the parasitics belong to this layout
# At placement the estimate leaves out the clock nets, which stay ideal,
# and the nets held constant (the scan enable tree under case analysis,
# the tie cells) or without loads, so a driver counts as missing there
# only if its net toggles in the simulation, has loads and is no clock.
# At every stage an output with no load has no wire to extract, as the
# unused spare cells' outputs have none.
report_parasitic_annotation -report_unannotated > $folder/parasitics.rpt
set file [open $folder/parasitics.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no driver count in $folder/parasitics.rpt"
}
set excused 0
foreach line [lrange [split $text \n] 1 end] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [regexp {^Found} $pin_name] || $stage eq "place"} {
    continue
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
  }
  if {$loads == 0} {
    incr excused
  }
}
if {$excused > 0} {
  puts "power: $excused unannotated drivers have no load"
  set unannotated [expr {$unannotated - $excused}]
}
if {$stage eq "place"} {
  set excused 0
  foreach line [lrange [split $text \n] 1 end] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [regexp {^Found} $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set key [expr {$net eq "" ? "" : [string map {\\ {}} [get_full_name $net]]}]
    set toggles 1
    if {$key ne "" && [dict exists $nets $key] && [regexp {\(TC (\d+)\)} [lindex [dict get $nets $key] 0] -> count]} {
      set toggles $count
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    if {$toggles == 0 || $loads == 0 || [regexp {/GCLK$|^(core_clk|lite_clk)$} $pin_name]} {
      incr excused
    }
  }
  puts "power: $excused unannotated drivers are clocks or constant at placement"
  set unannotated [expr {$unannotated - $excused}]
}
set signal_nets [llength [lsearch -all -not -regexp [lmap net [$block getNets] {$net getSigType}] {POWER|GROUND}]]
if {$unannotated > 0.01 * $signal_nets} {
  fail "$unannotated of $signal_nets nets have no parasitics"
}
puts "power: $stage design $database, parasitics on all but $unannotated of $signal_nets nets"

# Give every pin its net's activity
# The simulator records nets, and the timer matches a file's entries to
# pins, so the file is written again with each instance and its pins.
set pin_file [open $folder/activity_pins.saif w]
puts $pin_file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $pin_file "(TIMESCALE 1 ps)\n(DURATION $duration)"
foreach name $scope {
  puts $pin_file "(INSTANCE $name"
}
puts $pin_file "(NET"
foreach bterm [$block getBTerms] {
  set key [string map {\\ {}} [[$bterm getNet] getName]]
  if {[dict exists $nets $key]} {
    puts $pin_file "([saif_name [$bterm getName]] [lindex [dict get $nets $key] 0])"
  }
}
puts $pin_file ")"
set unknown_pins 0
set partly_unknown_pins 0
foreach inst [$block getInsts] {
  set lines {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set key [string map {\\ {}} [$net getName]]
    if {![dict exists $nets $key]} {
      continue
    }
    lassign [dict get $nets $key] times unknown
    lappend lines "([saif_name [[$iterm getMTerm] getName]] $times)"
    if {$unknown == $duration} {
      incr unknown_pins
    } elseif {$unknown > 0} {
      incr partly_unknown_pins
    }
  }
  if {[llength $lines] > 0} {
    puts $pin_file "(INSTANCE [saif_name [$inst getName]]\n(NET\n[join $lines \n]\n)\n)"
  }
}
puts $pin_file [string repeat ")\n" [expr {[llength $scope] + 1}]]
close $pin_file
read_saif -scope [join $scope /] $folder/activity_pins.saif

# Count the pins that got their activity from the simulation
report_activity_annotation > $folder/annotation.rpt
set pins 0
set simulated 0
set file [open $folder/annotation.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
    incr pins $count
    if {$source eq "saif"} {
      set simulated $count
    }
  }
}
close $file
if {$pins == 0} {
  fail "no pin count in $folder/annotation.rpt"
}

# Report the power by group, macros apart
report_power -digits 4 > $folder/power.rpt
set file [open $folder/power.rpt]
set groups [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^(\w+)\s+(\S+e\S+)\s+(\S+e\S+)\s+(\S+e\S+)\s+(\S+e\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
}
close $file
foreach group {Total Macro} {
  if {![dict exists $groups $group]} {
    fail "no $group line in $folder/power.rpt"
  }
}
set values [dict create]
foreach part {internal switching leakage total} {
  set cells [expr {[dict get $groups Total $part] - [dict get $groups Macro $part]}]
  dict set values ${part}_mw [format %.4f [expr {$cells * 1000.0}]]
}
dict set values macro_liberty_mw [format %.4f [expr {[dict get $groups Macro total] * 1000.0}]]
dict set values pins $pins
dict set values simulated_pins $simulated
dict set values unknown_pins $unknown_pins
dict set values partly_unknown_pins $partly_unknown_pins
dict set values window_ns [expr {$duration / 1000.0}]

# Measure each macro's accesses a cycle from its select pin
# ce_in is high for one cycle of every access, so its share of high time
# over the window is the rate.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm ce_in] getNet]
  set key [string map {\\ {}} [$net getName]]
  if {![dict exists $nets $key] || ![regexp {\(T1 (\d+)\)} [lindex [dict get $nets $key] 0] -> high]} {
    fail "no activity of [$inst getName]/ce_in, so no access rate"
  }
  dict set values "access [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]" \
    [format %.4f [expr {double($high) / $duration}]]
}

# Split the power by unit and class
set counts [split_power $block $folder/units.txt $folder/split.txt]
puts [format "power: %s split over %d named cells, %d clock cells above and %d below the gates, %d cells by output pin, %d by fan-out, %d by fan-in, %d driving nothing" \
        $workload [dict get $counts named] [dict get $counts clock_above] [dict get $counts clock_below] \
        [dict get $counts port] [dict get $counts fanout] [dict get $counts fanin] [dict get $counts unconnected]]

# Write the figures
set file [open $results w]
dict for {key value} $values {
  puts $file [list $key $value]
}
close $file
puts [format "power: %s standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %d of %d pins simulated" \
        $workload [dict get $values total_mw] [dict get $values internal_mw] [dict get $values switching_mw] \
        [dict get $values leakage_mw] $simulated $pins]
