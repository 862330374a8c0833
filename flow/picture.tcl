# Layout picture

# Take a setting or its default
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the layout
set def [env_or PICTURE_DEF $::env(RESULTS_DIR)/3_place.odb.def]
set image [env_or PICTURE_IMAGE $::env(REPORTS_DIR)/saponite_r2c_place.png]
set congestion [env_or PICTURE_CONGESTION $::env(REPORTS_DIR)/saponite_r2c_congestion.png]
set width [env_or PICTURE_WIDTH 1600]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [env_or ADDITIONAL_LEFS ""]] {
  read_lef $lef
}
read_def $def

# Draw the cells, macros and pins
# The supply nets are hidden, since the M8 and M9 straps cover the block.
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width $width {*}$hidden $image
puts "Wrote $image."

# Draw the estimated routing congestion over the placement
# The macros show as congested, since their obstructions take M1 to M4.
save_image -width $width {*}$hidden \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $congestion
puts "Wrote $congestion."
