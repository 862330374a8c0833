# Power by unit and class

# Name the unit that an instance belongs to by its name
# Clock gates answer "gate", cells without a unit prefix nothing.
proc unit_of_name {name} {
  if {[regexp {^g_column\[(\d+)\]\.u_column\.} $name -> column]} {
    return column$column
  }
  if {[regexp {^(g_column\[\d+\]\.u_gate_column|u_gate_\w+)\.} $name]} {
    return gate
  }
  foreach {prefix unit} {
    u_ingress ingress u_parser parser u_offsets offsets u_egress egress
    u_regs regs u_control control u_core_reset_sync reset_sync u_lite_reset_sync reset_sync
    spare spares
  } {
    if {[string match $prefix.* $name] || [string match ${prefix}_* $name]} {
      return $unit
    }
  }
  return ""
}

# Strip the escapes from a name
proc plain_name {name} {
  string map {\\ {}} $name
}

# Count the leaves of each unit below a clock cell, and whether a unit gate is below
# The clock network is a tree, so every cell is visited once.
proc count_leaves {name} {
  global clock_children clock_leaves clock_has_gate unit_gates unit
  set counts [dict create]
  set gated [expr {$name in $unit_gates}]
  foreach child [dict get $clock_children $name] {
    if {[dict exists $clock_children $child]} {
      count_leaves $child
      dict for {leaf count} [dict get $clock_leaves $child] {
        dict incr counts $leaf $count
      }
      if {[dict get $clock_has_gate $child]} {
        set gated 1
      }
    } elseif {[dict exists $unit $child]} {
      dict incr counts [dict get $unit $child]
    }
  }
  dict set clock_leaves $name $counts
  dict set clock_has_gate $name $gated
}

# Add power to a sum by unit and class
proc add_power {name found kind watts} {
  upvar $name sums
  if {![dict exists $sums $found $kind]} {
    dict set sums $found $kind 0.0
  }
  dict set sums $found $kind [expr {[dict get $sums $found $kind] + $watts}]
}

