# Saponite-R2C functional mode

# Core clock period of the level
# Releases 1.1 and 1.2 run at 889 ps. The speed grade sets CORE_CLK_PERIOD
# to 833 ps.
set core_period 889
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
}

# Core and register port clocks
# lite_clk is core_clk divided by two outside the block, with its rising
# edges on every other core edge, so the two are timed as related clocks.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lite_clk -period [expr {2 * $core_period}] [get_ports lite_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold every clock pin to the level's clock slew limit
# The speed grade sets CLOCK_PATH_SLEW to 160 ps. The releases set none.
if {[info exists ::env(CLOCK_PATH_SLEW)]} {
  set_max_transition -clock_path $::env(CLOCK_PATH_SLEW) [all_clocks]
}

# Allow 30 ps of skew between the two clock ports
# Both clocks enter on their own ports from a divider outside the block, so
# their edges can reach the ports up to 30 ps apart (the integration notes
# hold the chip to that). Paths between the two clocks take the allowance
# on top of the ordinary uncertainty, in both directions.
foreach {launch capture} {core_clk lite_clk lite_clk core_clk} {
  set_clock_uncertainty -setup 57 -from $launch -to $capture
  set_clock_uncertainty -hold 38 -from $launch -to $capture
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% because their Liberty has a typical view only
# A level with other macro kinds names every kind in MACRO_KINDS.
set typical_macros {fakeram7_64x256 fakeram_256x128}
if {[info exists ::env(MACRO_KINDS)]} {
  set typical_macros $::env(MACRO_KINDS)
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap kind $typical_macros {string cat */ $kind}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap kind $typical_macros {string cat */ $kind}]]

# Port groups
set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
set ingress_outputs [get_ports -filter "direction == output" s_axis_*]
set egress_inputs [get_ports -filter "direction == input" m_axi_*]
set egress_outputs [get_ports -filter "direction == output" m_axi_*]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set lite_scan_input [get_ports {scan_in[15]}]
set lite_scan_output [get_ports {scan_out[15]}]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk lite_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {s_* m_* core_rst_n lite_rst_n scan_*}]

# Loads
set_load 4 $ingress_outputs
set_load 4 $egress_outputs
set_load 10 $register_outputs
set_load 4 [get_ports scan_out*]

# Hold scan_en low because the chains shift only in scan shift mode
set_case_analysis 0 [get_ports scan_en]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# Ingress stream
set_input_delay {*}$core_outside -max 355 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 355 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress write master
set_input_delay {*}$core_outside -max 355 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 355 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Register port and interrupt
set_input_delay {*}$lite_outside -max 890 $register_inputs
set_input_delay {*}$lite_outside -min 0 $register_inputs
set_output_delay {*}$lite_outside -max 890 $register_outputs
set_output_delay {*}$lite_outside -min 0 $register_outputs

# Scan chain ends
# The chains move only in scan shift, which has its own budget. Here each
# end gets half its clock period on the outside, so that the chain heads
# and tails stay timed without binding the placement.
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$lite_outside -max $core_period $lite_scan_input
set_input_delay {*}$lite_outside -min 0 $lite_scan_input
set_output_delay {*}$lite_outside -max $core_period $lite_scan_output
set_output_delay {*}$lite_outside -min 0 $lite_scan_output

# Asynchronous resets
# Each reset pin only clears the first two flops of its synchronizer, which
# assert asynchronously and release on the clock, so the pin has no clock
# of its own. Bound the wire from the west edge to those flops to half a
# core period instead.
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from [get_ports {core_rst_n lite_rst_n}]

# Skip the reset pins' hold check because no clock edge launches them
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]
