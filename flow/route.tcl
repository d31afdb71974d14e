source $::env(FLOW_HOOKS)

open_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_constraints $shift_sdc
estimate_as_extracted $extraction_rules
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
set top_layer [lindex [split $signal_layers -] end]

proc overflow {report} {
  set cells 0
  set excess 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage over]} {
        incr cells
        incr excess $over
      }
    }
    close $channel
  }
  list $cells $excess
}

proc write_route_reports {stage} {
  global reports
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel "wns [format %.3f [sta::worst_slack -max]]"
  puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
  puts $channel "hold_wns [format %.3f [sta::worst_slack -min]]"
  puts $channel "hold_tns [format %.3f [sta::total_negative_slack -min]]"
  close $channel
  report_checks -path_delay max -group_path_count 20 -digits 3 -fields {slew cap fanout} >> $reports/${stage}_timing.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/${stage}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  report_clock_skew -digits 3 > $reports/${stage}_skew.txt
  puts "$stage: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"
}

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

global_route -congestion_report_file $reports/5_1_congestion_before_repair.rpt -allow_congestion
estimate_parasitics -global_routing
write_route_reports 5_1_global_route_before_repair

# REPAIR ON GLOBAL ROUTES
# Setup reads worse on global routes than on placement estimates, and detours add load, so limits and slack are
# repaired again here, with loads kept a margin under their limits for the extracted wires to come.
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $max_wire_length
keep_scan_enable_tree $scan_enable_port 1
repair_timing -setup -setup_margin $setup_margin
keep_scan_enable_tree $scan_enable_port 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
write_route_reports 5_1_global_route

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/5_1_antenna.txt

lassign [overflow $reports/5_1_congestion.rpt] congested excess
set channel [open $reports/5_1_congestion.txt w]
puts $channel "congested_gcells $congested"
puts $channel "overflow_tracks $excess"
close $channel
report_design_area > $reports/5_1_area.txt
save_stage 5_1_global_route

# Detailed routing goes on only from a global route that nearly meets setup and keeps its overflow within the limit.
set wns [sta::worst_slack -max]
if {$excess > $route_overflow_limit || $wns < $route_wns_floor} {
  error "route: global route left $excess tracks of overflow and [format %.3f $wns] ns of setup slack"
}

# DETAILED ROUTE
detailed_route -top_routing_layer $top_layer

# REPAIR ON EXTRACTED WIRES
# Hold is repaired once more on the routed wires, with the memories' margin.
repair_on_routed_wires $hold_margin $extraction_rules $top_layer

# FILL
# Decap cells are left out of the fill because they break Metal1 spacing in this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_route_drc.rpt -top_routing_layer $top_layer
check_antennas -report_file $reports/5_route_antenna.txt

# Router markers, with those between supply wires alone counted apart: the grid's own, present before routing.
set violations 0
set grid_markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt]
  foreach marker [lrange [split [string map [list "violation type:" \x01] [read $channel]] \x01] 1 end] {
    incr violations
    set sources {}
    regexp {srcs:([^\n]*)} $marker -> sources
    set signal 0
    foreach source $sources {
      if {![regexp "^net:($power_net|$ground_net)\$" $source]} { set signal 1 }
    }
    if {!$signal} { incr grid_markers }
  }
  close $channel
}
set channel [open $reports/5_route_drc.txt w]
puts $channel "router_violations $violations"
puts $channel "supply_only_markers $grid_markers"
puts $channel "signal_markers [expr {$violations - $grid_markers}]"
close $channel
puts "5_route: $violations router markers, [expr {$violations - $grid_markers}] on signal nets"

report_design_area > $reports/5_route_area.txt
write_verilog $::env(FLOW_OUT)/5_route.v
save_stage 5_route
