source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

open_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_constraints $shift_sdc
estimate_as_extracted $extraction_rules
set reports $::env(FLOW_OUT)/reports

# FINAL DATABASE
global_connect
check_placement -verbose
write_verilog $::env(FLOW_OUT)/6_final.v
save_stage 6_final

# TIMING ON EXTRACTED WIRES
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_OUT)/6_final.spef
set channel [open $reports/6_final_timing.txt w]
puts $channel "wns [format %.3f [sta::worst_slack -max]]"
puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
puts $channel "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $channel "hold_tns [format %.3f [sta::total_negative_slack -min]]"
close $channel
report_checks -path_delay max -group_path_count 20 -digits 3 -fields {slew cap fanout} >> $reports/6_final_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/6_final_timing.txt
report_clock_skew -digits 3 > $reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_design_area > $reports/6_final_area.txt
puts "6_final: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
  hold [format %.3f [sta::worst_slack -min]] ns"

# GDS
# zfeq_core's own layout, with its memories, stands in for its view.
set layouts [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $block_views/6_final.gds]
set command [list [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}] \
  [file join [file dirname [info script]] .. def_to_gds.py] --def $::env(FLOW_OUT)/6_final.def \
  --map $platform_dir/sg13g2.map --out $::env(FLOW_OUT)/6_final.gds]
foreach lef [list $tech_lef $cell_lef $block_views/$block_name.lef] { lappend command --lef $lef }
foreach gds $layouts { lappend command --gds $gds }
puts [exec {*}$command 2>@1]
