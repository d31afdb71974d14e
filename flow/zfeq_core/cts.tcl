source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

open_stage 3_place
read_constraints
estimate_as_extracted $extraction_rules
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# PORT BUFFERS
# Every port that switches needs its own buffer at the edge. The scan enable has its tree from placement, and the
# ports under case analysis get one by hand, since buffer_ports leaves them out.
buffer_ports -buffer_cell $port_buffer
foreach port $case_ports {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {$direct} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}
detailed_placement

# RESET TREE
# Placement repairs leave the reset behind the test-mode mux as a chain some thirty buffers deep, which misses the
# reset's 4.5 ns bound in scan shift by over a nanosecond. The chain goes, and a tree by region takes its place. Loads
# behind an inverter keep their own buffers.
set reset_root {}
foreach inst [$block getInsts] {
  if {![string match $reset_sync_stage [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set mux [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$mux getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      set reset_root [[$mux findITerm X] getNet]
    }
  }
}
if {$reset_root eq {}} { error "cts: no test-mode mux behind $reset_sync_stage" }

set leaves {}
set old_buffers {}
set front [list $reset_root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend next [[$inst getFirstOutput] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  set front $next
}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $reset_root
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Pins are halved across the longer side of their spread until a group fits the fanout limit; each group gets a
# buffer at its centre, and the buffers are grouped the same way until one drives them all from the mux.
proc regions {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set cut [expr {(([llength $items] + $limit - 1) / $limit / 2) * $limit}]
  concat [regions [lrange $sorted 0 [expr {$cut - 1}]] $limit] [regions [lrange $sorted $cut end] $limit]
}

set level 0
set reset_buffer_count 0
while {1} {
  set loads {}
  foreach iterm [$reset_root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= 1} break
  set master [[ord::get_db] findMaster [lindex $reset_buffers [expr {min($level, [llength $reset_buffers] - 1)}]]]
  foreach group [regions $loads $reset_fanout] {
    set name reset_tree_${level}_$reset_buffer_count
    incr reset_buffer_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $reset_root
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  incr level
}
# The tree is kept from repairs, which size it down for area where the function's own reset timing is loose.
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
global_connect
detailed_placement
puts "reset tree: [llength $leaves] loads, [llength $old_buffers] buffers removed, $reset_buffer_count placed in $level levels"

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder balances the memories with the flops and ignores set_clock_latency on their pins, so their clock
# pins leave the tree here and get a shorter tree of their own once the main tree stands.
set macros {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
build_clock_tree $cts_buffers $cts_root_buffer $cts_cluster_size $cts_max_skew

# MEMORY TREE
# Each memory clock pin hangs from the main tree, from the latest buffer output that still reaches the pin ahead of
# its target through repeaters along the open side of its stack. Delay cells then trim pins that lead too far.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} { get_property $pin arrival_max_rise }

proc capture_arrival {macro} {
  set outputs {}
  foreach iterm [[$::block findInst $macro] getITerms] {
    if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend outputs [sta::find_pin $macro/[[$iterm getMTerm] getName]]
    }
  }
  set sum 0.0
  set count 0
  foreach endpoint [get_fanout -from $outputs -endpoints_only -levels 4] {
    set clock_pin [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [[[$clock_pin getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + [pin_arrival [sta::find_pin [[$clock_pin getInst] getName]/CLK]]}]
    incr count
  }
  if {$count == 0} { error "cts: no capture flops found behind $macro" }
  expr {$sum / $count}
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [dbu $x] [dbu $y]
}

proc inside_macro {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {[um $x] > [$box xMin] - [um 2] && [um $x] < [$box xMax] + [um 2] &&
        [um $y] > [$box yMin] - [um 2] && [um $y] < [$box yMax] + [um 2]} { return 1 }
  }
  return 0
}

set sram_buffer_count 0
proc add_repeater {input x y} {
  global block sram_tree_buffer sram_buffer_count
  set name sram_clock_$sram_buffer_count
  incr sram_buffer_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tree_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [um [on_grid $x]] [um [on_grid $y]]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters every step along a path of points, skipping places on macros; returns the last net.
proc repeat_along {net points} {
  global sram_tree_step
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along $sram_tree_step} {$along < $length} {set along [expr {$along + $sram_tree_step}]} {
      set x [expr {$x0 + ($x1 - $x0) * $along / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $along / $length}]
      if {![inside_macro $x $y]} { set net [add_repeater $net $x $y] }
    }
    lassign $point x0 y0
  }
  return $net
}

# Buffer outputs behind a source net through buffers alone, so that no pin passes another clock gate. A clock gate's
# own output is no tap: in r05 the resp memory's repeater hung there put 500 um of wire on the gate's weak output and
# made the response builder's whole gated tree 0.55 ns late.
proc tree_taps {source} {
  set taps {}
  set bterm [$source get1stBTerm]
  if {$bterm ne "NULL"} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend taps [list $source [dbu $x] [dbu $y] 0.0]
  }
  set front [list $source]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        lappend next $output
        lassign [$inst getLocation] x y
        lappend taps [list $output [dbu $x] [dbu $y] [pin_arrival [sta::find_pin [$inst getName]/X]]]
      }
    }
    set front $next
  }
  return $taps
}

