# Clock gates before the tree

source [file dirname [info script]]/cts_roots.tcl
source [file dirname [info script]]/clock_tree.tcl

# Size up the gates whose enables start at a pin
# Each drives a trunk buffer of BUFx10 to BUFx16f over 261 to 289
# registers. With the islands among the stream logic, an ICGx1 there led
# its registers by 160.1 to 176.8 ps in three trials, against the 160 ps
# limit. An ICGx3 drives the trunk in less time from the same place.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach gate [pin_fed_gates] {
  set inst [[ord::get_db_block] findInst $gate]
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    utl::info FLW 789 "Sized up $gate to ICGx3, its enable starts at a pin."
  }
}
