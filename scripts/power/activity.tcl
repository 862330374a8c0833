# Gate-level activity of the power workloads

package require json

set design_home $::env(DESIGN_HOME)
set folder $::env(POWER_DIR)
set netlist $::env(POWER_NETLIST)
set workloads $::env(POWER_WORKLOADS)

# Report a failure and stop
proc fail {message} {
  puts "activity: FAIL $message"
  exit 1
}

# Read a whole file
proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Write a whole file
proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Fill in a command line from the make include
proc command_line {template values} {
  set line [string map $values $template]
  if {[regexp {@[A-Z]+@} $line word]} {
    fail "no value for $word in the simulator's command line"
  }
  return $line
}

# Run the simulator, keeping its output and the way it ended
# A run that hangs is stopped after a quarter of an hour and then fails.
proc simulate {name line log status} {
  file delete -force $status
  set start [clock seconds]
  set code [catch {exec timeout 900 sh -c "$line > $log 2>&1"}]
  set seconds [expr {[clock seconds] - $start}]
  if {![file exists $status]} {
    fail "$name: the simulator left no status (exit $code), see $log"
  }
  set ended [lindex [split [string trim [read_file $status]] \n] end]
  puts "activity: $name ran $seconds s, ended '$ended'"
  return [list $code $ended]
}

set design_file [expr {[info exists ::env(POWER_DESIGN)] ? $::env(POWER_DESIGN) : "$design_home/design.json"}]
foreach path [list $netlist $design_file] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
file mkdir $folder

# Give the LVT and SLVT cells models of their own
# The kit models only the RVT cells; scripts/cell_models.sh writes renamed
# copies and lists every model, which go into one file here.
set model_folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
if {[catch {exec bash $design_home/scripts/cell_models.sh $model_folder $folder/cells} listing]} {
  fail "no cell models: $listing"
}
set text ""
foreach path [split [string trim $listing] \n] {
  append text [read_file $path] \n
}
write_file $folder/cells.v $text

# Read the instances of the netlist
# Each instance starts on its own line with the cell name and then the
# instance name, as the router writes the netlist.
set design [json::json2dict [read_file $design_file]]
set kinds [dict get $design macros]
set instances [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell written] && $cell ne "module"} {
    dict set instances [string trimleft $written \\] [list $cell $written]
  }
}
close $file

# Sort the macros into columns and the offsets pair
set columns {}
set halves {}
set found [dict create]
dict for {name entry} $instances {
  set cell [lindex $entry 0]
  if {$cell ni $kinds} {
    continue
  }
  if {[regexp {^g_column\[(\d+)\]\.u_column\.u_staging\.u_macro$} $name -> column]} {
    lappend columns $column
  } elseif {[regexp {^u_offsets\.u_offsets_(low|high)\.u_macro$} $name -> half]} {
    lappend halves $half
  } else {
    fail "macro $name ($cell) is neither a staging nor an offsets macro"
  }
  dict set found $cell 1
}
foreach kind $kinds {
  if {![dict exists $found $kind]} {
    fail "no $kind macro in $netlist"
  }
}
set columns [lsort -integer $columns]
set expected {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  lappend expected $column
}
if {[llength $columns] == 0 || $columns ne $expected} {
  fail "staging macros of columns [join $columns {, }] in $netlist, expected 0 upwards with none missing"
}
if {[lsort $halves] ne {high low}} {
  fail "offsets macros '[join $halves {, }]' in $netlist, expected low and high"
}

# Check the egress request bits
# Egress reads one source a column and the offsets last, so the request
# register has exactly one bit more than there are staging macros.
set requests {}
foreach name [dict keys $instances] {
  if {[regexp {^u_egress\.read_request_q\[(\d+)\](\$\S*)?$} $name -> bit]} {
    lappend requests $bit
  }
}
set offsets_source [llength $columns]
if {[lsort -integer $requests] ne [concat $expected $offsets_source]} {
  fail "egress request bits [join [lsort -integer $requests] {, }] do not fit [llength $columns] staging macros"
}

# Refer to an instance of the netlist from the monitor
proc reference {name} {
  set written [lindex [dict get $::instances $name] 1]
  if {[string index $written 0] eq "\\"} {
    append written " "
  }
  return "saponite_r2c_tb.dut.$written"
}

# Refer to the one register of a signal, whatever suffix synthesis gave it
proc register {signal} {
  set matches {}
  foreach name [dict keys $::instances] {
    if {$name eq $signal || [string first "$signal\$" $name] == 0} {
      lappend matches $name
    }
  }
  if {[llength $matches] != 1} {
    fail "[llength $matches] registers of $signal in $::netlist, expected one"
  }
  return [reference [lindex $matches 0]]
}

# Write one select counter
proc counter {label instance macro request returned} {
  set macro [reference $macro]
  set text "  power_select_counter #(.NAME(\"$label\")) $instance (\n"
  append text "    .core_clk   (saponite_r2c_tb.dut.core_clk),\n"
  append text "    .core_rst_n (saponite_r2c_tb.dut.core_rst_n),\n"
  append text "    .macro_clk  ($macro.clk),\n"
  append text "    .ce         ($macro.ce_in),\n"
  append text "    .we         ($macro.we_in),\n"
  append text "    .request_n  ([register $request].QN),\n"
  append text "    .returned_n ([register $returned].QN),\n"
  append text "    .waiting_n  ([register {u_egress.request_valid[3]}].QN)\n"
  append text "  );\n\n"
  return $text
}

