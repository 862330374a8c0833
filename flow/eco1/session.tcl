# ECO session

# Read the libraries, the database and the wire model
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_database
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write a line to the stage report and the log
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 800 $text
}

# Read the names of release 1.1's instances and nets
proc read_released {path} {
  set released [dict create]
  set names [open $path]
  while {[gets $names line] >= 0} {
    dict set released $line 1
  }
  close $names
  return $released
}

# Extract the routes and read them at both corners
proc read_routes {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

# Take the flow's layers and the detailed router's options
source $::env(PLATFORM_DIR)/fastroute.tcl
set route_args [list -verbose 0]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
