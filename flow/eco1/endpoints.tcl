# ECO 1 endpoint timing at sign-off's parasitics

set eco_database $::env(RESULTS_DIR)/6_final.odb
set report [open $::env(ECO_REPORT) w]
source [file dirname [info script]]/session.tcl

set released [read_released $::env(ECO_RELEASED_NAMES)]

# List the data pins on the ECO's own nets
set endpoints {}
foreach net [$block getNets] {
  if {[dict exists $released [list net [$net getName]]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} $master_name]} {
      lappend endpoints [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
}
note "[llength $endpoints] register pins on the ECO's nets"

# Read sign-off's extraction of the slow and the fast corner
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# Time each mode and report the worst setup and hold on those pins
foreach mode {func scan_shift} {
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC_FILE) : $::env(SCAN_SDC_FILE)}]
  set_propagated_clock [all_clocks]
  set worst [dict create max {inf ""} min {inf ""}]
  foreach pin $endpoints {
    foreach kind {max min} {
      set slack [get_property $pin slack_$kind]
      if {$slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $pin]
      }
    }
  }
  lassign [dict get $worst max] setup setup_pin
  lassign [dict get $worst min] hold hold_pin
  note [format "%s: worst ECO setup %.1f ps at %s, worst ECO hold %.1f ps at %s" $mode \
    $setup [get_full_name $setup_pin] $hold [get_full_name $hold_pin]]
  report_checks -to $hold_pin -path_delay min -digits 1
}
close $report
