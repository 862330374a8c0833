# Power grid of the six-column derivative

source [file dirname [info script]]/pdn.tcl

# Macro grid of the 256x64
# Its supply pins are M4 stripes across the macro, as on the other kinds,
# so it takes the same M5 straps in a grid of its own.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -pitch 2.7 -offset 0.6
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
