# Power budgets of the workloads

set folder $::env(POWER_DIR)
set full_load $::env(POWER_FULL_LOAD)
set budgets $::env(POWER_BUDGETS)
set activity_min $::env(POWER_ACTIVITY_MIN)
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
set items {}
set units {ingress parser offsets egress regs control reset_sync clock_tree unconnected}
set classes {clock_above clock_below registers logic leakage}
set split_tolerance 0.001

# Items and the pending list
# Each budget, each workload's activity floor and each workload's split is
# an item of its own with its own key: a budget's is the workload's name
# and _power (partial_power, idle_power), the floor's _activity and the
# split's _split. A failed item whose key stands in signoff/pending is
# open, any other failed item fails the check.
source [file normalize [file dirname [info script]]/../pending.tcl]

# Judge one item
proc item {passed key message} {
  lappend ::items [list $passed $key $message]
}

# Report a failure that leaves nothing to judge
proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}

# Read a whole file
proc read_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read each workload's figures
set figures [dict create]
set workloads [concat $full_load [dict keys $budgets]]
foreach workload $workloads {
  set path $folder/$workload/power.txt
  foreach line [split [string trim [read_file $path]] \n] {
    dict set figures $workload {*}$line
  }
  foreach key {window_ns internal_mw switching_mw leakage_mw total_mw macro_liberty_mw pins simulated_pins unknown_pins} {
    if {![dict exists $figures $workload $key]} {
      fail "no $key in $path"
    }
  }
}
set full [dict get $figures $full_load total_mw]
if {$full <= 0} {
  fail "full-load power of $full mW"
}

# Read each workload's split by unit and class
# The columns are those of the split and of the staging macros, listed in
# order after the parser.
set split [dict create]
set counts [dict create]
set columns [dict create]
foreach key [dict keys [dict get $figures $full_load]] {
  if {[regexp {^access g_column\[(\d+)\]\.} $key -> column]} {
    dict set columns $column 1
  }
}
foreach workload $workloads {
  set path $folder/$workload/split.txt
  foreach line [split [string trim [read_file $path]] \n] {
    if {[regexp {^split (\w+) (\w+) (-?[0-9.]+)$} $line -> unit class milliwatts] && $class in $classes} {
      dict set split $workload $unit $class $milliwatts
      if {[regexp {^column(\d+)$} $unit -> column]} {
        dict set columns $column 1
      } elseif {$unit ni $units} {
        lappend units $unit
      }
    } elseif {[regexp {^cells (\w+) (\d+)$} $line -> kind count]} {
      dict set counts $workload $kind $count
    } else {
      fail "unreadable line in $path: $line"
    }
  }
  foreach kind {named clock_above clock_below port fanout fanin unconnected} {
    if {![dict exists $counts $workload $kind]} {
      fail "no count of $kind cells in $path"
    }
  }
}
set units [linsert $units 2 {*}[lmap column [lsort -integer [dict keys $columns]] {string cat column $column}]]

# Sum a unit's classes
proc unit_total {workload unit} {
  global split
  set sum 0.0
  if {[dict exists $split $workload $unit]} {
    foreach milliwatts [dict values [dict get $split $workload $unit]] {
      set sum [expr {$sum + $milliwatts}]
    }
  }
  return $sum
}

# Give a class figure or a dash
proc class_figure {workload unit class} {
  global split
  if {[dict exists $split $workload $unit $class]} {
    return [format %.3f [dict get $split $workload $unit $class]]
  }
  return -
}

# Tabulate the totals
set lines {}
if {$stage eq "place"} {
  lappend lines "Standard-cell power at TT of the placed design with estimated parasitics and ideal clock"
  lappend lines "nets, steady window of each workload, macros excluded (mW)"
} else {
  lappend lines "Standard-cell power at TT of the routed design, steady window of each workload,"
  lappend lines "macros excluded (mW)"
}
lappend lines ""
lappend lines [format "%-10s %9s %9s %9s %9s %9s %7s %7s %9s %9s" workload window_ns internal switching \
                 leakage total share limit simulated unknown]
