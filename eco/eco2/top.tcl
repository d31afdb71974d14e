source [file join [file dirname [info script]] .. .. flow zfeq settings.tcl]
source $::env(FLOW_HOOKS)

set eco_dir [file join [file dirname [info script]] ..]
set base $::env(ECO_BASE)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set python [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}]
set top_layer [lindex [split $signal_layers -] end]

# ECO SETTINGS
set prefix eco2_                                ;# names of the cells and nets that the change adds
set spread_rounds 40                            ;# rounds that pull each new cell to the mean of its neighbours
set search_radius 60.0                          ;# um around a new flop for its clock, reset and scan enable nets
set antenna_rounds 3                            ;# detailed routes that may follow an antenna repair
set reset_fanout 8                              ;# the kit's fanout limit, as on the strip's reset nets
set eco_setup_margin 0.1                        ;# ns

# RELEASE LAYOUT
# The start must be the top of release 1.1, known by the hash of its DEF without the header statements. The DEF is
# read rather than the database, because the database carries release 1.1's zfeq_core master, and the tool keeps the
# first of two masters of one name for DEF files and repairs. read_views has just read ECO 2's zfeq_core LEF.
set channel [open $::env(ECO_DEF_HASH)]
set expected [string trim [read $channel]]
close $channel
set found [exec $python $eco_dir/def_hash.py $base/6_final.def]
puts "eco: release DEF hash, committed $expected"
puts "eco: release DEF hash, found     $found ($base/6_final.def)"
if {$found ne $expected} { error "eco: $base/6_final.def is not the top of release 1.1" }

read_views
read_def $base/6_final.def
set block [ord::get_db_block]
set core_inst [$block findInst $block_instance]

# A DEF holds neither the core area nor the supply rules. The floorplan's core area comes back, since fill is named by
# its site counted from there, and the grid stage's rules, so that new cells reach the rails.
set rows_x1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
$block setCoreArea [odb::Rect [um $west_gap] [um $row_margin] $rows_x1 [expr {[[$block getDieArea] yMax] - [um $row_margin]}]]
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $block_power_net -inst_pattern $block_instance -pin_pattern "^$block_power_net\$" -power
add_global_connection -net $ground_net -inst_pattern $block_instance -pin_pattern {^VSS$} -ground

# The DEF reader makes every port of a special net special, VDD_EQ's too, which the grid stage made as a plain port.
# The port is made again as that stage made it.
set bterm [$block findBTerm $block_power_net]
set pin_boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  }
}
set net [$bterm getNet]
odb::dbBTerm_destroy $bterm
set bterm [odb::dbBTerm_create $net $block_power_net]
$bterm setIoType INOUT
$bterm setSigType POWER
foreach entry $pin_boxes {
  lassign $entry layer x0 y0 x1 y1 status
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
}

# The database must write the release's DEF again before anything changes.
write_def $::env(FLOW_OUT)/eco2_start.def
set found [exec $python $eco_dir/def_hash.py $::env(FLOW_OUT)/eco2_start.def]
puts "eco: DEF hash of the database read, $found"
if {$found ne $expected} { error "eco: the database read from $base/6_final.def does not write it again" }
file delete $::env(FLOW_OUT)/eco2_start.def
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
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [pin_set $net]
}

# Registers of the layout by their RTL name: without the type suffix of synthesis and the escapes of the database.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]] {} register
  return $register
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  dict set flops [register_name $inst] $inst
}
puts "eco: [dict size $flops] scan flops in the release"

# Chains of the release, as its placement stage stitched them.
set channel [open $base/scan_chains.txt]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set chain_members [dict create]
foreach line $chain_lines {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    continue
  }
  set inst [$block findInst [string trim $line]]
  if {$inst eq "NULL"} { error "eco: [string trim $line] of chain $chain is not in the layout" }
  dict lappend chain_members $chain $inst
}

remove_fillers
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental -allow_congestion

# PATCH
set channel [open $::env(ECO_PATCH)]
set lines [split [string trim [read $channel]] \n]
close $channel

set new_nets [dict create]
set new_insts {}
set lost_loads {}

