# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 15

# Place the cells once if the pins kept the placer from running
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Get or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Get or make the net on a flop's output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Find a cell's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root [concat [list $inst] [centre $inst]]
  }
}
foreach root [dict keys $domains] {
  if {$root ni {core_clk lite_clk}} {
    utl::error FLW 730 "Scan flops on clock '$root' belong to no chain."
  }
}
set core_flops [dict get $domains core_clk]
set lite_flops [dict get $domains lite_clk]

# Cut the core flops into bands from south to north
# Each chain runs east through the lower half of its band and back west
# through the upper half, so both its ends lie near the scan pins on the
# west edge. Band sizes differ by one flop at most.
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  set band [lsort -integer -index 2 [lrange $core_flops $start [expr {$end - 1}]]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [list $chain core_clk [concat $outward $inward]]
  set start $end
}

# Order the lite flops by nearest neighbour from their scan input
set pin_box [[lindex [[$block findBTerm "scan_in\[15\]"] getBPins] 0] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set remaining $lite_flops
set ordered {}
while {[llength $remaining] > 0} {
  set best 0
  set best_distance inf
  set index 0
  foreach entry $remaining {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $remaining $best]
  lappend ordered $entry
  lassign $entry -> x y
  set remaining [lreplace $remaining $best $best]
}
lappend chains [list 15 lite_clk $ordered]

# Keep chain ends off the reset synchronizers
# A synchronizer stage that also fed scan_out would no longer feed only
# the next stage, so the chain's last other flop is moved to its end.
set checked {}
foreach chain_entry $chains {
  lassign $chain_entry chain clock flops
  set last [expr {[llength $flops] - 1}]
  while {[string match *reset_sync* [[lindex $flops $last 0] getName]]} {
    incr last -1
  }
  if {$last < [llength $flops] - 1} {
    set moved [lindex $flops $last]
    set flops [concat [lreplace $flops $last $last] [list $moved]]
  }
  lappend checked [list $chain $clock $flops]
}
set chains $checked

# Stitch each chain from scan_in to scan_out
set report [open $::env(SCAN_CHAINS_FILE) w]
puts $report "# Saponite-R2C scan chains"
puts $report "# Each chain lists its flops from scan_in to scan_out. Every flop's QN"
puts $report "# drives the next SI, so a bit is inverted at each stage."
foreach chain_entry $chains {
  lassign $chain_entry chain clock flops

  # Take scan_in through a port buffer and an AND with scan_en
  # In functional mode the chain's first flop then sees no path from the
  # port, so it stays out of the port budgets and the port registers'
  # skew (run 10 failed it on a chain's first flop in a column). Marked
  # dont_touch, the buffer and the gate survive the placer's buffer
  # removal, as the output side's do.
  set first [lindex $flops 0 0]
  regexp {_ASAP7_75t_\w+$} [[$first getMaster] getName] flavor
  set in_buffer [odb::dbInst_create $block [$db findMaster "BUFx2$flavor"] "scan_in_buffer_$chain"]
  set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  [$in_buffer findITerm Y] connect $buffered_net
  set in_gate [odb::dbInst_create $block [$db findMaster "AND2x2$flavor"] "scan_in_gate_$chain"]
  set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
  [$in_gate findITerm A] connect $buffered_net
  [$in_gate findITerm B] connect [port_net scan_en]
  [$in_gate findITerm Y] connect $previous
  set cells [list $in_buffer $in_gate]

  # Delay the gated scan input by three hold cells
  # Functional mode blocks this path at the AND, so no repair of the flow
  # sees it, and in scan shift the first flop's late clock left it 69 ps
  # short of hold at SS (run 12). Three HB4xp67 add about 200 ps at SS and
  # 90 ps at FF, which the 10 ns shift period absorbs.
  for {set stage 0} {$stage < 3} {incr stage} {
    set delay [odb::dbInst_create $block [$db findMaster "HB4xp67_ASAP7_75t_R"] "scan_in_delay_${chain}_$stage"]
    set delayed [odb::dbNet_create $block "scan_in_delayed_${chain}_$stage"]
    [$delay findITerm A] connect $previous
    [$delay findITerm Y] connect $delayed
    set previous $delayed
    lappend cells $delay
  }
  foreach cell $cells {
    $cell setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }

  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Drive scan_out from the chain's last flop through an AND with scan_en
  # and a port buffer. In functional mode scan_en holds every scan_out low, as the RTL does,
  # so the chains' last flops launch no port path there and stay out of
  # the port budgets and the port registers' skew (run 9 failed it on a
  # chain's last flop in a column).
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [port_net "scan_out\[$chain\]"]
  if {[llength [$out_net getBTerms]] > 1} {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne ""} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  set last [lindex $flops end 0]
  regexp {_ASAP7_75t_\w+$} [[$last getMaster] getName] flavor
  set gate [odb::dbInst_create $block [$db findMaster "AND2x2$flavor"] "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm Y] connect $gated_net
  $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [$db findMaster "BUFx2$flavor"] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  foreach cell [list $gate $buffer] {
    $cell setDoNotTouch 1
  }

  puts $report "chain $chain clock $clock length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach entry $flops {
    puts $report [string map {\\ {}} [[lindex $entry 0] getName]]
  }
  puts $report "end"
  utl::info FLW 733 "Chain $chain on $clock: [llength $flops] flops."
}
close $report

# Build the scan enable tree
# The functional mode holds scan_en by case analysis, so timing repair
# leaves all its loads on one net. One buffer drives every 32 flops along
# a chain, one per chain drives those, and the port drives the chain
# buffers. The clock gates get theirs after the clock tree has placed the
# unit gates. Marked dont_touch, they survive the buffer removal ahead of
# timing-driven placement.
set group_size 32
regexp {_ASAP7_75t_\w+$} [[[lindex $core_flops 0 0] getMaster] getName] flavor
set tree_buffer "BUFx4$flavor"
set tree {}
foreach chain_entry $chains {
  lassign $chain_entry chain clock flops
  set leaves {}
  for {set start 0} {$start < [llength $flops]} {incr start $group_size} {
    set group [lrange $flops $start [expr {$start + $group_size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach entry $group {
      lappend pins [[lindex $entry 0] findITerm SE]
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set x [expr {double($x) / [llength $group] / $dbu}]
    set y [expr {double($y) / [llength $group] / $dbu}]
    set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name scan_enable_leaf -net_name scan_enable_leaf]
    lappend tree $buffer
    lappend leaves [list [[sta::sta_to_db_inst $buffer] findITerm A] $x $y]
  }
  set pins {}
  set x 0
  set y 0
  foreach leaf $leaves {
    lappend pins [lindex $leaf 0]
    set x [expr {$x + [lindex $leaf 1]}]
    set y [expr {$y + [lindex $leaf 2]}]
  }
  set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins $pins \
    -location [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]] \
    -buffer_name scan_enable_chain -net_name scan_enable_chain]
  lappend tree $buffer
}
foreach buffer $tree {
  set_dont_touch $buffer
}
utl::info FLW 735 "Buffered scan_en with [llength $tree] cells, [llength [[port_net scan_en] getITerms]] loads left on the port."
# Connect the supplies of the cells made here
# The grid's connection rules ran at the floorplan, before these cells
# existed.
global_connect

utl::info FLW 734 "Stitched [llength $core_flops] core flops in $core_chains chains and [llength $lite_flops] lite flops in one."
