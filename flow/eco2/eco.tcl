# ECO 2 on the spare cells of the base

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc say {line} {
  puts "eco2: $line"
  puts $::report $line
}

# Read the table
set rows {}
set file [open $::env(ECO_TABLE)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    utl::error FLW 840 "Unreadable row of the spare table: $line"
  }
  lappend rows $fields
}
close $file
say "[llength $rows] connections in [file tail $::env(ECO_TABLE)]"

# Check the cells and pins that the table names
# Spare cells are named by their island, and a cell of the design carries
# the island -, so the table cannot take a design cell for a spare.
set registers {}
foreach row $rows {
  lassign $row island cell pin net
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 841 "The spare table names $cell, which the base does not hold."
  }
  if {$island ne "-" && ![string match "${island}_*" $cell]} {
    utl::error FLW 842 "The spare table puts $cell in island $island."
  }
  if {$island eq "-" && [string match spare_* $cell]} {
    utl::error FLW 843 "The spare table gives the spare $cell no island."
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 844 "$cell has no pin $pin."
  }
}

# Time the base on its own parasitics
# Each net that gains a spare input is read before and after the change,
# at the pin of the register that drives it, worst setup and hold slack.
proc read_timing {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_timing $::env(ECO_START_SPEF)

set tapped {}
foreach row $rows {
  lassign $row island cell pin net
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    continue
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      dict set tapped [[$iterm getInst] getName] 1
    }
  }
}
# Give a register's worst setup slack to the read path, to its own and
# other logic, and to the spare flops, and its worst hold at QN
proc register_slacks {names} {
  set found {}
  foreach name $names {
    set slacks [dict create read inf logic inf spare inf]
    foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay max \
                    -group_path_count 500 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set kind logic
      if {[string match u_regs.core_read_data* $end]} {
        set kind read
      } elseif {[string match spare_* $end]} {
        set kind spare
      }
      dict set slacks $kind [expr {min([dict get $slacks $kind], [get_property $path slack])}]
    }
    lappend found [list $name [dict get $slacks read] [dict get $slacks logic] [dict get $slacks spare] \
      [get_property [get_pins $name/QN] slack_min]]
  }
  return $found
}
proc slack_text {slack} {
  return [expr {$slack == inf ? "-" : [format %.1f $slack]}]
}
set before [register_slacks [dict keys $tapped]]

# Rewire the table's pins
# Global routing starts incrementally, so that only the nets whose pins
# change lose their wires and are routed again. The spares and their tie
# nets are dont_touch, which is lifted for the rewiring and set again after
# it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched [dict create]
set made 0
set kept {}
foreach row $rows {
  set inst [$block findInst [lindex $row 1]]
  set old [[$inst findITerm [lindex $row 2]] getNet]
  foreach object [list $inst $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
}
foreach row $rows {
  lassign $row island cell pin net
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $block $net]
    incr made
  }
  $iterm connect $db_net
  dict set touched $net $db_net
}
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}
say "rewired [llength $rows] pins, made $made nets, touched [dict size $touched] nets"

# Check that every touched net has one driver and a load
# A tie cell may be left with no load: an island's when all its inputs are
# used, and the revision bit's old TIELO.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  set tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      set tie [string match TIE* [[[$iterm getInst] getMaster] getName]]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 || ($loads == 0 && !$tie)} {
    utl::error FLW 845 "Net $name has $drivers drivers and $loads loads after the change."
  }
}

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_edit_drc.rpt -verbose 0
say "routed [dict size $touched] nets again"

# Time the change on fresh extraction in both modes
# Setup is held to 0 and hold to the level's hold margin, the flow's 10 ps
# and the 3.7 ps by which sign-off's extraction read hold worse than the
# flow's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_metal_edit.spef
read_timing $::env(OBJECTS_DIR)/5_metal_edit.spef
set after [register_slacks [dict keys $tapped]]
say "tapped register: worst setup to the read path, to other logic and to the spare flops, then hold at QN, before and after (ps)"
foreach entry_before $before entry_after $after {
  lassign $entry_before name read_before logic_before spare_before hold_before
  lassign $entry_after -> read_after logic_after spare_after hold_after
  say [format "%s read %s %s logic %s %s spare %s hold %.1f %.1f" $name [slack_text $read_before] [slack_text $read_after] \
    [slack_text $logic_before] [slack_text $logic_after] [slack_text $spare_after] $hold_before $hold_after]
}

set failed 0
foreach mode {func scan_shift} {
  if {$mode eq "scan_shift"} {
    read_sdc $::env(SCAN_SDC_FILE)
    read_timing $::env(OBJECTS_DIR)/5_metal_edit.spef
  }
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  say [format "%s: worst setup %.1f ps, worst hold %.1f ps" $mode $setup $hold]
  if {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
    incr failed
  }
}
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
if {$failed > 0} {
  utl::error FLW 846 "The metal-only change misses setup or hold; see [file tail $::env(ECO_REPORT)]."
}
