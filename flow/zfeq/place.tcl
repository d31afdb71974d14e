source [file join [file dirname [info script]] settings.tcl]

open_stage 2_3_pdn
read_constraints
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set core_inst [$block findInst $block_instance]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLAMPS
# Each zfeq_core output must reach its clamp's AND gate and nothing else, so repairs may neither rebuild a clamp nor
# put a buffer ahead of it. Timing-driven placement repairs too, so this goes first.
set clamps 0
foreach iterm [$core_inst getITerms] {
  if {![$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  foreach load [$net getITerms] {
    if {[$load getInst] eq $core_inst} continue
    if {![string match *u_clamp_*.u_and [[$load getInst] getName]]} {
      error "place: $block_name output [[$iterm getMTerm] getName] reaches [[$load getInst] getName], not a clamp"
    }
    [$load getInst] setDoNotTouch 1
    incr clamps
  }
}
puts "clamps kept from repair: $clamps"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# BLOCK ANTENNAS
# zfeq_core's abstract carries no antenna areas, so a net across its edge can break the ratio in the merged layout
# while the router's own check passes. Every net into zfeq_core's east edge gets a diode beside the block's pin, and
# every gate that zfeq_core drives gets one beside it. The west pins take a wire of the west gap's length from their
# ports, with no gate at this level.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master block_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach iterm [$core_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "place: $block_name pin [[$iterm getMTerm] getName] has no shape" }
    if {$x < [[$core_inst getBBox] xMax] - [um 1.0]} continue
    add_diode $net $x $y
  } elseif {[$iterm isOutputSignal]} {
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $core_inst || ![$load isInputSignal]} continue
      lassign [centre [$load getInst]] x y
      add_diode $net $x $y
    }
    $net setDoNotTouch 1
  }
}
puts "antenna diodes at $block_name: $diodes"

# SCAN CHAINS
# One chain a clock, in rows from the south, each row in turn from west to east and back.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
foreach {chain patterns} $scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    set member 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set member 1 } }
    if {!$member} continue
    lassign [centre $inst] x y
    set row [expr {int($y / [um 30.0])}]
    lappend flops [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  if {![llength $flops]} { error "place: chain $chain has no flops" }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $flops]] { lindex $entry 0 }]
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
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
close $report

# Tie cells left without loads by the new scan outputs go.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
global_connect

# PORT BUFFERS
# Every strip port that switches gets a buffer of its own beside its pin. The west ports run 9.6 um straight into
# zfeq_core's pins, which the block buffers behind its own edge.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in {clk reg_clk}} continue
  set net [$bterm getNet]
  set west 0
  foreach pattern $west_pins { if {[string match $pattern $name]} { set west 1 } }
  if {$west || $net eq "NULL"} continue
  set buffered 0
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && [$net getITermCount] == 1} {
      set buffered 1
    }
  }
  if {$buffered} continue
  lassign [$bterm getFirstPinLocation] found x y
  set rows [$block getCoreArea]
  set x [expr {min(max($x, [$rows xMin]), [$rows xMax])}]
  set y [expr {min(max($y, [$rows yMin]), [$rows yMax])}]
  set label [string map {[ _ ] {}} $name]
  # A clamp that drives a port is kept from repairs, which the insertion counts itself among.
  set driver [$net getFirstOutput]
  set kept [expr {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]}]
  if {$kept} { [$driver getInst] setDoNotTouch 0 }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list [dbu $x] [dbu $y]] \
    -buffer_name port_buffer_$label -net_name port_net_$label
  if {$kept} { [$driver getInst] setDoNotTouch 1 }
  incr port_buffers
}
# Setup repair takes out buffers that it finds in the way, port buffers too, unless they are kept.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "port buffers: $port_buffers"

# SCAN ENABLE TREE
# Timing-driven placement buffered scan_en with inverter pairs, which the scan checks refuse, so the tree below its
# port buffer is built again from buffers.
set scan_enable_root {}
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend scan_enable_root [[[$iterm getInst] getFirstOutput] getNet] }
}
if {[llength $scan_enable_root] != 1} { error "place: $scan_enable_port must feed its port buffer alone" }
build_scan_enable_tree $scan_enable_root $scan_enable_fanout $scan_enable_buffers

# CHECKS
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.txt
set channel [open $reports/check_setup.txt]
set text [read $channel]
close $channel
if {[string match "*Warning*" $text]} { error "place: constraints leave endpoints open, see $reports/check_setup.txt" }

# BUFFERING AND LEGAL PLACES
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
keep_scan_enable_tree $scan_enable_port 1
repair_timing -setup
keep_scan_enable_tree $scan_enable_port 0
detailed_placement
check_placement -verbose
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}
set channel [open $reports/3_place_timing.txt w]
puts $channel "wns [format %.3f [sta::worst_slack -max]]"
puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
close $channel
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $reports/3_place_timing.txt
puts "3_place: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"

write_verilog $::env(FLOW_OUT)/3_place.v
save_stage 3_place
