# Liberty timing model of one corner

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $::env(VIEWS_SOURCE)/6_final.spef
set views $::env(VIEWS_DIR)
file mkdir $views/lib $views/work

# Read the corner's functional constraints without the port drivers
# The model writer would count the clock port's driving cell into every
# arc, which the chip then counts again from its own driver.
set input [open $views/sdc/saponite_r2c_func_$corner.sdc]
set lines [split [read $input] \n]
close $input
set model_sdc $views/work/saponite_r2c_func_$corner.model.sdc
set output [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $output
if {!$dropped} {
  error "The functional constraints at $corner set no driving cell to leave out."
}
read_sdc $model_sdc

# Write the model as the model writer gives it
# model_arcs.py writes the hand-off model from it and the table below.
set written $views/work/saponite_r2c_$corner.written.lib
write_timing_model -library_name saponite_r2c_$corner -cell_name saponite_r2c $written
puts "Wrote $written from the routed design at $corner, without $dropped driving cell lines."

# Measure what the model writer leaves out
# The model writer does not follow a cell's output-to-output arcs, such as
# the full adder's CON to SN arc, so a port whose worst path runs through
# one reads easier in its model than in the block. Each port's setup and
# hold slacks for a rising and a falling port are taken here under the
# model writer's own conditions (these constraints, no port drivers), once
# with every arc and once with every output-to-output arc disabled. The
# difference is what the model leaves out.
proc port_slacks {} {
  set result {}
  foreach port [get_ports *] {
    if {[get_property $port is_clock]} {
      continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set result [get_full_name $port] [list [get_property $port direction] $values]
  }
  return $result
}
set full [port_slacks]

# Disable the output-to-output arcs of every master in the design
set masters {}
foreach instance [get_cells *] {
  dict lappend masters [get_property $instance ref_name] $instance
}
set disabled 0
foreach master [lsort [dict keys $masters]] {
  set instances [dict get $masters $master]
  set pairs {}
  foreach edge [get_timing_edges -of_objects [lindex $instances 0]] {
    set from [get_property $edge from_pin]
    if {[get_property $from direction] eq "output"} {
      set to [get_property $edge to_pin]
      dict set pairs [list [get_property [get_property $from liberty_port] name] \
                           [get_property [get_property $to liberty_port] name]] 1
    }
  }
  foreach pair [dict keys $pairs] {
    lassign $pair from to
    set_disable_timing -from $from -to $to $instances
    puts "Output-to-output arc $master $from to $to disabled on [llength $instances] cells."
    incr disabled
  }
}
set cut [port_slacks]

# Write each port's slack without those arcs less its slack with them (ps)
# A port timed in only one of the two runs gets both values, which
# model_arcs.py refuses.
proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}
set table $views/work/saponite_r2c_$corner.omitted.tsv
set output [open $table w]
puts $output "port\tdirection\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach name [lsort [dict keys $full]] {
  lassign [dict get $full $name] direction with
  set without [lindex [dict get $cut $name] 1]
  set row [list $name $direction]
  foreach a $with b $without {
    if {$a eq $b} {
      lappend row 0
    } elseif {[finite $a] && [finite $b]} {
      lappend row [format %.3f [expr {$b - $a}]]
    } else {
      lappend row "$a/$b"
    }
  }
  puts $output [join $row \t]
}
close $output
puts "Wrote $table: [dict size $full] ports, $disabled output-to-output arcs disabled."