proc new_net {index} {
  global new_nets block prefix
  if {![dict exists $new_nets $index]} {
    set name ${prefix}net_$index
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    dict set new_nets $index [odb::dbNet_create $block $name]
  }
  dict get $new_nets $index
}

proc flop {register} {
  global flops
  if {![dict exists $flops $register]} { error "eco: register $register is not in the layout" }
  dict get $flops $register
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  $iterm getNet
}

# A leaf of a cone: a new net, a register output or a port, behind the buffer that the placement stage put at it.
proc leaf_net {ref} {
  global block
  if {![regexp {^(\w+):(.*)$} $ref -> kind name]} { error "eco: reference $ref" }
  switch $kind {
    n { return [new_net $name] }
    q { return [pin_net [flop $name] Q] }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          return [[$buffer getFirstOutput] getNet]
        }
      }
      return $net
    }
  }
  error "eco: leaf $ref cannot be found in the strip"
}

proc reconnect {iterm net} {
  global lost_loads
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend lost_loads [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

proc fields {line} {
  set values [dict create]
  foreach word [lrange $line 1 end] {
    if {[regexp {^([^=]+)=(.*)$} $word -> key value]} { dict set values $key $value }
  }
  return $values
}

# New registers first, since cones read their outputs. The strip infers no clock gates, so every register line must
# keep its clock or be new.
set added_flops {}
foreach line $lines {
  if {[lindex $line 0] ni {register cell}} { error "eco: the strip's patch holds '[lindex $line 0]' lines" }
  if {[lindex $line 0] ne "register"} continue
  set values [fields $line]
  if {[dict exists $values enable] || [dict get $values clock] eq "parent"} {
    error "eco: [lindex $line 1] is behind a clock gate in the new netlist"
  }
  if {![dict exists $values new]} continue
  set register [lindex $line 1]
  set master [dict get $values master]
  if {![info exists scan_twin($master)]} { error "eco: no scan twin for $master" }
  # Names take the escaped brackets that the release's flops and nets have in the database.
  set escape [list "\[" "\\\[" "\]" "\\\]"]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($master)] \
    [string map $escape [dict get $values new]]]
  [$inst findITerm Q] connect [odb::dbNet_create $block [string map $escape $register]]
  dict set flops $register $inst
  lappend new_insts $inst
  lappend added_flops [list $inst $values]
}

set cell_count 0
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  set master [[ord::get_db] findMaster [lindex $line 1]]
  if {$master eq "NULL"} { error "eco: no master [lindex $line 1]" }
  set inst [odb::dbInst_create $block $master ${prefix}cell_$cell_count]
  incr cell_count
  dict for {pin ref} [fields $line] { [$inst findITerm $pin] connect [leaf_net $ref] }
  lappend new_insts $inst
}

# Changed registers take the new data on D; the scan multiplexer of the flop stays as it is.
foreach line $lines {
  if {[lindex $line 0] ne "register"} continue
  set inst [flop [lindex $line 1]]
  reconnect [$inst findITerm D] [leaf_net [dict get [fields $line] D]]
}

# SWEEP
# Cells left without a load go, and antenna diodes on their nets with them.
set removed {}
set front [lsort -unique $lost_loads]
while {[llength $front]} {
  set next {}
  foreach name $front {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} { lappend diodes [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"} continue
    if {[llength [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]] != 1} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [[$iterm getNet] getName] }
    }
    foreach diode $diodes {
      lappend removed "[$diode getName] [[$diode getMaster] getName]"
      odb::dbInst_destroy $diode
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set front [lsort -unique $next]
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed without load"

# PLACES
# Each new cell starts at the mean of its placed neighbours in the strip and is then pulled to the mean of all its
# neighbours, new ones included. zfeq_core is no neighbour, since its centre lies 1.5 mm west of the strip.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_names [lmap inst $new_insts { $inst getName }]
set neighbours [dict create]
foreach inst $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[[$other getInst] getMaster] isBlock]} continue
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} { lappend list [$other getInst] }
    }
  }
  dict set neighbours [$inst getName] $list
}
set position [dict create]
for {set round 0} {$round <= $spread_rounds} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set name [$other getName]
      if {[lsearch -exact $new_names $name] >= 0} {
        if {![dict exists $position $name]} continue
        lassign [dict get $position $name] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} { dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
  set position $next
}

