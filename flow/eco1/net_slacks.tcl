# Setup slack and arrival of every net of the released design

set eco_database $::env(ECO_START_DB)
set report [open $::env(ECO_NET_SLACKS).rpt w]
source [file dirname [info script]]/session.tcl

# Time func at the slow corner on extracted routes
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_routes 5_eco1_start

# Write each driven signal net's worst setup slack and latest arrival in ps
set output [open $::env(ECO_NET_SLACKS) w]
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      puts $output [list [string map {\\ {}} [$net getName]] [get_property $pin slack_max] [get_property $pin arrival_max]]
      incr written
      break
    }
  }
}
close $output
note "wrote the setup slack and arrival of $written nets"
close $report