# Write the monitor's select counters, the columns first
set text "// Macro select counters\n\nmodule power_select_counters;\n\n"
append text "  timeunit 1ps;\n  timeprecision 1ps;\n\n"
foreach column $columns {
  append text [counter "column $column" u_column_$column "g_column\[$column\].u_column.u_staging.u_macro" \
                 "u_egress.read_request_q\[$column\]" "g_column\[$column\].u_column.read_returning"]
}
foreach half {low high} {
  append text [counter "offsets $half" u_offsets_$half u_offsets.u_offsets_$half.u_macro \
                 "u_egress.read_request_q\[$offsets_source\]" u_offsets.read_returning]
}
append text "endmodule\n"
write_file $folder/power_select_counters.sv $text
set macros [expr {[llength $columns] + 2}]
puts "activity: select counters of $macros macros, [llength $columns] columns and the offsets pair"

# List the sources
set sources [lsort [glob $design_home/sim/*.v]]
if {[info exists ::env(SIM_MODELS)]} {
  lappend sources {*}$::env(SIM_MODELS)
}
lappend sources $netlist
foreach path [dict get $design bench files] {
  lappend sources [file join $design_home $path]
}
lappend sources $folder/power_select_counters.sv $design_home/scripts/power/power_monitor.sv
write_file $folder/gate.f "[join $sources \n]\n"
puts "activity: netlist $netlist"

foreach workload $workloads {
  set run_folder $folder/$workload
  file mkdir $run_folder
  foreach name {checked.log record.log window.txt selects.txt activity.saif} {
    file delete -force $run_folder/$name
  }

  # Run the whole test once, with the bench's own checks
  set values [list @CELLS@ $folder/cells.v @FILES@ $folder/gate.f @TEST@ $workload @STATUS@ $run_folder/checked.status]
  set line [command_line $::env(POWER_SIM_RUN) $values]
  lassign [simulate "$workload checked run" $line $run_folder/checked.log $run_folder/checked.status] code ended
  set log [read_file $run_folder/checked.log]
  if {$code != 0 || ![string match "finish *" $ended] || ![regexp -line {^BENCH PASS$} $log]} {
    puts [join [lrange [split [string trim $log] \n] end-15 end] \n]
    fail "$workload: the gate-level run did not pass, see $run_folder/checked.log"
  }

  # Keep the select counts
  set selects [regexp -all -inline -line {^MONITOR select .*$} $log]
  if {[llength $selects] != $macros} {
    fail "$workload: [llength $selects] select counts in the log, expected $macros"
  }
  write_file $run_folder/selects.txt "[join $selects \n]\n"

  # Choose the steady window
  # A job is steady while beats enter and write beats leave, and idle
  # while the register port polls. Both ends lie on falling core edges,
  # an even number of core cycles apart, so that lite_clk has whole cycles.
  set pattern {^MONITOR window stream (-?\d+) (-?\d+) (\d+) write (-?\d+) (-?\d+) (\d+) read (-?\d+) (-?\d+) (\d+) edges (\d+) (\d+) (\d+)$}
  if {![regexp -line $pattern $log -> stream_first stream_last stream_beats write_first write_last write_beats \
          read_first read_last reads edge_first edge_last edges]} {
    fail "$workload: no window line in the log"
  }
  set period [expr {($edge_last - $edge_first) / ($edges - 1)}]
  if {$stream_beats > 0} {
    if {$write_beats == 0} {
      fail "$workload: beats entered but no write beat left"
    }
    set from [expr {max($stream_first, $write_first)}]
    set until [expr {min($stream_last, $write_last)}]
    set kind "beats in and write beats out"
  } else {
    if {$reads == 0} {
      fail "$workload: neither beats nor register reads to set a window"
    }
    set from $read_first
    set until $read_last
    set kind "register reads"
  }
  set cycles [expr {($until - $from) / $period}]
  set cycles [expr {$cycles - $cycles % 2}]
  set until [expr {$from + $cycles * $period}]
  if {$cycles < 100} {
    fail "$workload: steady window of $cycles cycles"
  }
  write_file $run_folder/window.txt "from_ps $from\nuntil_ps $until\ncycles $cycles\nperiod_ps $period\n"
  puts [format "activity: %s steady from %.1f to %.1f ns, %d core cycles of %s" $workload \
          [expr {$from / 1000.0}] [expr {$until / 1000.0}] $cycles $kind]

  # Record the window's activity in a second run that stops at its end
  set values [list @CELLS@ $folder/cells.v @FILES@ $folder/gate.f @TEST@ $workload @STATUS@ $run_folder/record.status \
                @SAIF@ $run_folder/activity.saif @FROM@ $from @UNTIL@ [expr {$until + 1}]]
  set line [command_line "$::env(POWER_SIM_RUN) $::env(POWER_SIM_RECORD)" $values]
  lassign [simulate "$workload recording run" $line $run_folder/record.log $run_folder/record.status] code ended
  if {$ended ne "timeout $until"} {
    fail "$workload: the recording run ended '$ended' instead of at $until ps, see $run_folder/record.log"
  }
  if {![file exists $run_folder/activity.saif]} {
    fail "$workload: no activity file written"
  }
  set file [open $run_folder/activity.saif]
  set head [read $file 400]
  close $file
  if {![regexp {\(DURATION (\d+)\)} $head -> duration] || $duration != $until - $from} {
    fail "$workload: the activity file does not span the window of [expr {$until - $from}] ps"
  }
  puts "activity: $workload activity in $run_folder/activity.saif"
}
