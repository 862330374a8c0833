# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || $scan_port eq ""} {
  utl::error FLW 720 "The design has no scan_en port."
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL" || $scan_net eq ""} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# Swap every plain flop for its scan twin
# ASAP7 has SDFH only with QN, so a DFFHQN keeps its polarity. The reset
# synchronizers' flops have asynchronous pins and no twin, so they stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      lappend kept [list [$inst getName] $master_name]
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

# Check that only asynchronous flops are left
foreach entry $kept {
  lassign $entry name master_name
  if {![regexp {^(DFFASRHQN|ASYNC_DFF)} $master_name]} {
    utl::error FLW 721 "Flop $name ($master_name) has no scan twin."
  }
}

# Check that every clock gate takes scan_en
# Repair at the floorplan may already have buffered the enable's fan-out,
# so the net is followed back through buffers to the port.
proc buffered_source {net scan_net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $scan_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {![buffered_source [[$inst findITerm SE] getNet] $scan_net]} {
      utl::error FLW 722 "Clock gate [$inst getName] does not take scan_en."
    }
  }
}

utl::info FLW 723 "Replaced $swapped flops by scan flops, kept [llength $kept] asynchronous flops."
