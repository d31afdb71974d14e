source [file join [file dirname [info script]] .. .. flow zfeq_core settings.tcl]
source $::env(FLOW_HOOKS)

set eco_dir [file dirname [info script]]
set base $::env(ECO_BASE)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set python [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}]
set top_layer [lindex [split $signal_layers -] end]

# ECO SETTINGS
set prefix eco2_                                ;# names of the cells and nets that the change adds
set scan_enable_port_buffer sg13g2_buf_8        ;# at the scan_en pin, ahead of the tree
set antenna_rounds 3                            ;# detailed routes that may follow an antenna repair

# START LAYOUT
# The start must be ECO 1's routed zfeq_core, known by the hash of its DEF without the header statements.
set channel [open $::env(ECO_DEF_HASH)]
set expected [string trim [read $channel]]
close $channel
set found [exec $python $eco_dir/../def_hash.py $base/6_final.def]
puts "eco2: start DEF hash, committed $expected"
puts "eco2: start DEF hash, found     $found ($base/6_final.def)"
if {$found ne $expected} { error "eco2: $base/6_final.def is not ECO 1's layout of zfeq_core" }

read_views
read_db $base/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_constraints $shift_sdc
estimate_as_extracted $extraction_rules

# START STATE
proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

set start_place [dict create]
set start_touch [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  if {[$inst isDoNotTouch]} { dict set start_touch [$inst getName] 1 }
}
set start_pins [dict create]
set start_net_touch [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [pin_set $net]
  if {[$net isDoNotTouch]} { dict set start_net_touch [$net getName] 1 }
}

remove_fillers
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental -allow_congestion

# ECO 1'S SCAN ENABLE TREE
# Every buffer and inverter below the port goes. Its loads must be the scan enables of scan flops (SCE) and the test
# enables of clock gates (SCE), and the tree must have no other driver, port or load.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {[$scan_enable_net getBTermCount] != 1} {
  error "eco2: the net of $scan_enable_port has [$scan_enable_net getBTermCount] ports"
}

proc tree_leaf {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin ne "SCE"} { return 0 }
  expr {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] getName] eq $::clock_gate_cell}
}

set tree_removed {}
set leaves {}
set front [list $scan_enable_net]
set depth 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    set drivers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        if {![dict exists $start_place [$inst getName]]} { error "eco2: [$inst getName] of the scan enable tree is new" }
        set output [[$inst getFirstOutput] getNet]
        if {[$output getBTermCount] > 0} { error "eco2: [$inst getName] of the scan enable tree drives a port" }
        lappend tree_removed "[$inst getName] $master"
        lappend next $output
      } elseif {[tree_leaf $iterm]} {
        lappend leaves "[$inst getName]/SCE"
      } else {
        error "eco2: [$inst getName]/[[$iterm getMTerm] getName] ($master) on the scan enable net [$net getName]"
      }
    }
    if {$drivers != ($net eq $scan_enable_net ? 0 : 1)} {
      error "eco2: the scan enable net [$net getName] has $drivers drivers"
    }
  }
  if {[llength $next]} { incr depth }
  set front $next
}
set inverters [llength [lsearch -all $tree_removed "* sg13g2_inv_*"]]
puts "eco2: ECO 1's scan enable tree, [llength $tree_removed] cells ([expr {[llength $tree_removed] - $inverters}]\
  buffers, $inverters inverters) in $depth levels, [llength $leaves] scan enable pins"

# NEW TREE
# The placement stage's procedure groups the pins by region into a tree of buffers. It names them after the placement
# stage's tree, so they take the ECO's prefix here.
build_scan_enable_tree $scan_enable_net $scan_enable_fanout $scan_enable_buffers

# PORT BUFFER
# The procedure leaves the port driving the tree's top buffers across the block, some 0.45 pF on the pin, which the
# top's one-drive buffer on scan_en cannot drive within the slew limit. A buffer at the pin takes that load, as every
# other port that switches has its own, and the pin sees the input of one cell.
set port_box [[$block findBTerm $scan_enable_port] getBBox]
set core_box [$block getCoreArea]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_port_buffer] scan_enable_port_buffer]
set buffered [odb::dbNet_create $block scan_enable_port_buffered]
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $buffered
}
[$buffer findITerm A] connect $scan_enable_net
[$buffer findITerm X] connect $buffered
set x [expr {max([$core_box xMin], min([$core_box xMax] - [[$buffer getMaster] getWidth], [$port_box xMin]))}]
set y [expr {max([$core_box yMin], min([$core_box yMax], [$port_box yMin]))}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

set tree_added {}
set tree_levels 0
set reached {}
set front [list $scan_enable_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      foreach {object name} [list $inst ${prefix}[$inst getName] $output ${prefix}[$output getName]] {
        if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { error "eco2: $name exists already" }
        if {![$object rename $name]} { error "eco2: [$object getName] could not take the name $name" }
      }
      lappend tree_added "[$inst getName] [[$inst getMaster] getName]"
      lappend next $output
    }
  }
  if {[llength $next]} { incr tree_levels }
  set front $next
}
if {[lsort $reached] ne [lsort $leaves]} {
  error "eco2: the new tree reaches [llength $reached] pins, not the [llength $leaves] of ECO 1's tree"
}
puts "eco2: scan enable tree built again, [llength $tree_added] buffers in $tree_levels levels"

