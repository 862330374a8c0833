# ECO 1 on the released routed design

set eco_database $::env(ECO_START_DB)
set report [open $::env(ECO_REPORT) w]
source [file dirname [info script]]/session.tcl

# Remember every released instance and net
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
note "start [dict size $released] instances, [dict size $released_nets] nets"

# Write the released names for the repair stage
set names [open $::env(ECO_RELEASED_NAMES) w]
foreach name [dict keys $released] {
  puts $names [list inst $name]
}
foreach name [dict keys $released_nets] {
  puts $names [list net $name]
}
close $names

# Find the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Apply the planned cones
# The plan names the new cells and nets, the new flops with the clock
# that the patched netlist gives them, and the endpoints to rewire.
set new_flops {}
set new_cells {}
set old_endpoint_nets {}
set lost_pin_nets {}

proc eco_flop {name master kind source output_net} {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor
  set scan_master [$::db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  set inst [odb::dbInst_create $::block $scan_master $name]
  [$inst findITerm QN] connect [net_named $output_net]
  lappend ::new_flops [list $inst $kind $source]
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $inst
}

proc eco_connect {inst_name pin net_name} {
  [[$::block findInst $inst_name] findITerm $pin] connect [net_named $net_name]
}

proc eco_port_net {name} {
}

proc eco_endpoint {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_endpoint_nets $old
    lappend ::lost_pin_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [net_named $net_name]
}

source $::env(ECO_PLAN)
note "plan applied: [llength $new_cells] cells, [llength $new_flops] flops, [llength $old_endpoint_nets] endpoints rewired"

# Sweep the gates that now drive nothing
# Only the fan-in of the rewired endpoints' old nets is followed, and
# registers, macros, clock gates and cells kept from repair stay.
set swept {}
set pending $old_endpoint_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC|ICG|fakeram|TAP|FILL|DECAP)} $master_name] || [$driver isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept "[$driver getName] $master_name"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend lost_pin_nets [$input getName]
    if {$input ni $pending} {
      lappend pending $input
    }
  }
}
foreach entry $swept {
  puts $report "swept $entry"
}
note "swept [llength $swept] cells that drove nothing"

# Place each new cell beside its fan-in and fan-out
# Positions start at the rewired endpoints' centre and are relaxed to the
# mean of each cell's placed neighbours a few times; legalizing follows.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set movable {}
foreach inst $new_cells {
  lappend movable $inst
}
foreach entry $new_flops {
  lappend movable [lindex $entry 0]
}
set position [dict create]
set seed_x 0.0
set seed_y 0.0
set seeds 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(control|regs)\.(irq_level|core_read_data)} [$inst getName]]} {
    lassign [centre $inst] x y
    set seed_x [expr {$seed_x + $x}]
    set seed_y [expr {$seed_y + $y}]
    incr seeds
  }
}
foreach inst $movable {
  dict set position [$inst getName] [list [expr {$seed_x / $seeds}] [expr {$seed_y / $seeds}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $movable {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Buffer the new loads of released nets beside their drivers
# Each released net that the cones read gets one buffer next to its
# driver for all of its new loads, so that released paths see one more
# pin and no more wire, and the wire to the cones is driven afresh.
set isolated 0
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $position [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [centre $driver] x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco1_isolation -net_name eco1_isolation]
  set buffer [sta::sta_to_db_inst $buffer]
  lappend movable $buffer
  dict set position [$buffer getName] [list $x $y]
  incr isolated
}
note "buffered the new loads of $isolated released nets"

# Legalize the new cells with every released cell locked
# The fillers come out first and go back after routing.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $movable {
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
note [format "placed %d new cells, largest legalizing move %.2f um" [llength $movable] [expr {$moved / $dbu}]]

# Clock each new flop at the nearest leaf of the net that the patched netlist gives it
# The source is the core clock port or a clock gate. Buffers and
# inverters of the tree are followed down to the nets that clock flops,
# without passing another clock gate.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      } elseif {[regexp {^(BUF|CKINV|INV|CLKBUF)} $master_name]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$clocks_flops} {
      lappend leaves $current
    }
  }
  return $leaves
}

