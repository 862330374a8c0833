# Liberty timing model of one corner

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $::env(VIEWS_SOURCE)/6_final.spef
set views $::env(VIEWS_DIR)
file mkdir $views/lib $views/work

# Read the corner's functional constraints without the port drivers
# The model writer would count the clock port's driving cell into every
# arc, which the chip then counts again from its own driver.
set input [open $views/sdc/saponite_r2c_func_$corner.sdc]
set lines [split [read $input] \n]
close $input
set model_sdc $views/work/saponite_r2c_func_$corner.model.sdc
set output [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $output
if {!$dropped} {
  error "The functional constraints at $corner set no driving cell to leave out."
}
read_sdc $model_sdc

# Write the model
set model $views/lib/saponite_r2c_$corner.lib
write_timing_model -library_name saponite_r2c_$corner -cell_name saponite_r2c $model
puts "Wrote $model from the routed design at $corner, without $dropped driving cell lines."
