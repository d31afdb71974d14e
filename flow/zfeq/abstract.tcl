source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as for zfeq_core's views.
set corner $::timing_corners
if {[llength $corner] != 1} { error "abstract: FLOW_CORNERS must name one corner, not '$corner'" }
open_stage 6_final
set ::clock_tree_built 1

# VIEW CONSTRAINTS
# The driving cells and the test ports' case analysis go from the copy that the views are written with.
set views $::env(FLOW_OUT)/views
file mkdir $views
set source [open $::env(FLOW_SDC)]
set copy [open $views/zfeq_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} continue
  puts $copy $line
}
close $source
close $copy
read_sdc $views/zfeq_views_$corner.sdc
source $rc_file
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/6_final.spef

# VIEWS
set name [string map {typ typical} $corner]
write_timing_model -corner $corner -library_name zfeq_$name $::env(FLOW_OUT)/zfeq_$name.lib
if {$corner eq "slow"} { write_abstract_lef $::env(FLOW_OUT)/zfeq.lef }
puts "abstract: $corner view written"