# Where a pin leaves its stack: beside the macro, on the side away from the core edge and nearer the pin.
proc pin_exit {iterm} {
  set core [$::block getCoreArea]
  lassign [pin_point $iterm] px py
  set box [[$iterm getInst] getBBox]
  set west [dbu [$box xMin]]
  set east [dbu [$box xMax]]
  set flush_west [expr {[$box xMin] - [$core xMin] < [um 10]}]
  set flush_east [expr {[$core xMax] - [$box xMax] < [um 10]}]
  set mouth [expr {$flush_west || (!$flush_east && $east - $px < $px - $west) ? $east + 10.0 : $west - 10.0}]
  set step_out [expr {[[$iterm getInst] getOrient] eq "MX" ? 5.0 : -5.0}]
  list $mouth [expr {$py + $step_out}] $px
}

# The latest tap whose estimated arrival at the pin stays ahead of the target.
proc latest_tap {taps target mouth y px} {
  global sram_stage_delay sram_tree_step cts_cluster_size
  set best {}
  set best_arrival -1e9
  foreach tap $taps {
    lassign $tap net x tap_y arrival
    if {[llength [$net getITerms]] > $cts_cluster_size} continue
    set length [expr {abs($x - $mouth) + abs($tap_y - $y) + abs($mouth - $px)}]
    set estimate [expr {$arrival + $sram_stage_delay * (1 + floor($length / $sram_tree_step))}]
    if {$estimate <= $target && $estimate > $best_arrival} {
      set best $tap
      set best_arrival $estimate
    }
  }
  return $best
}

lassign $sram_clock_lead least most
set taps_by_source {}
foreach entry $sram_pins {
  lassign $entry iterm source_name
  if {![dict exists $taps_by_source $source_name]} {
    dict set taps_by_source $source_name [tree_taps [$block findNet $source_name]]
  }
  set macro [[$iterm getInst] getName]
  lassign [pin_exit $iterm] mouth y px
  set target [expr {[capture_arrival $macro] - $sram_clock_aim}]
  set best [latest_tap [dict get $taps_by_source $source_name] $target $mouth $y $px]

  # With no tap early enough behind a clock gate, a buffer beside the gate drives the pin with no repeaters. resp's
  # gate stands amid its unit's registers, 650 um from resp, and every tap of its tree came too late for the lead.
  set source [$block findNet $source_name]
  set driver [$source getFirstOutput]
  if {$best eq {} && $driver ne "NULL" && [string match $sram_gate_cells [[[$driver getInst] getMaster] getName]]} {
    lassign [[$driver getInst] getLocation] gate_x gate_y
    $iterm connect [add_repeater $source [dbu $gate_x] [dbu $gate_y]]
    continue
  }

  # Elsewhere, with none early enough, the earliest tap serves and the lead check below reports the pin.
  if {$best eq {}} {
    foreach tap [dict get $taps_by_source $source_name] {
      lassign $tap net x tap_y arrival
      if {[llength [$net getITerms]] > $cts_cluster_size} continue
      if {$best eq {} || $arrival < [lindex $best 3]} { set best $tap }
    }
  }
  lassign $best net x tap_y
  set net [repeat_along $net [list [list $x $tap_y] [list $mouth $tap_y] [list $mouth $y] [list $px $y]]]
  set net [add_repeater $net $px $y]
  $iterm connect $net
}
detailed_placement
estimate_parasitics -placement