# The strip's rows bound every start.
set rows_box [[lindex [$block getRows] 0] getBBox]
set rows_x0 [$rows_box xMin]
set rows_y0 [$rows_box yMin]
set rows_x1 [$rows_box xMax]
set rows_y1 [$rows_box yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} { error "eco: [$inst getName] has no placed neighbour" }
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), $rows_x0), $rows_x1 - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), $rows_y0), $rows_y1 - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN OF NEW FLOPS
proc distance {inst x y} {
  lassign [centre $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# A clock net that reaches the clock port through buffers alone.
proc free_clock {net} {
  global free_clock_cache
  set name [$net getName]
  if {[info exists free_clock_cache($name)]} { return $free_clock_cache($name) }
  set free 0
  set current $net
  while {1} {
    if {[$current getBTermCount] > 0} { set free 1; break }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set current [[[$driver getInst] findITerm A] getNet]
  }
  set free_clock_cache($name) $free
}

# The net on pin of the nearest flop among candidates that passes the test and has room for one more load.
proc nearest_net {candidates pin x y limit {test {}}} {
  global search_radius
  set best {}
  set best_distance 1e30
  foreach inst $candidates {
    set far [distance $inst $x $y]
    if {$far > [um $search_radius] && $best ne {}} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[input_loads $net] >= $limit} continue
    if {$test ne {} && ![{*}$test $net]} continue
    if {$far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq {}} { error "eco: no $pin net with room near ([dbu $x], [dbu $y])" }
  return $best
}

proc by_distance {insts x y} {
  lmap entry [lsort -real -index 0 [lmap inst $insts { list [distance $inst $x $y] $inst }]] { lindex $entry 1 }
}

# The chain of a register, by the strip's chain patterns.
proc chain_of {register} {
  foreach {chain patterns} $::scan_chains {
    foreach pattern $patterns { if {[string match $pattern $register]} { return $chain } }
  }
  error "eco: $register belongs to no chain of the strip"
}

set release_flops [lmap {register inst} $flops { expr {[lsearch -exact $new_names [$inst getName]] < 0 ? $inst : [continue]} }]
set clock_rows {}
set scan_rows {}
foreach entry $added_flops {
  lassign $entry inst values
  lassign [centre $inst] x y
  set chain [chain_of [register_name $inst]]
  set members [by_distance [dict get $chain_members $chain] $x $y]

  # A chain runs on one clock, so its members' leaves are the new flop's candidates.
  set net [nearest_net $members CLK $x $y $cts_cluster_size free_clock]
  [$inst findITerm CLK] connect $net
  lappend clock_rows "[$inst getName]: CLK on [$net getName]"
  set sharing [lmap register [split [dict get $values reset_like] ,] {
    expr {[dict exists $flops $register] ? [dict get $flops $register] : [continue]}
  }]
  set net [nearest_net [by_distance $sharing $x $y] RESET_B $x $y $reset_fanout]
  [$inst findITerm RESET_B] connect $net
  lappend clock_rows "[$inst getName]: RESET_B on [$net getName]"
  set net [nearest_net [by_distance $release_flops $x $y] SCE $x $y $scan_enable_fanout]
  [$inst findITerm SCE] connect $net
  lappend clock_rows "[$inst getName]: SCE on [$net getName]"

  # Stitching: the new flop goes into its chain just ahead of the nearest flop of that chain, whose scan input it takes
  # over, so that the chain's last flop stays where the placement stage put it.
  set next [lindex $members 0]
  set scan_in [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  reconnect [$next findITerm SCD] [[$inst findITerm Q] getNet]
  lappend scan_rows [list [$inst getName] [$next getName] [$scan_in getName] $chain]
}

# LEGALIZATION
# Every cell of the release is locked, so that only new cells move; statuses return at the end.
proc lock_release {lock} {
  global block start_place
  foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} continue
    set status [lindex [dict get $start_place [$inst getName]] 4]
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : "PLACED"}]
  }
}

# Cells of the release that left their place since the start, checked after each step that places cells.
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
  foreach row $moved { puts "eco: $step moved $row" }
  if {[llength $moved]} { error "eco: $step moved [llength $moved] cells of the release" }
}

