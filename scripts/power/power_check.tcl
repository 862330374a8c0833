# Power budgets of the workloads

set folder $::env(POWER_DIR)
set full_load $::env(POWER_FULL_LOAD)
set budgets $::env(POWER_BUDGETS)
set activity_min $::env(POWER_ACTIVITY_MIN)
set failures {}

# Read each workload's figures
set figures [dict create]
foreach workload [concat $full_load [dict keys $budgets]] {
  set path $folder/$workload/power.txt
  if {![file exists $path]} {
    puts "power: FAIL $path is missing"
    exit 1
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    dict set figures $workload {*}$line
  }
  close $file
  foreach key {window_ns internal_mw switching_mw leakage_mw total_mw macro_liberty_mw pins simulated_pins unknown_pins} {
    if {![dict exists $figures $workload $key]} {
      puts "power: FAIL no $key in $path"
      exit 1
    }
  }
}
set full [dict get $figures $full_load total_mw]
if {$full <= 0} {
  puts "power: FAIL full-load power of $full mW"
  exit 1
}

# Tabulate the figures
set lines {}
lappend lines "Standard-cell power at TT, steady window of each workload, macros excluded (mW)"
lappend lines ""
lappend lines [format "%-10s %9s %9s %9s %9s %9s %7s %7s %9s %9s" workload window_ns internal switching \
                 leakage total share limit simulated unknown]
foreach workload [dict keys $figures] {
  set values [dict get $figures $workload]
  set share [expr {100.0 * [dict get $values total_mw] / $full}]
  set limit [expr {[dict exists $budgets $workload] ? "[dict get $budgets $workload]%" : "-"}]
  set simulated [expr {100.0 * [dict get $values simulated_pins] / [dict get $values pins]}]
  set unknown [expr {100.0 * [dict get $values unknown_pins] / [dict get $values pins]}]
  lappend lines [format "%-10s %9.1f %9.3f %9.3f %9.4f %9.3f %6.1f%% %7s %8.2f%% %8.2f%%" $workload \
                   [dict get $values window_ns] [dict get $values internal_mw] [dict get $values switching_mw] \
                   [dict get $values leakage_mw] [dict get $values total_mw] $share $limit $simulated $unknown]
  if {[dict exists $budgets $workload] && $share > [dict get $budgets $workload]} {
    lappend failures [format "%s at %.1f%% of full-load power, limit %s" $workload $share $limit]
  }
  if {$simulated < $activity_min} {
    lappend failures [format "%s has activity from the simulation on %.2f%% of the pins, limit %s%%" $workload \
                        $simulated $activity_min]
  }
}
lappend lines ""
lappend lines "Simulated counts the pins whose net the simulation recorded, unknown those whose"
lappend lines "net stayed unknown over the whole window (counted with no toggles)."
lappend lines ""
lappend lines "Macro power from the typical-only Liberty, excluded above (estimates, mW):"
foreach workload [dict keys $figures] {
  lappend lines [format "  %-10s %9.3f" $workload [dict get $figures $workload macro_liberty_mw]]
}

# Judge the budgets
lappend lines ""
if {[llength $failures] == 0} {
  lappend lines "power: PASS"
} else {
  foreach failure $failures {
    lappend lines "power: FAIL $failure"
  }
}
set file [open $folder/power.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
