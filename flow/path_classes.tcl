# Worst paths by class, crossings and gate enables of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set report_file $::env(REPORTS_DIR)/$stage.classes.rpt
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

# Estimate the wires
# Before the tree the clocks are ideal. From the tree on, the constraints
# are read again with the tree built, so that the port delays count from
# the mean arrival as in the flow's own repair.
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  if {[string match 4_* $stage]} {
    estimate_parasitics -placement
  } elseif {[catch {estimate_parasitics -global_routing}]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}
set out [open $report_file w]
proc say {line} {
  puts $line
  puts $::out $line
}
say "Stage $stage, core_clk [get_property [get_clocks core_clk] period] ps"

# Name the class of a path
# The classes follow the speed grade's list in the specification: the
# register read crossing and the other crossings, the record-start loop,
# the parser's per-column outputs, macro reads, gate enables from a pin,
# other port paths, and the rest.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock_name [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "" ? "" : [get_full_name $end_clock]}]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  set end_cell ""
  if {!$end_port} {
    set end_cell [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]
  }
  set start_cell ""
  if {!$start_port} {
    set start_cell [get_property [get_cells -of_objects [get_pins $start_name]] ref_name]
  }
  if {[string match ICG* $end_cell] && $start_port} {
    return "gate enable from a pin"
  }
  if {[string match ICG* $end_cell]} {
    return "gate enable"
  }
  if {$start_port || $end_port} {
    return "port"
  }
  if {$start_clock_name ne $end_clock_name} {
    if {[string match u_regs.core_read_data* $end_name]} {
      return "register read crossing"
    }
    return "crossing $start_clock_name to $end_clock_name"
  }
  if {[string match fakeram* $start_cell]} {
    return "macro read"
  }
  if {[string match fakeram* $end_cell]} {
    return "macro write"
  }
  if {[regexp {^u_ingress\.record_(start|beats)} $start_name]
      && [regexp {^u_ingress\.record_(start|beats)} $end_name]} {
    return "record-start loop"
  }
  if {[string match u_parser.* $start_name] && [string match g_column\\\[* $end_name]} {
    return "parser per-column output"
  }
  return "other"
}

# Print one line for a path
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f  %-26s %s -> %s" [get_property $path slack] [path_class $path] $start $end]
}

# The 20 worst setup endpoints of func at the slow corner
say "\nWorst setup endpoints, slack in ps"
# Each clock is a path group of its own, so the groups are merged and
# sorted before the 20 are taken.
proc by_slack {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command by_slack $paths] 0 19]
set counts [dict create]
foreach path $paths {
  dict incr counts [path_class $path]
  say [path_line $path]
}
say "\nEndpoints by class among them"
dict for {class count} $counts {
  say [format "%4d  %s" $count $class]
}

# The worst path of each class
# Up to 2,000 failing or nearest endpoints are read, so a class that is
# absent among them has more slack than the last one read.
say "\nWorst path of each class"
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -command by_slack $paths]
set worst [dict create]
foreach path $paths {
  set class [path_class $path]
  if {![dict exists $worst $class]} {
    dict set worst $class $path
    say [path_line $path]
  }
}
say "([llength $paths] endpoints read, down to [format %.1f [get_property [lindex $paths end] slack]] ps)"

# Paths between the two clocks, each way
# The offset of the core tree behind the lite tree adds to a lite to core
# path and comes off a core to lite path. Before the tree the clocks are
# ideal, so the level's target offset is applied to the slack here.
set ideal [string match 3_* $stage]
set offsets {0 0}
if {$ideal && [info exists ::env(CLOCK_TREE_OFFSET)]} {
  set offsets $::env(CLOCK_TREE_OFFSET)
  say "\nPaths between the clocks, worst 5 each way, ideal clocks, then at the worst end of the target offset of [join $offsets { to }] ps"
} else {
  say "\nPaths between the clocks, worst 5 each way"
}
lassign $offsets least_offset most_offset
foreach {from to sign} {lite_clk core_clk 1 core_clk lite_clk -1} {
  set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set line "[format %-9s $from] [path_line $path]"
    if {$ideal && $least_offset != 0} {
      set slack [get_property $path slack]
      set worst [expr {$sign > 0 ? $slack + $least_offset : $slack - $most_offset}]
      append line [format "  (%.1f with the offset)" $worst]
    }
    say $line
  }
}

# Gate enables from the stream and write pins
# Before the tree the gates' leads over their registers are not built, so
# the level's largest lead is taken off the slack here.
say "\nGate enables from a pin, worst 10"
set paths [find_timing_paths -path_delay max -from [all_inputs] -to [get_pins -hierarchical */ENA] \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set line [path_line $path]
  if {$ideal && [info exists ::env(GATE_LEAD_LIMIT)]} {
    append line [format "  (%.1f less a lead of %s ps)" \
      [expr {[get_property $path slack] - $::env(GATE_LEAD_LIMIT)}] $::env(GATE_LEAD_LIMIT)]
  }
  say $line
}

# Clock arrivals at the registers and the gate leads
# Only a built tree has them. The offset is the core clock's mean arrival
# at its registers less the lite clock's, at the slow corner. A gate's
# lead is the mean arrival at the registers below it less the arrival at
# its own clock pin.
if {![string match 3_* $stage]} {
  source $::env(DESIGN_HOME)/flow/clock_tree.tcl
  say "\nClock arrival at the registers, slow corner, ps"
  foreach clock {core_clk lite_clk} {
    lassign [register_arrivals $clock] count mean least most
    dict set means $clock $mean
    say [format "%-9s %6d registers  mean %6.1f  least %6.1f  most %6.1f" $clock $count $mean $least $most]
  }
  say [format "Offset of the core tree behind the lite tree %.1f ps" \
    [expr {[dict get $means core_clk] - [dict get $means lite_clk]}]]
  say "\nLeads of the gates whose enables start at a pin, ps"
  foreach gate [pin_fed_gates] {
    lassign [gate_lead $gate] lead count
    say [format "%6.1f  %4d registers  %s" $lead $count $gate]
  }
}
close $out
puts "Wrote $report_file."
