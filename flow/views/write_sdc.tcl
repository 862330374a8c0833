# Constraints of one mode with numeric port delays

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $::env(VIEWS_SOURCE)/6_final.spef

set mode $::env(VIEWS_MODE)
set source_file $::env(VIEWS_CONSTRAINTS)/saponite_r2c_$mode.sdc
set output_file $::env(VIEWS_DIR)/sdc/saponite_r2c_${mode}_$corner.sdc
file mkdir [file dirname $output_file]

# Read the project's constraints on the built trees
set ::clock_tree_built 1
source $source_file
set_propagated_clock [all_clocks]

set input [open $source_file]
set lines [split [string trimright [read $input] \n] \n]
close $input

# Find the register that each port clock counts from
# The chip times the block from its clock ports, so every delay is moved
# by that register's clock arrival at this corner. A maximum input delay
# and a minimum output delay take its late arrival, the other two its
# early one, as the timer takes them from the register itself.
set references {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    continue
  }
  set words [set ::$name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$name gives no reference register for $clock ($words), so the clock trees are not built."
  }
  set pin [lindex $words [expr {$at + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set references $name [list $clock [get_full_name $pin] $early $late]
  puts [format "%s: %s counts from %s, clock arrival %.3f to %.3f ps" $mode $clock [get_full_name $pin] $early $late]
}
if {![dict size $references]} {
  error "$source_file counts no port delay from a clock arrival."
}

# Write the constraints with the delays as numbers
set output [open $output_file w]
puts $output "# Saponite-R2C $mode mode at [string toupper $corner]"
puts $output "# Port delays count from the block's clock ports. Each clock's budgets were"
puts $output "# moved by the clock arrival at the register given below, which is nearest"
puts $output "# the mean arrival of its clock's registers in the routed design."
dict for {name reference} $references {
  lassign $reference clock pin early late
  puts $output [format "# %s: %s, clock arrival %.3f ps early, %.3f ps late" $clock $pin $early $late]
}

# Fill in the level's settings
# The constraints read the core period and the clock slew limit from the
# level's variables. The view gives their values as numbers: the setting's
# block goes, with the comment above it, and every use of the period is
# worked out. A limit that the level sets stays as its command.
proc fill_in {line} {
  while {[regexp {\[expr \{([^\]]*)\}\]} $line whole body]} {
    set value [uplevel #0 [list expr $body]]
    set at [string first $whole $line]
    set line [string replace $line $at [expr {$at + [string length $whole] - 1}] $value]
  }
  return [string map [list {$core_period} $::core_period] $line]
}
proc drop_comment {} {
  while {[llength $::filled] > 0 && [regexp {^\s*#} [lindex $::filled end]]} {
    set ::filled [lrange $::filled 0 end-1]
  }
}
set filled {}
set block {}
set in_setting 0
foreach line $lines {
  if {$in_setting} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set in_setting 0
      set kept 0
      # Fill in a value of several words as one list, such as MACRO_KINDS
      if {[info exists ::env($setting)]} {
        foreach body $block {
          if {![regexp {^\s*set\s+core_period\s} $body]} {
            lappend filled [string trim [string map [list "\$::env($setting)" [list $::env($setting)]] $body]]
            incr kept
          }
        }
      }
      if {$kept == 0} {
        drop_comment
      }
      set block {}
    } else {
      lappend block $line
    }
    continue
  }
  if {[regexp {^\s*if\s+\{\[info exists ::env\((\w+)\)\]\}\s+\{\s*$} $line -> setting]} {
    set in_setting 1
    continue
  }
  if {[regexp {^\s*set\s+core_period\s} $line]} {
    drop_comment
    continue
  }
  lappend filled [fill_in $line]
}
set lines {}
foreach line $filled {
  if {![regexp {^\s*$} $line] || ([llength $lines] > 0 && ![regexp {^\s*$} [lindex $lines end]])} {
    lappend lines $line
  }
}

# Drop the title and the sourced arrival script with its comment
set moved 0
if {[string match "# Saponite-R2C*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
foreach line $lines next [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
    continue
  }
  if {[regexp {^\s*#} $line] && [regexp {^\s*source\s+/opt/signoff/} $next]} {
    puts $output "# Port clocks, whose arrival the delays below hold"
    continue
  }
  if {[regexp {^\s*source\s} $line]} {
    error "$source_file sources another file: $line"
  }
  if {[regexp {^(\s*set\s+)(\w+)(\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head name space clock]} {
    puts $output "$head$name$space{-clock $clock}"
    continue
  }
  if {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)([-0-9.]+)(\s.*)$} $line -> head kind name side budget tail]} {
    if {![dict exists $references $name]} {
      error "No clock arrival for \$$name in: $line"
    }
    lassign [dict get $references $name] clock pin early late
    if {$kind eq "input"} {
      set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
    }
    puts $output [format "%s%.3f%s" $head $delay $tail]
    incr moved
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "Can't resolve the clock arrival in: $line"
  }
  foreach name [dict keys $references] {
    if {[string first "\$$name" $line] >= 0} {
      error "\$$name is used in a form that has no number: $line"
    }
  }
  puts $output $line
}

# Time the built trees
puts $output ""
puts $output "# Time the block's built clock trees"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
puts "$mode: wrote $output_file with $moved port delays as numbers."