foreach entry $new_flops {
  lassign $entry inst kind source
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set root [[[$block findInst $source] findITerm GCLK] getNet]
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [centre [$driver getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 801 "No clock leaf below $source for [$inst getName]."
  }
  [$inst findITerm CLK] connect $best
  note [format "clocked %s from leaf %s of %s, %.1f um from its driver" [$inst getName] [$best getName] $source [expr {$best_distance / $dbu}]]
}

# Stitch each new flop into the core chain whose band holds it
# The chain's flops between which the new flop stands are the adjacent
# pair nearest to it, and its SI takes what fed the second of them.
set chains {}
set chain_file [open $::env(ECO_START_CHAINS)]
set header {}
set current ""
foreach line [split [read $chain_file] \n] {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) clock (\S+) length \d+ in (\S+) out (\S+)$} $line -> number clock scan_in scan_out]} {
    set current [list $number $clock $scan_in $scan_out]
    set members {}
  } elseif {$line eq "end"} {
    lappend chains [list {*}$current $members]
  } elseif {$line ne ""} {
    lappend members $line
  }
}
close $chain_file

proc chain_band {members} {
  set low inf
  set high -inf
  foreach name $members {
    set inst [$::block findInst $name]
    lassign [centre $inst] x y
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  return [list $low $high]
}

foreach entry $new_flops {
  set inst [lindex $entry 0]
  set name [$inst getName]
  lassign [centre $inst] x y
  set chosen -1
  set index 0
  foreach chain $chains {
    lassign $chain number clock scan_in scan_out members
    lassign [chain_band $members] low high
    if {$clock eq "core_clk" && $y >= $low && $y <= $high} {
      set chosen $index
    }
    incr index
  }
  if {$chosen < 0} {
    utl::error FLW 802 "No core chain band holds $name."
  }
  lassign [lindex $chains $chosen] number clock scan_in scan_out members
  set best -1
  set best_distance inf
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    lassign [centre [$block findInst [lindex $members $position]]] first_x first_y
    lassign [centre [$block findInst [lindex $members $position+1]]] second_x second_y
    set distance [expr {abs($first_x - $x) + abs($first_y - $y) + abs($second_x - $x) + abs($second_y - $y)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set before [$block findInst [lindex $members $best]]
  set after [$block findInst [lindex $members $best+1]]
  set feed [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $feed
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  set members [linsert $members $best+1 $name]
  lset chains $chosen [list $number $clock $scan_in $scan_out $members]
  note [format "stitched %s into chain %s between %s and %s, now %d flops" $name $number \
    [$before getName] [$after getName] [llength $members]]
}

set chain_file [open $::env(ECO_CHAINS) w]
puts $chain_file [join $header \n]
foreach chain $chains {
  lassign $chain number clock scan_in scan_out members
  puts $chain_file "chain $number clock $clock length [llength $members] in $scan_in out $scan_out"
  puts $chain_file [string map {\\ {}} [join $members \n]]
  puts $chain_file "end"
}
close $chain_file

# Connect the new cells' supplies
global_connect

# Route the touched nets
# Every net of a new cell, a rewired endpoint or a new chain link loses
# its wires and is routed again, and no other net is.
proc touched_nets {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set fresh [expr {![dict exists $::released $name]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$fresh || ![dict exists $::released_nets [$net getName]]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc route_touched {} {
  global_route -start_incremental
  set touched [touched_nets]
  foreach net $::changed_released_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt {*}$::route_args
  return [dict size $touched]
}

# Released nets that gained or lost a pin
set changed_released_nets {}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $released_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_released_nets $net
    }
  }
}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  foreach pin {SI} {
    lappend changed_released_nets [[$inst findITerm $pin] getNet]
  }
}
foreach name [lsort -unique $lost_pin_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_released_nets $net
  }
}
set changed_released_nets [lsort -unique $changed_released_nets]

set routed [route_touched]
note "routed $routed touched nets"

write_db $::env(ECO_OUTPUT_DB)
close $report