foreach workload $workloads {
  set values [dict get $figures $workload]
  set share [expr {100.0 * [dict get $values total_mw] / $full}]
  set limit [expr {[dict exists $budgets $workload] ? "[dict get $budgets $workload]%" : "-"}]
  set simulated [expr {100.0 * [dict get $values simulated_pins] / [dict get $values pins]}]
  set unknown [expr {100.0 * [dict get $values unknown_pins] / [dict get $values pins]}]
  lappend lines [format "%-10s %9.1f %9.3f %9.3f %9.4f %9.3f %6.1f%% %7s %8.2f%% %8.2f%%" $workload \
                   [dict get $values window_ns] [dict get $values internal_mw] [dict get $values switching_mw] \
                   [dict get $values leakage_mw] [dict get $values total_mw] $share $limit $simulated $unknown]
  if {[dict exists $budgets $workload]} {
    item [expr {$share <= [dict get $budgets $workload]}] ${workload}_power \
      [format "%s at %.1f%% of full-load power, limit %s" $workload $share $limit]
  }
  item [expr {$simulated >= $activity_min}] ${workload}_activity \
    [format "%s has activity from the simulation on %.2f%% of the pins, floor %s%%" $workload $simulated $activity_min]
}
lappend lines ""
lappend lines "Simulated counts the pins whose net the simulation recorded, unknown those whose"
lappend lines "net stayed unknown over the whole window (counted with no toggles)."

# Tabulate each workload's split
# The split must add up to the workload's total, so that no cell is lost
# or counted twice.
foreach workload $workloads {
  lappend lines ""
  lappend lines "Split of $workload by unit and class (mW)"
  lappend lines ""
  lappend lines [format "%-12s %11s %11s %10s %9s %9s %9s %7s" unit clock_above clock_below registers logic \
                   leakage total share]
  set sum 0.0
  set total [dict get $figures $workload total_mw]
  foreach unit $units {
    if {![dict exists $split $workload $unit]} {
      lappend lines [format "%-12s %11s %11s %10s %9s %9s %9s %7s" $unit - - - - - - -]
      continue
    }
    set row [list $unit]
    foreach class $classes {
      lappend row [class_figure $workload $unit $class]
    }
    set unit_mw [unit_total $workload $unit]
    set sum [expr {$sum + $unit_mw}]
    lappend lines [format "%-12s %11s %11s %10s %9s %9s %9.3f %6.1f%%" {*}$row $unit_mw [expr {100.0 * $unit_mw / $total}]]
  }
  set row [list all]
  foreach class $classes {
    set class_mw 0.0
    foreach unit $units {
      if {[dict exists $split $workload $unit $class]} {
        set class_mw [expr {$class_mw + [dict get $split $workload $unit $class]}]
      }
    }
    lappend row [format %.3f $class_mw]
  }
  lappend lines [format "%-12s %11s %11s %10s %9s %9s %9.3f %6.1f%%" {*}$row $sum [expr {100.0 * $sum / $total}]]
  set counted [dict get $counts $workload]
  lappend lines [format "Cells: %d by name, %d clock cells above and %d below the gates, and by connectivity %d by" \
                   [dict get $counted named] [dict get $counted clock_above] [dict get $counted clock_below] \
                   [dict get $counted port]]
  lappend lines [format "output pin, %d by fan-out, %d by fan-in, %d driving nothing." [dict get $counted fanout] \
                   [dict get $counted fanin] [dict get $counted unconnected]]
  item [expr {abs($sum - $total) <= $split_tolerance * $total}] ${workload}_split \
    [format "%s split adds up to %.4f mW against the total of %.4f mW" $workload $sum $total]
}