# MEMORY CLOCK LEAD
# Each memory clock pin is compared with the mean clock arrival at the flops that capture its read data. Pins that
# lead by more than the window get delay cells; a pin that leads by less is reported and left.
set delay_count 0
set lead_rows {}
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  set macro [[$iterm getInst] getName]
  set pin_name $macro/[[$iterm getMTerm] getName]
  set flops [capture_arrival $macro]
  set lead [expr {$flops - [pin_arrival [sta::find_pin $pin_name]]}]
  set added 0
  while {$lead > $most && $added < 6} {
    lassign [pin_point $iterm] px py
    insert_buffer -buffer_cell $sram_delay_cell -load_pins [sta::find_pin $pin_name] -location [list $px $py] \
      -buffer_name sram_clock_delay_$delay_count -net_name sram_clock_delay_${delay_count}_net
    incr delay_count
    incr added
    detailed_placement
    estimate_parasitics -placement
    set lead [expr {$flops - [pin_arrival [sta::find_pin $pin_name]]}]
  }
  lappend lead_rows [format "%-48s %7.3f %7.3f %6.3f %d" $pin_name [pin_arrival [sta::find_pin $pin_name]] $flops $lead $added]
  if {$lead < $least || $lead > $most} { puts "\[WARNING\] cts: $pin_name leads its flops by [format %.3f $lead] ns" }
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_constraints $shift_sdc
estimate_as_extracted $extraction_rules
estimate_parasitics -placement

proc write_clock_reports {stage} {
  global reports lead_rows
  set arrivals {}
  foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    lappend arrivals [pin_arrival $pin]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set channel [open $reports/${stage}_clock.txt w]
  puts $channel "flops $count"
  puts $channel "insertion_mean [format %.3f $mean]"
  puts $channel "insertion_min [format %.3f [tcl::mathfunc::min {*}$arrivals]]"
  puts $channel "insertion_max [format %.3f [tcl::mathfunc::max {*}$arrivals]]"
  puts $channel "wns [format %.3f [sta::worst_slack -max]]"
  puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
  puts $channel "hold_wns [format %.3f [sta::worst_slack -min]]"
  puts $channel "hold_tns [format %.3f [sta::total_negative_slack -min]]"
  puts $channel ""
  puts $channel "memory clock pin                                 arrival   flops   lead delays"
  foreach row $lead_rows { puts $channel $row }
  close $channel
  report_clock_skew -digits 3 >> $reports/${stage}_clock.txt
  report_clock_skew -hold -digits 3 >> $reports/${stage}_clock.txt
  puts "$stage: insertion [format %.3f $mean] ns, wns [format %.3f [sta::worst_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"
}
write_clock_reports 4_1_tree

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
write_clock_reports 4_cts
report_checks -path_delay max -group_path_count 20 -digits 3 -fields {slew cap fanout} > $reports/4_cts_timing.txt
report_checks -path_delay min -group_path_count 20 -digits 3 -fields {slew cap fanout} > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
report_design_area > $reports/4_cts_area.txt
save_stage 4_cts
