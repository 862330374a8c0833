# Saponite-R2C synthesis

lassign $argv output_dir threads split rtl_dir
set design_home [file normalize [file dirname [info script]]/..]
if {$rtl_dir eq ""} {
  set rtl_dir $design_home/rtl
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir
set_thread_count $threads
puts "synth: writing to $output_dir with $threads threads"

# Read the slow corner, cells first and macros last
# The first library sets the units (ps, fF) for the constraints.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_kinds {fakeram7_64x256 fakeram_256x128}
if {[info exists ::env(MACRO_KINDS)]} {
  set macro_kinds $::env(MACRO_KINDS)
}
foreach kind $macro_kinds {
  read_liberty $platform/lib/NLDM/$kind.lib
}

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach kind $macro_kinds {
  read_lef $platform/lef/$kind.lef
}
flow_source $platform/setRC.tcl

# Bar the platform's crowded cells, latches and flops without scan twins
# Flops are the LVT rising-edge DFFHQN cells, whose scan twins are the SDFH
# cells. DFFHQx4 has none. DFFASRHQNx1, the only flop with an asynchronous
# set, is left for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Price SLVT at three times the default, so that it goes only to late paths
# The leakage budget allows SLVT on at most 28% of the cells, and the share
# is printed at the end.
set_layout_estimate -figures {leak_price 0.12}

# Keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top saponite_r2c -ignore_assertions [lsort [glob $rtl_dir/*.sv]]
if {$split eq "units"} {
  set_keep_hierarchy -in_place {r2c_ingress r2c_parser r2c_column r2c_offsets r2c_egress r2c_regs r2c_control}
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $design_home/constraints/saponite_r2c_func.sdc

# Keep every clock gate, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

# Keep the revision field's tie cells where the sources have them, so that
# the ID's low byte stays a set of tie cells and is not folded into the
# read multiplexer
set revision_ties [get_cells -hierarchical -quiet *u_revision*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}

# Synthesize
synthesize -stages $output_dir/stages
report_results

# Write the netlist and the reports
write_netlist $output_dir/saponite_r2c.v
write_register_record $output_dir/saponite_r2c.registers.tsv
report_cell_usage > $output_dir/cells.rpt
report_estimate -path_count 4 > $output_dir/estimate.rpt
report_checks -path_count 3 -digits 1 > $output_dir/paths.rpt
report_worst_slack -digits 1 > $output_dir/slack.rpt
report_tns -digits 1 >> $output_dir/slack.rpt

# Count flops by clock and cells by threshold
set counts {}
foreach clock {core_clk lite_clk} {
  set flops 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match DFF* [get_property $cell ref_name]]} {
      incr flops
    }
  }
  lappend counts "flops $clock $flops"
}
set by_vt [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr by_vt $vt
    incr total
  }
}
dict for {vt count} $by_vt {
  lappend counts [format "cells %s %d %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
lappend counts "cells total $total"
set report [open $output_dir/counts.rpt w]
puts $report [join $counts \n]
close $report
foreach line $counts {
  puts "synth: $line"
}
