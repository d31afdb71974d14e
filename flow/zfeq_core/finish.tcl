source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

open_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_constraints $shift_sdc
estimate_as_extracted $extraction_rules
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports

# FINAL DATABASE
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
check_placement -verbose
write_verilog $::env(FLOW_OUT)/6_final.v
save_stage 6_final

# TIMING ON EXTRACTED WIRES
# Extraction alone in a fresh session read the tree a third faster than sign-off does. Estimates from the global
# routes go first, so that they stand for any net that extraction leaves out.
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_OUT)/6_final.spef
set arrivals {}
foreach pin [get_pins */CLK] {
  if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set channel [open $reports/6_final_timing.txt w]
puts $channel "wns [format %.3f [sta::worst_slack -max]]"
puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
puts $channel "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $channel "hold_tns [format %.3f [sta::total_negative_slack -min]]"
puts $channel "insertion_mean [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"

# The same, counted from the input of the clock port's first cell: the port's own driving model is not part of the
# block, and at the top the tree drives that cell.
set first_cell [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] 0]
set from_pin [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property $first_cell arrival_max_rise]}]
puts $channel "insertion_mean_from_pin [format %.3f $from_pin]"
puts $channel "insertion_min [format %.3f [tcl::mathfunc::min {*}$arrivals]]"
puts $channel "insertion_max [format %.3f [tcl::mathfunc::max {*}$arrivals]]"
close $channel
report_checks -path_delay max -group_path_count 20 -digits 3 -fields {slew cap fanout} >> $reports/6_final_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/6_final_timing.txt
report_clock_skew -digits 3 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_design_area > $reports/6_final_area.txt
puts "6_final: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
  hold [format %.3f [sta::worst_slack -min]] ns"

# GDS
# The DEF is streamed by KLayout with the flow's layer map, and the cells' and memories' own layouts replace their views.
set layouts [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters { lappend layouts $sram_dir/gds/$master.gds }
set command [list [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}] \
  [file join [file dirname [info script]] .. def_to_gds.py] --def $::env(FLOW_OUT)/6_final.def \
  --map $platform_dir/sg13g2.map --out $::env(FLOW_OUT)/6_final.gds]
foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs] { lappend command --lef $lef }
foreach gds $layouts { lappend command --gds $gds }
puts [exec {*}$command 2>@1]
