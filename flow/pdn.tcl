# Power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails and the lower straps are the kit's usual M1, M2, M5 and M6
# grid. The mesh above it is dense because the bumps of one supply stand
# 70 to 100 um apart and the block draws about 2 W/mm2. M8 and M9 carry
# nothing else, so their straps are 1.6 um wide (the widest that needs no
# double cut) every 2.7 um, which leaves two fifths of each layer free.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.2

# Connect the core layers
# The default via arrays between M6 and M7 and between M8 and M9 break
# the cut spacing of the kit's deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The supply pins of both SRAMs are M4 stripes across the whole macro.
# M5 straps over each macro cross every stripe and join the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x128} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Give M8 and M9 a resistance
# The kit's LEF has none for them, and the flow's power analysis stops
# without it. The database keeps the values for the later steps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
