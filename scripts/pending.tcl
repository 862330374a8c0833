# Open items of the project's own checks
# A check judges each of its items on its own. An item that fails and
# whose key stands in signoff/pending is reported as open and not counted
# as a failure, so a known miss keeps its figure without hiding a new one.
# Each open key is also added to the file that OPEN_ITEMS names, where the
# whole sign-off counts the check as open rather than passed.

# Read the keys of the pending list
proc pending_keys {} {
  set keys {}
  set path [file normalize [file dirname [info script]]/../signoff/pending]
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
        lappend keys $key
      }
    }
    close $handle
  }
  return $keys
}
set ::pending [pending_keys]

# Say whether a failed item's key is listed, and record it if it is
proc pending_item {key} {
  if {$key eq "" || $key ni $::pending} {
    return 0
  }
  if {[info exists ::env(OPEN_ITEMS)] && $::env(OPEN_ITEMS) ne ""} {
    set handle [open $::env(OPEN_ITEMS) a]
    puts $handle $key
    close $handle
  }
  return 1
}
