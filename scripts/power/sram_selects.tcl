# SRAM selects of the workloads

package require json

set folder $::env(POWER_DIR)
set workloads $::env(POWER_WORKLOADS)
set netlist $::env(POWER_NETLIST)
set violations 0

foreach path [list $netlist $::env(POWER_DESIGN)] {
  if {![file exists $path]} {
    puts "sram_selects: FAIL $path is missing"
    exit 1
  }
}

# Count the macros of the netlist
# Every macro of the design's kinds must have its own count in each run.
set file [open $::env(POWER_DESIGN)]
set kinds [dict get [json::json2dict [read $file]] macros]
close $file
set macros 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell] && $cell in $kinds} {
    incr macros
  }
}
close $file
if {$macros == 0} {
  puts "sram_selects: FAIL no macro of the kinds [join $kinds {, }] in $netlist"
  exit 1
}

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
  set names {}
  foreach {-> macro selects writes reads bad} [regexp -all -inline -line \
      {^MONITOR select (.+) selects (\d+) writes (\d+) reads (\d+) violations (\d+)$} $text] {
    lappend lines [format "%-10s %-12s %8d %8d %8d %10d" $workload $macro $selects $writes $reads $bad]
    incr violations $bad
    lappend names $macro
  }
  if {[llength [lsort -unique $names]] != $macros || [llength $names] != $macros} {
    puts "sram_selects: FAIL [llength $names] counts of [llength [lsort -unique $names]] macros in $path,\
          expected one for each of the $macros macros of $netlist"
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