# KEEP
# Cells and nets of ECO 1 are kept from every repair, and so is the new tree: on the routed layout the wire length bound
# of repair_design rebuffers some 380 of its nets, down to sg13g2_buf_1, and books them as fanout violations (run r14).
# The marks come off once the layout is routed.
proc changed_nets {} {
  global block start_pins
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_set $net]} { lappend changed $net }
  }
  return $changed
}

proc keep {keep} {
  global block start_place start_touch start_net_touch tree_added scan_enable_port
  foreach row $tree_added { [$block findInst [lindex $row 0]] setDoNotTouch $keep }
  keep_scan_enable_tree $scan_enable_port $keep
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} continue
    $inst setDoNotTouch [expr {$keep || [dict exists $start_touch $name]}]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch [expr {$keep || [dict exists $start_net_touch [$net getName]]}]
  }
}

# Every cell of ECO 1 is locked, so that only new cells move; statuses return at the end.
proc lock_start {lock} {
  global block start_place
  foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} continue
    set status [lindex [dict get $start_place [$inst getName]] 4]
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : "PLACED"}]
  }
}

proc check_places {step} {
  global block start_place
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} continue
    lassign [dict get $start_place $name] master x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved "$name from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    }
  }
  foreach row $moved { puts "eco2: $step moved $row" }
  if {[llength $moved]} { error "eco2: $step moved [llength $moved] cells of ECO 1" }
}

keep 1

# LEGALIZATION
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set aimed [dict create]
foreach row $tree_added {
  set inst [$block findInst [lindex $row 0]]
  dict set aimed [$inst getName] [centre $inst]
}
lock_start 1
detailed_placement
check_placement -verbose
check_places legalization
set displaced {}
dict for {name place} $aimed {
  lassign $place x y
  lassign [centre [$block findInst $name]] cx cy
  set far [dbu [expr {abs($cx - $x) + abs($cy - $y)}]]
  if {$far > 0} { lappend displaced [list $name $far] }
}
set displaced [lsort -real -decreasing -index 1 $displaced]
set far_moves [llength [lmap row $displaced { expr {[lindex $row 1] > 10.0 ? $row : [continue]} }]]
puts "eco2: legalization moved [llength $displaced] new buffers, $far_moves of them more than 10 um, at most\
  [format %.1f [expr {[llength $displaced] ? [lindex $displaced 0 1] : 0}]] um"

proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

set changed [changed_nets]
puts "eco2: [llength $changed] nets with changed pins, [clear_wires $changed] of them lost their wires"

# GLOBAL ROUTE
proc overflow {report} {
  set cells 0
  set excess 0
  if {![file exists $report]} { error "eco2: no congestion report $report" }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage over]} {
      incr cells
      incr excess $over
    }
  }
  close $channel
  list $cells $excess
}

# The router writes the congestion report only where gcells overflow, so an old report goes first.
proc route_check {stage} {
  global reports
  set report $reports/${stage}_congestion.rpt
  file delete $report
  global_route -end_incremental -congestion_report_file $report -allow_congestion -verbose
  if {![file exists $report]} { close [open $report w] }
  lassign [overflow $report] cells excess
  puts "eco2: $stage global route, $excess tracks of overflow on $cells gcells"
  if {$excess > 0} { error "eco2: $stage global route left $excess tracks of overflow" }
}

proc timing_rows {stage} {
  global reports
  estimate_parasitics -global_routing
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel "wns [format %.3f [sta::worst_slack -max]]"
  puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
  puts $channel "hold_wns [format %.3f [sta::worst_slack -min]]"
  puts $channel "hold_tns [format %.3f [sta::total_negative_slack -min]]"
  close $channel
  report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $reports/${stage}_timing.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/${stage}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  puts "eco2: $stage, wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"
}

route_check eco2_1_global_route
timing_rows eco2_1_global_route

# REPAIR
# Everything is kept, so the repairs can only report: scan_en is held by case analysis in every mode, and the tree
# shares no net with a timed path.
global_route -start_incremental -allow_congestion
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_places repair
set changed [changed_nets]
puts "eco2: after repair [llength $changed] nets with changed pins, [clear_wires $changed] more lost their wires"
route_check eco2_2_global_route
timing_rows eco2_2_global_route
write_db $::env(FLOW_OUT)/5_1_eco_global_route.odb
set wns [sta::worst_slack -max]
if {$wns < $route_wns_floor} { error "eco2: global route left [format %.3f $wns] ns of setup slack" }

