source [file join [file dirname [info script]] zfeq_core settings.tcl]

# SCAN ENABLE DELAY OF BOTH LEVELS
# Every sign-off mode holds scan_en by case analysis, so no mode times it. This session reads both final netlists and
# SPEFs at one corner in the scan shift mode with scan_en free, and writes how long scan_en takes from its port to the
# scan enable pin of every scan flop: the time that a tester must leave between a change of scan_en and the next clock
# edge. It measures; it judges nothing.
set corner $::env(FLOW_CORNERS)
read_views
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design -hier zfeq

proc read_parasitics {} {
  read_spef -path u_core $::env(FLAT_CORE_SPEF)
  read_spef $::env(FLAT_TOP_SPEF)
}
read_parasitics
set ::clock_tree_built 1
read_constraints
read_parasitics
set_propagated_clock [all_clocks]

# The port changes at an edge of clk or reg_clk at the top's clock pins, with no budget of its own. Both shift clocks
# run at 20 MHz.
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
set_input_delay 0.0 -clock clk $scan_en
set_input_delay 0.0 -clock reg_clk -add_delay $scan_en

set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report "corner $corner"
foreach name {FLAT_TOP_NETLIST FLAT_CORE_NETLIST FLAT_TOP_SPEF FLAT_CORE_SPEF FLOW_SDC} {
  puts $report "[string tolower [string range $name 5 end]] {$::env($name)}"
}

# Latest and earliest arrival at each scan enable pin, of either edge.
set pins [get_pins -hierarchical */SCE]
set latest {}
set earliest {}
foreach pin $pins {
  set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
  if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
}
puts $report "scan_enable_pins [llength $pins]"
puts $report "latest_ns [format %.3f [lindex $latest 0]] [lindex $latest 1]"
puts $report "earliest_ns [format %.3f [lindex $earliest 0]] [lindex $earliest 1]"

# Slack of the paths from scan_en against the shift clocks: setup against the next edge, hold against the same one.
# A negative hold slack is the time that the tester must wait after an edge before it changes scan_en.
foreach {delay name} {max setup min hold} {
  set paths [find_timing_paths -from $scan_en -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no $name path from scan_en" }
  set path [lindex $paths 0]
  puts $report "${name}_slack_ns [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
close $report
report_checks -from $scan_en -path_delay max -fields {slew cap fanout} -digits 3 \
  > [file rootname $::env(SCAN_ENABLE_REPORT)]_path.txt
report_checks -from $scan_en -path_delay min -digits 3 >> [file rootname $::env(SCAN_ENABLE_REPORT)]_path.txt
