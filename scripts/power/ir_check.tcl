# Static IR drop of the workloads

set folder $::env(POWER_DIR)
set workloads $::env(POWER_WORKLOADS)
set failures {}

# Take the limit from the sign-off limits unless one is given
set limit $::env(IR_LIMIT_PCT)
if {$limit eq ""} {
  set file [open $::env(POWER_LIMITS)]
  set text [read $file]
  close $file
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
    puts "ir: FAIL no ir_drop_pct in $::env(POWER_LIMITS)"
    exit 1
  }
}

# Tabulate each rail of each workload
set lines {}
lappend lines "Static IR drop at TT from the bump points on M9, at each workload's power"
lappend lines ""
lappend lines [format "%-10s %10s %15s %5s %9s %8s %9s %7s  %s" workload cells_mw macros_mw rail drop_mv drop \
                 "at 1.25x" limit "worst pin (um)"]
foreach workload $workloads {
  set path $folder/$workload/ir.txt
  if {![file exists $path]} {
    puts "ir: FAIL $path is missing"
    exit 1
  }
  set file [open $path]
  set rails 0
  set values [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] eq "rail"} {
      lassign $line -> rail millivolts percent place
      lappend lines [format "%-10s %10.3f %15s %5s %9.2f %7.3f%% %8.3f%% %6s%%  %s" $workload \
                       [dict get $values cells_mw] "[format %.3f [dict get $values macros_mw]] (est.)" $rail \
                       $millivolts $percent [expr {1.25 * $percent}] $limit $place]
      if {$percent > $limit} {
        lappend failures [format "%s %s drop %.3f%%, limit %s%%" $workload $rail $percent $limit]
      }
      incr rails
    } else {
      dict set values {*}$line
    }
  }
  close $file
  if {$rails != 2} {
    puts "ir: FAIL $rails rails in $path, expected VDD and VSS"
    exit 1
  }
}
lappend lines ""
lappend lines "Every figure rests on the macro power estimates of the sign-off limits, which hold at"
lappend lines "one access a cycle. Full load takes them at one access a cycle, the other workloads"
lappend lines "scale them by the access rate of each macro in their simulation. The limit holds"
lappend lines "at the workload's power, and the drop at 1.25 times that power is shown beside it."

# Judge the drops
lappend lines ""
if {[llength $failures] == 0} {
  lappend lines "ir: PASS"
} else {
  foreach failure $failures {
    lappend lines "ir: FAIL $failure"
  }
}
set file [open $folder/ir.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
