source [file join [file dirname [info script]] zfeq_core settings.tcl]

# VIEWS AND NETLISTS
# One corner per session: with several loaded, generated and divided clocks mix their corners.
set corner $::env(FLOW_CORNERS)
read_views
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design -hier zfeq

# PARASITICS AND CONSTRAINTS
# The SPEFs are read on both sides of the constraints. The port budgets pick their reference pin from the extracted
# clock arrivals, and a load set after a SPEF is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
  read_spef -path u_core $::env(FLAT_CORE_SPEF)
  if {$::env(FLAT_TOP_SPEF) ne ""} { read_spef $::env(FLAT_TOP_SPEF) }
}
read_parasitics
set ::clock_tree_built 1
read_constraints
foreach sdc $::env(FLAT_EXTRA_SDC) { read_sdc $sdc }
read_parasitics
set_propagated_clock [all_clocks]

# INPUTS
set report [open $::env(FLAT_REPORT) w]
puts $report "== inputs"
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $corner"
foreach name {FLAT_TOP_NETLIST FLAT_CORE_NETLIST FLAT_TOP_SPEF FLAT_CORE_SPEF FLOW_SDC FLAT_EXTRA_SDC} {
  puts $report "[string tolower [string range $name 5 end]] {$::env($name)}"
}
puts $report "cells [llength [get_cells -hierarchical *]]"
# The port budgets' reference pins, as the mode file chose them from the registers of both levels.
foreach {name variable} {clk clk_edge reg_clk reg_clk_edge} {
  set reference none
  if {[info exists ::$variable]} {
    set at [lsearch [set ::$variable] -reference_pin]
    if {$at >= 0} { set reference [get_full_name [lindex [set ::$variable] $at+1]] }
  }
  puts $report "reference_$name $reference"
}

# ANNOTATION
# A driver counts only if its net has loads: the memories' unused read ports drive nets with none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set list none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    set list partial
  } elseif {[string match "Found *" $name]} {
    set list unannotated
  }
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded($list) $name
  }
}
puts $report "== annotation"
foreach list {unannotated partial} {
  if {![info exists loaded($list)]} { set loaded($list) {} }
  puts $report "${list}_loaded [llength $loaded($list)]"
  foreach name [lrange $loaded($list) 0 9] { puts $report "${list}_pin $name" }
}

# CONSTRAINT GAPS
# The two resets have no input delay in any mode file, which bounds each by a max delay from its port instead.
puts $report "== constraints"
with_output_to_variable text { check_setup -verbose -no_input_delay }
foreach line [split $text \n] {
  if {[string match "  *" $line]} { puts $report "no_input_delay [string trim $line]" }
}
with_output_to_variable text {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks \
    -clock_gating
}
set gaps [lsearch -all -inline -not [split $text \n] ""]
puts $report "setup_gaps [llength $gaps]"
foreach line [lrange $gaps 0 9] { puts $report "setup_gap [string trim $line]" }

# SLACK
proc slack_or_none {value} {
  expr {$value > 1e29 || $value < -1e29 ? "none" : [format %.4f $value]}
}
puts $report "== slack"
puts $report "setup_wns [slack_or_none [sta::worst_slack -max]]"
puts $report "setup_tns [format %.4f [sta::total_negative_slack -max]]"
puts $report "hold_wns [slack_or_none [sta::worst_slack -min]]"
puts $report "hold_tns [format %.4f [sta::total_negative_slack -min]]"

# LEVEL BOUNDARY
# Every path that passes a pin of u_core, whichever side it starts on.
set boundary [get_pins u_core/*]
puts $report "== boundary"
puts $report "boundary_pins [llength $boundary]"
foreach {delay name} {max setup min hold} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  puts $report "boundary_${name}_wns [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]"
}
close $report

# PATHS
set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 1 -digits 3 >> $paths
report_checks -through $boundary -path_delay max -group_path_count 5 -digits 3 >> $paths
report_checks -through $boundary -path_delay min -group_path_count 5 -digits 3 >> $paths

# CLOCK ARRIVALS
# Late rise arrival with the derates applied at every register and memory clock pin, as the flow's own clock
# reports count it, and the flops behind each memory's read data.
if {$::env(FLAT_ARRIVALS) ne ""} {
  set arrivals [open $::env(FLAT_ARRIVALS) w]
  puts $arrivals "corner $corner"
  foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set kind [expr {[get_property $cell ref_name] in $sram_masters ? "sram" : "flop"}]
      puts $arrivals "$kind $clock [get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]]"
    }
    foreach pin [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      puts $arrivals "falling $clock [get_full_name $pin]"
    }
  }
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $sram_masters} continue
    set name [get_full_name $cell]
    foreach endpoint [get_fanout -from [get_pins $name/*DOUT*] -endpoints_only -levels 4] {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
      if {![llength $clock_pin] || [get_property [get_cells -of_objects $endpoint] ref_name] in $sram_masters} {
        puts $arrivals "other $name [get_full_name $endpoint]"
      } else {
        puts $arrivals "capture $name [get_full_name $clock_pin]"
      }
    }
  }
  puts $arrivals "end"
  close $arrivals
}

# The report is whole only once every step above has run.
set report [open $::env(FLAT_REPORT) a]
puts $report "== end"
close $report
