# Clock tree walk and arrivals

# List the input pins of the clock tree below some nets
# The walk goes through buffers, inverters and clock gates. Each entry
# holds the instance, the pin, its kind (tree for a buffer, inverter or
# gate, sink for a register or macro) and a tree cell's output pin.
proc clock_tree_pins {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend found [list $inst $pin tree Y]
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend found [list $inst $pin tree GCLK]
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend found [list $inst $pin sink ""]
      }
    }
  }
  return $found
}

# Give the count, mean, least and most arrival at a clock's registers
# Register clock pins are the CLK pins of flops; macros and gates are left
# out.
proc register_arrivals {clock} {
  set sum 0.0
  set count 0
  set least inf
  set most -inf
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
    incr count
  }
  return [list $count [expr {$count > 0 ? $sum / $count : 0.0}] $least $most]
}

# List the clock gates whose enables start at an input port
# The resets only clear their synchronizers, so they are left out.
proc pin_fed_gates {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk lite_clk core_rst_n lite_rst_n}} {
      lappend inputs $port
    }
  }
  set gates {}
  foreach path [find_timing_paths -path_delay max -from $inputs -to [get_pins -hierarchical */ENA] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend gates [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  return [lsort -unique $gates]
}

# Give a gate's lead over its registers and their count
# The registers are the flops below the gate's output.
proc gate_lead {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
  set sum 0.0
  set count 0
  foreach entry [clock_tree_pins [list [[$inst findITerm GCLK] getNet]]] {
    lassign $entry sink pin kind
    if {$kind eq "sink" && $pin eq "CLK" && [regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    return [list 0.0 0]
  }
  return [list [expr {$sum / $count - $gate_arrival}] $count]
}
