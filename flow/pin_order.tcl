#!/usr/bin/env tclsh
# Pin order file generator

set output [lindex $argv 0]
if {$output eq ""} {
  set output [file join [file dirname [info script]] .. constraints saponite_r2c_pins.txt]
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Write each byte lane as eight data bits, then its strobe
proc lanes {data strobe} {
  set names {}
  for {set lane 0} {$lane < 32} {incr lane} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend names "$data\[$bit\]"
    }
    lappend names "$strobe\[$lane\]"
  }
  return $names
}

# South edge, west to east
# Each group's handshake and address bits sit at the middle of the edge,
# where the ingress and egress controls meet the column channels.
set south [lanes s_axis_tdata s_axis_tkeep]
lappend south s_axis_tlast s_axis_tvalid s_axis_tready
lappend south {*}[bus m_axi_awaddr 48] {*}[bus m_axi_awlen 8] m_axi_awvalid m_axi_awready
lappend south {*}[bus m_axi_bresp 2] m_axi_bvalid m_axi_bready
lappend south m_axi_wlast m_axi_wvalid m_axi_wready
lappend south {*}[lanes m_axi_wdata m_axi_wstrb]

# West edge, south to north
set west {}
lappend west {*}[bus s_axil_awaddr 12] s_axil_awvalid s_axil_awready
lappend west {*}[bus s_axil_wdata 32] {*}[bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready
lappend west {*}[bus s_axil_bresp 2] s_axil_bvalid s_axil_bready
lappend west {*}[bus s_axil_araddr 12] s_axil_arvalid s_axil_arready
lappend west {*}[bus s_axil_rdata 32] {*}[bus s_axil_rresp 2] s_axil_rvalid s_axil_rready
lappend west irq scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west core_rst_n lite_rst_n core_clk lite_clk

set file [open $output w]
puts $file "# Saponite-R2C pin order"
puts $file "# The south edge is listed from west to east, the west edge from south to north."
foreach name $south {
  puts $file "S $name"
}
foreach name $west {
  puts $file "W $name"
}
close $file
puts "Wrote [llength $south] south and [llength $west] west pins to $output."