# Split the standard-cell power of the loaded design
# Writes every instance's unit and class to UNITS_PATH and the sums to
# SPLIT_PATH, and returns the counts of instances by attribution.
proc split_power {block units_path split_path} {
  global clock_children clock_leaves clock_has_gate unit_gates unit

  set insts [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    dict set insts $name $inst
    if {[[$inst getMaster] isBlock]} {
      lappend macros $name
    }
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    set name [plain_name [get_full_name $cell]]
    if {$name ni $macros} {
      dict set registers $name 1
    }
  }

  # Give every named register, cell and macro its unit
  set unit [dict create]
  set class [dict create]
  foreach name [dict keys $insts] {
    set found [unit_of_name $name]
    if {$found ne "" && $found ne "gate"} {
      dict set unit $name $found
    }
  }

  # Walk the clock network from the clock pins down to the registers
  # Buffers, inverters and gates are clock cells, registers and macros are
  # leaves. A cell reached twice would mean a loop or a reconverging tree.
  set clock_children [dict create]
  set clock_gates {}
  set unit_gates {}
  set queue {}
  foreach port {core_clk lite_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on the clock pin $port"
    }
    lappend queue [list [$bterm getNet] $port]
    dict set clock_children $port {}
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain_name [$inst getName]]
      dict lappend clock_children $parent $name
      if {[dict exists $registers $name] || $name in $macros} {
        continue
      }
      if {[dict exists $clock_children $name]} {
        fail "clock cell $name reached twice"
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
        fail "the clock reaches $name ($master), which is neither a buffer nor a gate"
      }
      dict set clock_children $name {}
      if {[string match ICG* $master]} {
        lappend clock_gates $name
        if {[unit_of_name $name] eq "gate"} {
          lappend unit_gates $name
        }
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $name]
        }
      }
    }
  }
  if {[llength $unit_gates] == 0} {
    fail "no unit clock gate found on the clock network"
  }

  # Class the clock cells
  # A cell with a unit gate below it, and every unit gate, is above the
  # gates. Any other, a gate inside a unit included, takes the unit that
  # most of the registers below it belong to, which for a free-clock branch
  # is the unit that it clocks.
  set clock_leaves [dict create]
  set clock_has_gate [dict create]
  set counts [dict create named 0 clock_above 0 clock_below 0 port 0 fanout 0 fanin 0 unconnected 0]
  foreach port {core_clk lite_clk} {
    count_leaves $port
  }
  set gate_unit [dict create]
  dict for {name children} $clock_children {
    if {$name in {core_clk lite_clk}} {
      continue
    }
    set best ""
    set most 0
    foreach {leaf count} [lsort -stride 2 -index 0 [dict get $clock_leaves $name]] {
      if {$count > $most} {
        set best $leaf
        set most $count
      }
    }
    if {$best eq ""} {
      fail "clock cell $name drives no register"
    }
    if {$name in $clock_gates} {
      dict set gate_unit $name $best
    }
    if {[dict get $clock_has_gate $name]} {
      dict set unit $name clock_tree
      dict set class $name clock_above
      dict incr counts clock_above
    } else {
      dict set unit $name $best
      dict set class $name clock_below
      dict incr counts clock_below
    }
  }

  # Class the registers and the named logic
  foreach name [dict keys $unit] {
    if {[dict exists $class $name]} {
      continue
    }
    if {$name in $macros} {
      dict set class $name macro
    } elseif {[dict exists $registers $name]} {
      dict set class $name registers
    } else {
      dict set class $name logic
    }
    dict incr counts named
  }

  # Find the driver of every net
  set driver [dict create]
  foreach {name inst} $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        dict set driver [$iterm getNet] $name
      }
    }
  }

  # Give the unnamed drivers of output pins the unit of their interface
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || ![dict exists $driver $net]} {
      continue
    }
    set source [dict get $driver $net]
    if {[dict exists $unit $source]} {
      continue
    }
    switch -glob [$bterm getName] {
      s_axis_* { set found ingress }
      m_axi_* { set found egress }
      s_axil_* - irq { set found regs }
      default { continue }
    }
    dict set unit $source $found
    dict set class $source logic
    dict incr counts port
  }

  # Attribute unnamed logic along its fan-out
  # A search backwards from every attributed data cell at once gives each
  # unnamed cell the unit of the nearest cell that it drives. The enable
  # logic of a clock gate goes to the unit that the gate mostly clocks.
  set frontier {}
  set reach [dict create]
  foreach name [dict keys $unit] {
    if {[dict get $class $name] in {registers logic macro}} {
      lappend frontier $name
      dict set reach $name [dict get $unit $name]
    } elseif {[dict exists $gate_unit $name]} {
      lappend frontier $name
      dict set reach $name [dict get $gate_unit $name]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      foreach iterm [[dict get $insts $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $driver $net]} {
          continue
        }
        set source [dict get $driver $net]
        if {[dict exists $unit $source]} {
          continue
        }
        dict set unit $source [dict get $reach $name]
        dict set reach $source [dict get $reach $name]
        dict set class $source logic
        dict incr counts fanout
        lappend next $source
      }
    }
    set frontier $next
  }

  # Attribute what drives only pins along its fan-in
  set waiting {}
  foreach name [dict keys $insts] {
    if {![dict exists $unit $name]} {
      lappend waiting $name
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach name $waiting {
      set inst [dict get $insts $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [dict exists $driver $net]
            && [dict exists $unit [dict get $driver $net]]} {
          dict set unit $name [dict get $unit [dict get $driver $net]]
          dict set class $name logic
          dict incr counts fanin
          set changed 1
          break
        }
      }
      if {![dict exists $unit $name]} {
        lappend left $name
      }
    }
    set waiting $left
  }

  # Keep cells whose outputs drive nothing apart
  # Filler and tap cells have no output and stay without a unit.
  foreach name $waiting {
    set outputs 0
    set loads 0
    foreach iterm [[dict get $insts $name] getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        incr outputs
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      dict set unit $name unconnected
      dict set class $name logic
      dict incr counts unconnected
    }
  }

  # Sum each instance's power by unit and class
  # Dynamic power goes to the instance's class and leakage to its own.
  set corner [sta::cmd_corner]
  set sums [dict create]
  set unattributed {}
  set physical 0
  foreach cell [get_cells *] {
    set name [plain_name [get_full_name $cell]]
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    if {![dict exists $unit $name]} {
      if {$total != 0.0} {
        lappend unattributed $name
      } else {
        incr physical
      }
      continue
    }
    if {[dict get $class $name] eq "macro"} {
      continue
    }
    add_power sums [dict get $unit $name] [dict get $class $name] [expr {$internal + $switching}]
    add_power sums [dict get $unit $name] leakage $leakage
  }
  if {[llength $unattributed] > 0} {
    fail "[llength $unattributed] cells with power but no unit, such as [lrange $unattributed 0 4]"
  }

  # Write the attribution and the sums
  set file [open $units_path w]
  dict for {name found} $unit {
    puts $file [list $name $found [dict get $class $name]]
  }
  close $file
  set file [open $split_path w]
  dict for {found classes} $sums {
    dict for {kind watts} $classes {
      puts $file [list split $found $kind [format %.6f [expr {$watts * 1000.0}]]]
    }
  }
  dict for {kind count} $counts {
    puts $file [list cells $kind $count]
  }
  puts $file [list cells without_power $physical]
  close $file
  return $counts
}
