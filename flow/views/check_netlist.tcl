# Routed netlist read back

# Read the kit's layers and cells, then link the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef -library $lef
}
set netlist $::env(VIEWS_DIR)/netlist/$::env(VIEWS_NETLIST)
read_verilog $netlist
link_design saponite_r2c
set block [ord::get_db_block]

# Count what the netlist holds against the routed design
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
set nets [llength [$block getNets]]
puts "$::env(VIEWS_NETLIST): $instances instances, $ports ports, $nets nets"
set input [open $::env(VIEWS_SOURCE)/6_final.def]
set routed_instances ""
set routed_ports ""
set supply_ports 0
while {[gets $input line] >= 0} {
  regexp {^COMPONENTS (\d+) ;} $line -> routed_instances
  regexp {^PINS (\d+) ;} $line -> routed_ports
  if {[regexp {^\s*- \S+ \+ NET \S+ \+ SPECIAL} $line]} {
    incr supply_ports
  }
  if {[string match "END PINS*" $line]} {
    break
  }
}
close $input
if {$routed_instances eq "" || $routed_ports eq ""} {
  error "The routed DEF has no COMPONENTS or PINS section."
}
set expected_ports [expr {[string match *.pg.v $netlist] ? $routed_ports : $routed_ports - $supply_ports}]
puts "routed DEF: $routed_instances instances, $routed_ports ports of which $supply_ports supplies"
if {$instances != $routed_instances || $ports != $expected_ports} {
  error "check_netlist: FAIL $netlist holds $instances instances and $ports ports, the routed DEF $routed_instances and $expected_ports"
}
puts "check_netlist: passed"
