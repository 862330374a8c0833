# SRAM selects of the workloads

set folder $::env(POWER_DIR)
set workloads $::env(POWER_WORKLOADS)
set macros 10
set violations 0

set lines {}
lappend lines "Selects of each staging and offsets macro over the whole gate-level run"
lappend lines ""
lappend lines [format "%-10s %-12s %8s %8s %8s %10s" workload macro selects writes reads violations]
foreach workload $workloads {
  set path $folder/$workload/selects.txt
  if {![file exists $path]} {
    puts "sram_selects: FAIL $path is missing"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count 0
  foreach {-> macro selects writes reads bad} [regexp -all -inline -line \
      {^MONITOR select (.+) selects (\d+) writes (\d+) reads (\d+) violations (\d+)$} $text] {
    lappend lines [format "%-10s %-12s %8d %8d %8d %10d" $workload $macro $selects $writes $reads $bad]
    incr violations $bad
    incr count
  }
  if {$count != $macros} {
    puts "sram_selects: FAIL $count macros in $path, expected $macros"
    exit 1
  }
}

# Judge the selects
# The log of each run names the first cycles of a macro without an access.
lappend lines ""
if {$violations == 0} {
  lappend lines "sram_selects: PASS"
} else {
  lappend lines "sram_selects: FAIL $violations selects without an access, see checked.log of each workload"
}
set file [open $folder/sram_selects.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$violations > 0}]
