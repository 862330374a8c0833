# Six-column outline and macro placement

source [file dirname [info script]]/floorplan_common.tcl
if {[llength $column_macros] != 6 || [llength $offset_macros] != 2} {
  utl::error FLW 722 "Expected 6 column and 2 offsets macros, found [llength $column_macros] and [llength $offset_macros]."
}
set offsets_low [lindex $offset_macros 0 1]
set offsets_high [lindex $offset_macros 1 1]
if {[[$offsets_low getMaster] getName] ne "fakeram_256x128" || [[$offsets_high getMaster] getName] ne "fakeram_256x64"} {
  utl::error FLW 721 "Expected the 256x128 as the offsets' low half and the 256x64 as their high half."
}

# Split the width between the two channels
# Channel 1 serves columns 0, 1, 3 and 4 (4 x 3,500 instances) and
# channel 2 serves columns 2 and 5 and the offsets (2 x 3,500 + 2,500), so
# each takes the share of the free width that its planned cells give it.
set hold_band 5.0
set channel_min 30.0
set channel_1_cells 14000.0
set channel_2_cells 9500.0

set column_width [microns [[[lindex $column_macros 0 1] getMaster] getWidth]]
set column_height [microns [[[lindex $column_macros 0 1] getMaster] getHeight]]
set offsets_width [microns [[$offsets_low getMaster] getWidth]]
set low_height [microns [[$offsets_low getMaster] getHeight]]
set high_height [microns [[$offsets_high getMaster] getHeight]]

# Each column macro takes two sites more than its width, so that the
# backs of columns 1 and 2 (and 4 and 5) stand 108 nm apart. The macros'
# obstructions are wide metal on M1 to M4, which must keep 72 nm from
# other metal.
set column_sites [expr {int(ceil($column_width / $site_width - 1e-9)) + 2}]
set core_sites [expr {int(round($core_width / $site_width))}]
set offsets_x_sites [expr {int(floor(($core_width - $offsets_width) / $site_width + 1e-9))}]
set free_sites [expr {$offsets_x_sites - 3 * $column_sites}]
set channel_1_sites [expr {int(round($free_sites * $channel_1_cells / ($channel_1_cells + $channel_2_cells)))}]
set channel_2_sites [expr {$free_sites - $channel_1_sites}]
set channel_1 [expr {$channel_1_sites * $site_width}]
set channel_2 [expr {$channel_2_sites * $site_width}]
if {$channel_1 < $channel_min || $channel_2 < $channel_min} {
  utl::error FLW 725 [format "Channels of %.2f and %.2f um, under %.1f um." $channel_1 $channel_2 $channel_min]
}

# Place the column macros
# Row A (columns 0 to 2) is flush with the north edge and row B (columns
# 3 to 5) sits 8 rows (2.16 um, a whole number of M4 pitches) below it.
# The pins of a 64x256 are on its west edge, so columns 0 and 2 of each
# row are mirrored (MY): columns 0 and 1 face channel 1, and column 2
# faces channel 2 across from the offsets pair.
set row_gap [expr {8 * $row_height}]
set row_y [list [expr {$core_y1 - $column_height}] [expr {$core_y1 - 2 * $column_height - $row_gap}]]
set column_sites_x [list 0 [expr {$column_sites + $channel_1_sites}] [expr {2 * $column_sites + $channel_1_sites}]]
set column_orients {MY R0 MY}
foreach entry $column_macros {
  lassign $entry column inst
  set position [expr {$column % 3}]
  set x [expr {$core_x0 + [lindex $column_sites_x $position] * $site_width}]
  place_macro -macro_name [$inst getName] \
    -location [list $x [lindex $row_y [expr {$column / 3}]]] -orientation [lindex $column_orients $position]
}

# Place the offsets pair
# Both halves stand flush with the east edge, within a site, with their
# pins west into channel 2: the 256x128 at the north-east corner and the
# 256x64 8 rows below it, so that one address and select bundle serves
# both from the channel and the pair reaches down towards egress.
set offsets_x [expr {$core_x0 + $offsets_x_sites * $site_width}]
place_macro -macro_name [$offsets_low getName] \
  -location [list $offsets_x [expr {$core_y1 - $low_height}]] -orientation R0
place_macro -macro_name [$offsets_high getName] \
  -location [list $offsets_x [expr {$core_y1 - $low_height - $row_gap - $high_height}]] -orientation R0
utl::info FLW 726 [format "Channel 1 %.3f um, channel 2 %.3f um." $channel_1 $channel_2]

# Fix the macros and keep room for hold buffers at their pins
fix_with_hold_bands [concat $column_macros $offset_macros] $hold_band