# ANTENNAS
# No repair on global routes, where it would put jumpers on nets of ECO 1 near the ratio margin. The detailed route
# cures the new nets, and a repair follows only where the check after it finds a violation.
check_antennas -report_file $reports/eco2_global_route_antenna.txt

# DETAILED ROUTE
detailed_route -top_routing_layer $top_layer
check_places "detailed route"
repair_on_routed_wires $hold_margin $extraction_rules $top_layer
check_places "repair on routed wires"

# The tree's nets open again for antenna diodes; its buffers stay kept.
keep_scan_enable_tree $scan_enable_port 0

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_places fill
proc diode_count {} {
  llength [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $::antenna_diode ? $inst : [continue]}
  }]
}
set diodes_before [diode_count]
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $reports/eco2_route_drc.rpt -top_routing_layer $top_layer
  set antennas [check_antennas -report_file $reports/eco2_route_antenna.txt]
  if {$antennas == 0} break
  if {$round >= $antenna_rounds} { error "eco2: $antennas antenna violations after $round detailed routes" }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
}

# Router markers, with those between supply wires alone counted apart.
set violations 0
set grid_markers 0
if {[file exists $reports/eco2_route_drc.rpt]} {
  set channel [open $reports/eco2_route_drc.rpt]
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
set channel [open $reports/eco2_route_drc.txt w]
puts $channel "router_violations $violations"
puts $channel "supply_only_markers $grid_markers"
puts $channel "signal_markers [expr {$violations - $grid_markers}]"
close $channel
puts "eco2: $violations router markers, [expr {$violations - $grid_markers}] on signal nets"
if {$violations > $grid_markers} {
  error "eco2: the detailed route left [expr {$violations - $grid_markers}] markers on signal nets"
}

# NAMES
# Diodes and buffers that the antenna and routed-wire repairs add take the ECO's prefix too; fill keeps the names of
# its row and site.
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] || [string match $prefix* $name]} continue
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
  if {[$block findInst $prefix$name] ne "NULL" || ![$inst rename $prefix$name]} {
    error "eco2: $name could not take the prefix"
  }
  lappend renamed "$name [[$inst getMaster] getName]"
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] || [string match $prefix* $name] || [$net getSigType] in {POWER GROUND}} continue
  if {[$block findNet $prefix$name] ne "NULL" || ![$net rename $prefix$name]} {
    error "eco2: net $name could not take the prefix"
  }
  lappend renamed "net $name"
}

# CELLS OF ECO 1
# Statuses and marks return to ECO 1's; a cell of ECO 1 that moved or changed stops the stage.
keep 0
lock_start 0
set moved {}
set resized {}
set fill_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  lassign [dict get $start_place $name] master x y orient status
  if {[[$inst getMaster] getName] ne $master} {
    if {[lsearch -exact $fill_cells $master] >= 0} {
      incr fill_resized
    } else {
      lappend resized "$name $master [[$inst getMaster] getName]"
    }
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    lappend moved "$name from $x $y $orient $status to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
foreach row $moved { puts "eco2: moved $row" }
foreach row $resized { puts "eco2: resized $row" }
if {[llength $moved] || [llength $resized]} {
  error "eco2: [llength $moved] cells of ECO 1 moved, [llength $resized] resized"
}

# RECORDS
set channel [open $reports/eco_changes.txt w]
puts $channel "scan enable tree of ECO 1 removed: [llength $tree_removed] cells ($inverters inverters) in $depth levels"
foreach row $tree_removed { puts $channel "  removed $row" }
puts $channel "scan enable tree built again: [llength $tree_added] buffers in $tree_levels levels, [llength $leaves] pins"
foreach row $tree_added { puts $channel "  added $row" }
puts $channel "new buffers moved by legalization: [llength $displaced], $far_moves of them more than 10 um"
foreach row $displaced { puts $channel "  moved [lindex $row 0] [format %.1f [lindex $row 1]] um" }
puts $channel "antenna diodes before the last detailed routes: $diodes_before, after: [diode_count]"
puts $channel "cells and nets of the repairs given the prefix: [llength $renamed]"
foreach row $renamed { puts $channel "  renamed $row" }
puts $channel "fill cells of ECO 1 that kept their name in a gap of another width: $fill_resized"
close $channel

# The scan chains are ECO 1's.
file copy -force $base/scan_chains.txt $::env(FLOW_OUT)/scan_chains.txt

report_design_area > $reports/eco2_route_area.txt
write_verilog $::env(FLOW_OUT)/5_route.v
save_stage 5_route
