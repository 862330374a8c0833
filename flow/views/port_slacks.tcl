# Worst slacks and port slacks of one mode and corner

source [file join [file dirname [info script]] libraries.tcl]
set views $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)

if {$top eq "block"} {
  # Read the routed block and its parasitics
  read_db $::env(VIEWS_SOURCE)/6_final.odb
  read_spef $::env(VIEWS_SOURCE)/6_final.spef
} elseif {$top eq "model"} {
  # Wrap the timing model in a top with the block's ports
  # The port declarations are taken from the routed netlist's header, and
  # the top's ports connect one to one to the block's.
  read_liberty $views/lib/saponite_r2c_$corner.lib
  set input [open $views/netlist/saponite_r2c.v]
  set declarations {}
  set names {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $input
  if {![llength $names]} {
    error "The routed netlist declares no ports."
  }
  set top_file $views/work/saponite_r2c_top_$corner.v
  set output [open $top_file w]
  puts $output "module saponite_r2c_top ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  saponite_r2c u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $top_file
  link_design saponite_r2c_top
} else {
  error "VIEWS_TOP is block or model, not $top."
}

# Read the constraints
# The project's constraints count port delays from the built trees. The
# model's clock-to-output arcs are written without the derates, so the
# constraints' derates apply to them here as they do at the chip. Its setup
# and hold arcs hold the derated paths, which no delay derate reaches here
# (written from constraints without the derates, m_axi_wready's setup arc
# at SS came out 36 ps smaller, run 29).
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]

# Write the worst slacks and each port's slack
set output [open $::env(VIEWS_SLACKS) w]
puts $output "worst\tsetup\t[worst_slack -max]"
puts $output "worst\thold\t[worst_slack -min]"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $output "port\t$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
  incr count
}
close $output
puts [format "%s at %s, %s: worst setup %.3f ps, hold %.3f ps, %d ports in %s" $top $corner \
  [file tail $::env(VIEWS_SDC_FILE)] [worst_slack -max] [worst_slack -min] $count $::env(VIEWS_SLACKS)]
