# Placed design views

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Write the placed DEF and netlist
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Write a netlist without the scan outputs for the equivalence check
# The RTL ties scan_out low and the stitched chains drive it, so these
# ports differ by design. Their drivers stay, driving nothing.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
write_verilog $::env(RESULTS_DIR)/3_place_equiv.v
puts "Wrote the placed views, the equivalence netlist without $removed scan outputs."
