# Outline and macro placement

source [file dirname [info script]]/floorplan_common.tcl
if {[llength $column_macros] != 8 || [llength $offset_macros] != 2} {
  utl::error FLW 702 "Expected 8 column and 2 offsets macros, found [llength $column_macros] and [llength $offset_macros]."
}

# Derive the channels
# A 64x256 takes 264 inputs and needs about five hold buffers on each,
# 1,320 buffers of 0.073 um2 or 96 um2. A soft blockage of 5 um along its
# 46.8 um pin edge keeps the placer out and leaves 234 um2 for them and
# for later repair, at most 41% full. The 256x128 needs 50 um2 along
# 84 um and takes the same band.
set hold_band 5.0
# Each vertical channel holds two columns' rotators, write-combining rows
# and read registers (about 7,000 instances, 900 um2) over the 93.6 um of
# both macro rows. At a local density of 60% that is 16 um, plus the two
# hold bands and their 1 um row cut, so a channel needs at least 30 um.
set column_channel_min 30.0
# The offsets channel holds the offsets rows and read registers (about
# 3,000 instances, 380 um2) over 84 um, 8 um at 60%, plus two bands.
set offsets_channel 20.0

set column_width [microns [[[lindex $column_macros 0 1] getMaster] getWidth]]
set column_height [microns [[[lindex $column_macros 0 1] getMaster] getHeight]]
set offsets_width [microns [[[lindex $offset_macros 0 1] getMaster] getWidth]]
set offsets_height [microns [[[lindex $offset_macros 0 1] getMaster] getHeight]]

# Give the column channels the width that the macros and the offsets
# channel leave, in whole sites
# Each column macro takes two sites more than its width, so that the
# backs of neighbouring pairs stand 122 nm apart. The macros' obstructions
# are wide metal on M1 to M4, which must keep 72 nm from other metal, and
# at 14 nm apart they broke the spacing rules in detailed routing.
set column_sites [expr {int(ceil($column_width / $site_width - 1e-9)) + 2}]
set offsets_sites [expr {int(ceil($offsets_width / $site_width - 1e-9))}]
set core_sites [expr {int(round($core_width / $site_width))}]
set channel_sites [expr {int(floor(($core_sites - 4 * $column_sites - 2 * $offsets_sites - $offsets_channel / $site_width) / 2))}]
set column_channel [expr {$channel_sites * $site_width}]
if {$column_channel < $column_channel_min} {
  utl::error FLW 705 [format "Column channels of %.2f um are under %.1f um." $column_channel $column_channel_min]
}

# Place the column macros
# Row A (columns 0 to 3) is flush with the north edge and row B
# (columns 4 to 7) sits 8 rows (2.16 um, a whole number of M4 pitches)
# below it. Stacked edge to edge, the lowest pin of each row A macro
# could only be reached over row B's obstruction. The pins of a 64x256
# are on its west edge, so the left macro of each pair is mirrored (MY)
# and both pin edges face the channel between them. Backs of neighbouring
# pairs stand two sites apart.
set row_gap [expr {8 * $row_height}]
set row_y [list [expr {$core_y1 - $column_height}] [expr {$core_y1 - 2 * $column_height - $row_gap}]]
set column_sites_x [list 0 \
  [expr {$column_sites + $channel_sites}] \
  [expr {2 * $column_sites + $channel_sites}] \
  [expr {3 * $column_sites + 2 * $channel_sites}]]
foreach entry $column_macros {
  lassign $entry column inst
  set position [expr {$column % 4}]
  set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
  set x [expr {$core_x0 + [lindex $column_sites_x $position] * $site_width}]
  place_macro -macro_name [$inst getName] \
    -location [list $x [lindex $row_y [expr {$column / 4}]]] -orientation $orient
}

# Place the offsets macros
# The pair stands at the north-east above egress, facing its own channel.
# The low half abuts the back of column 3 and the high half is flush with
# the east edge, within a site, so the offsets channel takes the rounding.
set low_sites [expr {4 * $column_sites + 2 * $channel_sites}]
set high_sites [expr {int(floor(($core_width - $offsets_width) / $site_width + 1e-9))}]
set offsets_channel [expr {($high_sites - $low_sites - $offsets_sites) * $site_width}]
set offsets_y [expr {$core_y1 - $offsets_height}]
place_macro -macro_name [[lindex $offset_macros 0 1] getName] \
  -location [list [expr {$core_x0 + $low_sites * $site_width}] $offsets_y] -orientation MY
place_macro -macro_name [[lindex $offset_macros 1 1] getName] \
  -location [list [expr {$core_x0 + $high_sites * $site_width}] $offsets_y] -orientation R0
utl::info FLW 706 [format "Column channels %.3f um, offsets channel %.3f um." $column_channel $offsets_channel]

# Fix the macros and keep room for hold buffers at their pins
fix_with_hold_bands [concat $column_macros $offset_macros] $hold_band
