# Netlist of the placed design

set database $::env(POWER_PLACE_SOURCE)/3_place.odb
set netlist $::env(POWER_PLACE_NETLIST)

if {![file exists $database]} {
  puts "place_netlist: FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Leave out the cells without signal pins
# Tap cells have no simulation model and carry no activity.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical || [$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}

# Write the netlist
file mkdir [file dirname $netlist]
set temporary $netlist.part
write_verilog -remove_cells $physical $temporary
file rename -force $temporary $netlist
puts "place_netlist: wrote $netlist without [llength $physical] physical-only cell types ([join $physical {, }])"
