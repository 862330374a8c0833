# Cell and macro libraries of one corner

# Read the corner's cells and the macros
# The macros have a typical view only, which stands in at every corner.
set corner $::env(VIEWS_CORNER)
set library_lists {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $corner]} {
  error "Unknown corner $corner, expected one of [dict keys $library_lists]."
}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