lock_release 1
detailed_placement
check_placement -verbose
check_places legalization

# WIRES TO DRAW ANEW
# Nets whose pins changed, the net on zfeq_core's scan_en pin, whose antenna figures are new, and the nets that lie
# near the block's grown obstructions lose their wires; the router draws them anew.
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

set scan_enable_net [pin_net $core_inst $scan_enable_port]
set channel [open $::env(ECO_NEAR_NETS)]
set near_nets {}
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name near the grown obstructions is not in the layout" }
  lappend near_nets $net
}
close $channel
set changed [changed_nets]
puts "eco: [llength $changed] nets with changed pins, [clear_wires $changed] of them lost their wires"
puts "eco: [$scan_enable_net getName] on $block_instance/$scan_enable_port lost its wires: [clear_wires [list $scan_enable_net]]"
puts "eco: [llength $near_nets] nets near the grown obstructions, [clear_wires $near_nets] of them lost their wires"
set redrawn [lsort -unique [concat [lmap net $changed { $net getName }] [$scan_enable_net getName] \
  [lmap net $near_nets { $net getName }]]]

# GLOBAL ROUTE
proc overflow {report} {
  set cells 0
  set excess 0
  if {![file exists $report]} { error "eco: no congestion report $report" }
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
  puts "eco: $stage global route, $excess tracks of overflow on $cells gcells"
  if {$excess > 0} { error "eco: $stage global route left $excess tracks of overflow" }
  list $cells $excess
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
  puts "eco: $stage, wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"
}

route_check eco2_1_global_route
timing_rows eco2_1_global_route

# REPAIR
# Repairs reach only what the change reached: the new cells and the nets whose pins changed. Everything else is kept
# from them, and the marks come off again once the layout is routed.
proc keep_release {keep} {
  global block start_place new_names
  set open [dict create]
  foreach net [changed_nets] { dict set open [$net getName] 1 }
  foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} continue
    $inst setDoNotTouch $keep
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch [expr {$keep && ![dict exists $open [$net getName]]}]
  }
}

keep_release 1
global_route -start_incremental -allow_congestion
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_places repair
set changed [changed_nets]
puts "eco: after repair [llength $changed] nets with changed pins, [clear_wires $changed] more lost their wires"
set redrawn [lsort -unique [concat $redrawn [lmap net $changed { $net getName }]]]
route_check eco2_2_global_route
timing_rows eco2_2_global_route
write_db $::env(FLOW_OUT)/5_1_eco2_global_route.odb
set wns [sta::worst_slack -max]
if {$wns < $route_wns_floor} { error "eco: global route left [format %.3f $wns] ns of setup slack" }

# ANTENNAS
# No repair on global routes, which would reach nets of the release near the ratio margin; the detailed route cures
# the new nets, and a repair follows only where the check after it finds a violation.
check_antennas -report_file $reports/eco2_global_route_antenna.txt

# DETAILED ROUTE
detailed_route -top_routing_layer $top_layer
check_places "detailed route"
repair_on_routed_wires $hold_margin $extraction_rules $top_layer
check_places "repair on routed wires"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_places fill
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $reports/eco2_route_drc.rpt -top_routing_layer $top_layer
  set antennas [check_antennas -report_file $reports/eco2_route_antenna.txt]
  if {$antennas == 0} break
  if {$round >= $antenna_rounds} { error "eco: $antennas antenna violations after $round detailed routes" }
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
puts "eco: $violations router markers, [expr {$violations - $grid_markers}] on signal nets"
if {$violations > $grid_markers} { error "eco: the detailed route left [expr {$violations - $grid_markers}] markers on signal nets" }

# ENDPOINTS OF THE CHANGE
# Setup and hold at the data pins of the changed and new flops and at the scan input that each new flop feeds, on
# extracted wires.
extract_parasitics -ext_model_file $extraction_rules
set endpoints {}
foreach line $lines {
  if {[lindex $line 0] eq "register"} { lappend endpoints [[flop [lindex $line 1]] getName]/D }
}
foreach row $scan_rows { lappend endpoints [lindex $row 1]/SCD [lindex $row 0]/SCD }
set pins [lmap name $endpoints { sta::find_pin $name }]
report_checks -path_delay max -to $pins -format end -group_path_count [llength $pins] -endpoint_path_count 1 \
  > $reports/eco2_endpoints.txt
