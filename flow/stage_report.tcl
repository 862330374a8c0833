# Timing, clock and area report of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set report $::env(REPORTS_DIR)/$stage.timing.rpt
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Estimate or extract the wires
# The tree stage has only a placement. The global route stage is read
# from its saved guides, or routed again where the database has none, and
# a routed stage is extracted, and its parasitics read at both corners.
if {[string match 4_* $stage]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  if {[catch {estimate_parasitics -global_routing}]} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$stage.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$stage.spef
  }
}
puts "Reporting $stage to $report."

# Summary figures at each corner
set file [open $report w]
puts $file "Stage $stage"
close $file
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set line [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner $setup $tns $hold]
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

# Worst paths, ends, clocks and limits
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Worst clock slew
# The tree is followed from the clock ports through buffers, inverters
# and clock gates, and every input on it is read. Registers and macros
# are the sinks, which sign-off holds to its limit. The slow corner gives
# the worst figure.
source $::env(DESIGN_HOME)/flow/clock_tree.tcl
set block [ord::get_db_block]
set nets {}
foreach port {core_clk lite_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set worst {tree {0.0 "" 0} sink {0.0 "" 0}}
foreach entry [clock_tree_pins $nets] {
  lassign $entry inst pin kind
  set pin_name "[$inst getName]/$pin"
  set slew [get_property [get_pins $pin_name] slew_max]
  lassign [dict get $worst $kind] value name count
  incr count
  if {$slew > $value} {
    set value $slew
    set name $pin_name
  }
  dict set worst $kind [list $value $name $count]
}
set file [open $report a]
foreach kind {sink tree} {
  lassign [dict get $worst $kind] value name count
  set line [format "clock slew at %d %s pins, worst %.1f ps at %s" $count \
    [expr {$kind eq "sink" ? "register and macro" : "tree"}] $value $name]
  puts $line
  puts $file $line
}
close $file

# Write the DEF for the picture
write_def $::env(OBJECTS_DIR)/$stage.def
