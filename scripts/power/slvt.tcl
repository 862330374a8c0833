# SLVT share of the final netlist

set netlist $::env(POWER_NETLIST)
set limit $::env(SLVT_LIMIT)
set macro_names $::env(POWER_MACROS)

if {![file exists $netlist]} {
  puts "slvt: FAIL $netlist is missing"
  exit 1
}
puts "slvt: counting the cells of $netlist"

# Count the instances by threshold flavour
# Each instance starts on its own line with the cell name and then the
# instance name, as the router writes the netlist.
set counts [dict create L 0 R 0 SL 0]
set spares 0
set macros 0
set others {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
    continue
  }
  if {$cell eq "module"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    dict incr counts $flavour
    if {[string match spare_* $instance]} {
      incr spares
    }
  } elseif {$cell in $macro_names} {
    incr macros
  } else {
    lappend others $cell
  }
}
close $file
if {[llength $others] > 0} {
  puts "slvt: FAIL cells of no known flavour: [lrange [lsort -unique $others] 0 9]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "slvt: FAIL no standard cells found"
  exit 1
}

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set lines {}
lappend lines "Standard cells of the final netlist by threshold voltage ($macros macros apart)"
lappend lines ""
lappend lines [format "%-6s %8s %8s" flavour cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  lappend lines [format "%-6s %8d %7.2f%%" $name [dict get $counts $flavour] \
                   [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
lappend lines [format "%-6s %8d" all $cells]
lappend lines ""

# Give the share without the spare cells, which are all RVT
if {$spares > 0} {
  lappend lines [format "Without the %d spare cells: %.2f%% SLVT of %d cells" $spares \
                   [expr {100.0 * [dict get $counts SL] / ($cells - $spares)}] [expr {$cells - $spares}]]
  lappend lines ""
}
if {$share <= $limit} {
  lappend lines [format "slvt: PASS %.2f%% SLVT, limit %s%%" $share $limit]
} else {
  lappend lines [format "slvt: FAIL %.2f%% SLVT, limit %s%%" $share $limit]
}
file mkdir $::env(POWER_DIR)
set file [open $::env(POWER_DIR)/slvt.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$share > $limit}]
