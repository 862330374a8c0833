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
# The limit holds at 1.25 times the workload's power, and static drop
# grows in proportion to the current.
set scaled_limit [expr {1.25 * $limit}]
set lines {}
set spot_lines {}
lappend lines "Static IR drop at TT from the bump points on M9, at each workload's power and at 1.25 times it"
lappend lines ""
lappend lines [format "%-10s %9s %15s %5s %8s %7s %9s %6s  %-20s %s" workload cells_mw macros_mw rail drop_mv drop \
                 "at 1.25x" limit "worst pin (um)" "nearest unit"]
foreach workload $workloads {
  set path $folder/$workload/ir.txt
  if {![file exists $path]} {
    puts "ir: FAIL $path is missing"
    exit 1
  }
  set file [open $path]
  set rails 0
  set spots 0
  set values [dict create]
  set nearest [dict create]
  set text [string trim [read $file]]
  close $file
  foreach line [split $text \n] {
    if {[lindex $line 0] eq "spot"} {
      lassign $line -> rail millivolts x y unit inst
      if {![dict exists $nearest $rail]} {
        dict set nearest $rail $unit
      }
      lappend spot_lines [format "%-10s %5s %8.2f %7.3f%%  %9.3f %9.3f  %-12s %s" $workload $rail $millivolts \
                            [expr {1.25 * 100.0 * $millivolts / 1000.0 / [dict get $values supply_v]}] $x $y $unit $inst]
      incr spots
    } elseif {[lindex $line 0] ne "rail"} {
      dict set values {*}$line
    }
  }
  foreach line [split $text \n] {
    if {[lindex $line 0] ne "rail"} {
      continue
    }
    if {[llength $line] != 6} {
      puts "ir: FAIL unreadable line in $path: $line"
      exit 1
    }
    lassign $line -> rail millivolts percent x y
    lappend lines [format "%-10s %9.3f %15s %5s %8.2f %6.3f%% %8.3f%% %5.2f%%  %-20s %s" $workload \
                     [dict get $values cells_mw] "[format %.3f [dict get $values macros_mw]] (est.)" $rail \
                     $millivolts $percent [expr {1.25 * $percent}] $scaled_limit "$x $y" \
                     [expr {[dict exists $nearest $rail] ? [dict get $nearest $rail] : "-"}]]
    if {$percent > $limit} {
      lappend failures [format "%s %s drop %.3f%% at 1.25 times its power, limit %s%%" $workload $rail \
                          [expr {1.25 * $percent}] $scaled_limit]
    }
    incr rails
  }
  if {$rails != 2} {
    puts "ir: FAIL $rails rails in $path, expected VDD and VSS"
    exit 1
  }
  if {$spots == 0} {
    puts "ir: FAIL no worst locations in $path"
    exit 1
  }
}
lappend lines ""
lappend lines "Every figure rests on the macro power estimates of the sign-off limits, which hold at"
lappend lines "one access a cycle. Full load takes them at one access a cycle, the other workloads"
lappend lines "scale them by the access rate of each macro in their simulation."
lappend lines ""
lappend lines "Worst cells of each rail, each at its worst pin"
lappend lines ""
lappend lines [format "%-10s %5s %8s %8s  %9s %9s  %-12s %s" workload rail drop_mv "at 1.25x" x_um y_um unit cell]
lappend lines {*}$spot_lines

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