# Tabulate each unit against full load
lappend lines ""
lappend lines "Each unit's power as a share of its full-load power"
lappend lines ""
set header [format "%-12s %9s" unit $full_load]
foreach workload [dict keys $budgets] {
  append header [format " %9s %7s" $workload ratio]
}
lappend lines $header
foreach unit [concat $units all] {
  if {$unit eq "all"} {
    set base $full
  } else {
    set base [unit_total $full_load $unit]
  }
  if {$base == 0.0} {
    continue
  }
  set row [format "%-12s %9.3f" $unit $base]
  foreach workload [dict keys $budgets] {
    set value [expr {$unit eq "all" ? [dict get $figures $workload total_mw] : [unit_total $workload $unit]}]
    append row [format " %9.3f %6.1f%%" $value [expr {100.0 * $value / $base}]]
  }
  lappend lines $row
}

# Estimate the macros' power
# The specification's figures hold at one access a cycle, and each macro
# is scaled by the share of cycles in which its select was high.
set limits [read_file $::env(POWER_LIMITS)]
set estimates [dict create]
foreach {-> master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set estimates $master $milliwatts
}
if {[dict size $estimates] == 0} {
  fail "no macro_mw figures in $::env(POWER_LIMITS)"
}
lappend lines ""
lappend lines "Macro power, estimates from the figures at one access a cycle, scaled by the access"
lappend lines "rate measured in each workload (mW)"
lappend lines ""
set header [format "%-40s %16s %7s" macro master "at 1.0"]
foreach workload $workloads {
  append header [format " %9s %7s" $workload rate]
}
lappend lines $header
set macro_sums [dict create]
foreach workload $workloads {
  dict set macro_sums $workload 0.0
}
set macro_names {}
dict for {key value} [dict get $figures $full_load] {
  if {[lindex $key 0] eq "access"} {
    lappend macro_names [lrange $key 1 2]
  }
}
if {[llength $macro_names] == 0} {
  fail "no macro access rates in $folder/$full_load/power.txt"
}
foreach macro [lsort -index 0 $macro_names] {
  lassign $macro name master
  if {![dict exists $estimates $master]} {
    fail "no power estimate for $master"
  }
  set row [format "%-40s %16s %7.3f" $name $master [dict get $estimates $master]]
  foreach workload $workloads {
    if {![dict exists $figures $workload "access $name $master"]} {
      fail "no access rate of $name in $folder/$workload/power.txt"
    }
    set rate [dict get $figures $workload "access $name $master"]
    set milliwatts [expr {[dict get $estimates $master] * $rate}]
    dict set macro_sums $workload [expr {[dict get $macro_sums $workload] + $milliwatts}]
    append row [format " %9.3f %7.4f" $milliwatts $rate]
  }
  lappend lines $row
}
set row [format "%-40s %16s %7s" "all macros (estimate)" "" ""]
foreach workload $workloads {
  append row [format " %9.3f %7s" [dict get $macro_sums $workload] ""]
}
lappend lines $row
lappend lines ""
lappend lines "Macro power from the typical-only Liberty, for comparison (estimates, mW):"
foreach workload $workloads {
  lappend lines [format "  %-10s %9.3f" $workload [dict get $figures $workload macro_liberty_mw]]
}

# Judge each item
lappend lines ""
set failed 0
set open 0
foreach entry $items {
  lassign $entry passed key message
  if {$passed} {
    lappend lines "power: ok    $message"
  } elseif {[pending_item $key]} {
    lappend lines "power: OPEN  $message (pending: $key)"
    incr open
  } else {
    lappend lines "power: FAIL  $message"
    incr failed
  }
}
if {$failed > 0} {
  lappend lines "power: FAIL, $failed item(s) failed and $open open"
} elseif {$open > 0} {
  lappend lines "power: OPEN, $open item(s) open and listed"
} else {
  lappend lines "power: PASS"
}
set file [open $folder/power.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failed > 0}]
