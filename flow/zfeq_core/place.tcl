source [file join [file dirname [info script]] settings.tcl]

open_stage 2_5_pdn
read_constraints
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

proc write_timing_reports {stage} {
  global reports
  estimate_parasitics -placement
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel "wns [format %.3f [sta::worst_slack -max]]"
  puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
  close $channel
  report_checks -path_delay max -group_path_count 20 -digits 3 -fields {slew cap fanout} >> $reports/${stage}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  puts "$stage: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
}

# CHANNEL MOUTHS
# Every read and write net of a stacked memory leaves its pin channel through the channel's open end, and logic that
# the placer packs there overflowed global routing by a track at the mouths of the three-deep stacks. The mouths get
# a density cap, inside the channel and as far again outside it, where the wires turn (r05 overflowed there).
set core [$block getCoreArea]
set memories [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
lassign $channel_mouth mouth_depth mouth_density
set mouths 0
foreach lower $memories {
  foreach upper $memories {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [dbu [expr {[$high yMin] - [$low yMax]}]]
    if {$gap <= 0 || $gap > $pin_channel + 1.0} continue
    set x0 [expr {max([$low xMin], [$high xMin])}]
    set x1 [expr {min([$low xMax], [$high xMax])}]
    if {$x1 <= $x0} continue
    set ends {}
    if {$x0 - [$core xMin] > [um $macro_halo]} {
      lappend ends [list [expr {$x0 - [um $mouth_depth]}] [expr {$x0 + [um $mouth_depth]}]]
    }
    if {[$core xMax] - $x1 > [um $macro_halo]} {
      lappend ends [list [expr {$x1 - [um $mouth_depth]}] [expr {$x1 + [um $mouth_depth]}]]
    }
    foreach end $ends {
      lassign $end left right
      create_blockage -region [list [dbu $left] [dbu [$low yMax]] [dbu $right] [dbu [$high yMin]]] -max_density $mouth_density
      incr mouths
    }
  }
}

puts "channel mouths with a density cap: $mouths"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Flops are cut into bands by height, one chain a band from the south. A chain runs west along the lower half of its
# band and back east along the upper half, in serpentine columns, so that it starts and ends near its pins on the east edge.
proc centre {inst} {
  set box [$inst getBBox]
  list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops origin direction} {
  global scan_column
  set keyed {}
  foreach flop $flops {
    lassign [lindex $flop 1] x y
    set column [expr {int(floor($direction * ($x - $origin) / $scan_column))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [lindex $flop 0]]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { lappend flops [list $inst [centre $inst]] }
}
set flops [lsort -real -index {1 1} $flops]
set die [$block getDieArea]
set east [dbu [$die xMax]]
set count [llength $flops]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set report [open $::env(FLOW_OUT)/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chain_count}] [expr {($chain + 1) * $count / $scan_chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $east -1] [serpentine [lrange $band $half end] 0 1]]

  # A synchronizer's first stage may sit anywhere in a chain but at its end.
  set last [expr {[llength $order] - 1}]
  while {[string match $scan_no_end [[lindex $order $last] getName]]} { incr last -1 }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set bterm [$block findBTerm $scan_in_port\[$chain\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in_port\[$chain\]]
    $bterm connect $net
  }
  puts $report "chain $chain [llength $order] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName].scan_q]
      $output connect $net
    }
    puts $report "  [$flop getName]"
  }

  # The scan output port takes the last Q through a buffer, in place of the tie cell that drove it.
  set port_net [[$block findBTerm $scan_out_port\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED
}
close $report

# Tie cells and buffers left without loads by the new scan outputs go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
    if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set removed 1
  }
}

# SCAN ENABLE TREE
# The placer's timing mode buffers the scan enable as a chain some twenty levels deep, so it is built again by region.
build_scan_enable_tree $scan_enable $scan_enable_fanout $scan_enable_buffers
global_connect

# CHECKS
# With the chains stitched, the flow stops on an endpoint that no constraint reaches and on a supply net that is not joined.
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.txt
set channel [open $reports/check_setup.txt]
set text [read $channel]
close $channel
if {[string match "*Warning*" $text]} { error "place: constraints leave endpoints open, see $reports/check_setup.txt" }
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $reports/power_grid_$net.txt
}

write_timing_reports 3_1_global_place
save_stage 3_1_global_place

# BUFFERING
# The mode's case analysis holds the scan enable and test mode, which repairs leave alone unless told. The scan
# enable tree is repaired only where a wire breaks a slew or load limit.
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Long nets that global placement left are repaired on legal places, then legalized again.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}
write_timing_reports 3_place

# Scan enable tree, from the port down.
set levels 0
set buffers 0
set front [list $scan_enable]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      incr buffers
      lappend next [[$inst getFirstOutput] getNet]
    }
  }
  if {[llength $next]} { incr levels }
  set front $next
}
set channel [open $reports/scan.txt w]
puts $channel "flops $count"
puts $channel "chains $scan_chain_count"
puts $channel "scan_enable_port_loads [$scan_enable getITermCount]"
puts $channel "scan_enable_buffers $buffers"
puts $channel "scan_enable_levels $levels"
close $channel

# CONGESTION
foreach {layer adjustment} $routing_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion

# Overflow summed over the gcells of the report.
set cells 0
set excess 0
if {[file exists $reports/congestion.rpt]} {
  set channel [open $reports/congestion.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage over]} {
      incr cells
      incr excess $over
    }
  }
  close $channel
}
set channel [open $reports/congestion.txt w]
puts $channel "congested_gcells $cells"
puts $channel "overflow_tracks $excess"
close $channel

report_design_area > $reports/area.txt
write_verilog $::env(FLOW_OUT)/3_place.v
save_stage 3_place