report_checks -path_delay min -to $pins -format end -group_path_count [llength $pins] -endpoint_path_count 1 \
  >> $reports/eco2_endpoints.txt
report_checks -path_delay max -to $pins -group_path_count 3 -digits 3 >> $reports/eco2_endpoints.txt
report_checks -path_delay min -to $pins -group_path_count 3 -digits 3 >> $reports/eco2_endpoints.txt

# RELEASE CELLS
# Statuses return to those of the release, and the marks to those that the placement stage set: zfeq_core's output
# nets with their clamp gates, and the port buffers. A cell of the release that moved stops the stage.
keep_release 0
lock_release 0
foreach iterm [$core_inst getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  [$iterm getNet] setDoNotTouch 1
  foreach load [[$iterm getNet] getITerms] {
    if {[string match *u_clamp_*.u_and [[$load getInst] getName]]} { [$load getInst] setDoNotTouch 1 }
  }
}
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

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
if {[llength $moved]} {
  foreach row $moved { puts "eco: moved $row" }
  error "eco: [llength $moved] cells of the release moved"
}

# New cells outside the strip's rows would leave the always-on supply.
set outside {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $rows_x0 || [$box xMax] > $rows_x1 || [$box yMin] < $rows_y0 || [$box yMax] > $rows_y1} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} { error "eco: [llength $outside] new cells outside the strip's rows: [lrange $outside 0 9]" }

# RECORDS
set added_logic 0
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    incr added_logic
  }
}
set channel [open $reports/eco2_changes.txt w]
puts $channel "spare cells used: none, the strip has none; every new cell sits in free sites of the strip's rows"
puts $channel "cells added by the patch: [llength $new_insts]"
puts $channel "cells added in all, fill aside: $added_logic"
puts $channel "cells removed without load: [llength $removed]"
foreach row $removed { puts $channel "  removed $row" }
puts $channel "fill cells of the release that kept their name in a gap of another width: $fill_resized"
puts $channel "cells of the release resized: [llength $resized]"
foreach row $resized { puts $channel "  resized $row" }
puts $channel "clock, reset and scan enable of new flops:"
foreach row $clock_rows { puts $channel "  $row" }
puts $channel "nets drawn anew: [llength $redrawn]"
puts $channel "  on $block_instance/$scan_enable_port: [$scan_enable_net getName]"
puts $channel "  near the grown obstructions: [llength $near_nets]"
foreach net $near_nets { puts $channel "    [$net getName]" }
close $channel

# The chain report of the release, with each new flop ahead of the flop whose scan input it took.
set channel [open $reports/eco2_scan.txt w]
foreach row $scan_rows {
  lassign $row added next scan_in chain
  set at [lsearch -exact $chain_lines "  $next"]
  if {$at < 0} { error "eco: $next is in no chain of $base/scan_chains.txt" }
  set head $at
  while {![string match "chain *" [lindex $chain_lines $head]]} { incr head -1 }
  lassign [lindex $chain_lines $head] word number length scan_in_port scan_out_port
  set chain_lines [lreplace $chain_lines $head $head "chain $number [expr {$length + 1}] $scan_in_port $scan_out_port"]
  set chain_lines [linsert $chain_lines $at "  $added"]
  puts $channel "$added: chain $number, position [expr {$at - $head}] of [expr {$length + 1}], ahead of $next,\
    scan input from $scan_in"
}
close $channel
set channel [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel

# No chain may end on a synchronizer's first stage.
foreach index [lsearch -all $chain_lines "chain *"] {
  set last [lindex $chain_lines [expr {$index + [lindex $chain_lines $index 2]}]]
  if {[string match $scan_no_end [string trim $last]]} { error "eco: chain [lindex $chain_lines $index 1] ends on $last" }
}

report_design_area > $reports/eco2_route_area.txt
write_verilog $::env(FLOW_OUT)/5_route.v
save_stage 5_route
