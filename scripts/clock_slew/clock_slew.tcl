# Clock-path slew of the final layout

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set folder $::env(SLEW_DIR)
set final_dir $::env(SLEW_FINAL_DIR)
set sdc_file $::env(DESIGN_HOME)/constraints/saponite_r2c_$mode.sdc
if {[info exists ::env(SLEW_SDC)]} {
  set sdc_file $::env(SLEW_SDC)
}
file mkdir $folder
set report_file $folder/${mode}_$corner.txt
file delete -force $report_file

# Report a failure and stop
proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

# Take the limit that the level's constraints set on clock paths
if {![info exists ::env(CLOCK_PATH_SLEW)]} {
  fail "the level sets no clock-path slew limit (CLOCK_PATH_SLEW)"
}
set limit $::env(CLOCK_PATH_SLEW)

# Read the final layout at the corner, with its parasitics
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach path [list $final_dir/6_final.odb $final_dir/6_final.spef] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
read_db $final_dir/6_final.odb
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $final_dir/6_final.spef
puts "clock_slew: $mode at $corner, limit $limit ps"

# Walk each tree from its port
# Every pin on the tree is read: the inputs and outputs of buffers,
# inverters and gates, and the clock pins of registers and macros.
source $::env(DESIGN_HOME)/flow/clock_tree.tcl
set block [ord::get_db_block]
set nets {}
foreach port {core_clk lite_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  lappend nets [$bterm getNet]
}
set pins 0
set over {}
set worst 0.0
set worst_pin ""

# Read one pin's slew against the limit
proc read_pin {name} {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew eq ""} {
    fail "no slew at $name"
  }
  incr ::pins
  if {$slew > $::worst} {
    set ::worst $slew
    set ::worst_pin $name
  }
  if {$slew > $::limit} {
    lappend ::over [format "%.1f %s" $slew $name]
  }
}

foreach entry [clock_tree_pins $nets] {
  lassign $entry inst pin kind output
  read_pin "[$inst getName]/$pin"
  if {$output ne ""} {
    read_pin "[$inst getName]/$output"
  }
}
if {$pins < 1000} {
  fail "only $pins clock pins found"
}

# Write the result
set file [open $report_file w]
puts $file [format "%s %s pins %d worst %.1f ps at %s limit %s over %d" $mode $corner $pins $worst $worst_pin $limit [llength $over]]
foreach line $over {
  puts $file $line
}
close $file
puts [format "clock_slew: %s at %s, %d pins, worst %.1f ps at %s, %d over %s ps" \
  $mode $corner $pins $worst $worst_pin [llength $over] $limit]
if {[llength $over] > 0} {
  puts "clock_slew: FAIL [llength $over] clock pins over the limit, see $report_file"
  exit 1
}
