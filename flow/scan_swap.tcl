# The swap runs before the power grid because such edits of the database crash once the grid is built on IHP.
open_stage [lindex $::scan_stage 0]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# A scan twin has the pins of its flop and SCD, SCE, so the flop is made anew under its own name on the same nets.
set swapped 0
set swaps {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($plain)] $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
  dict incr swaps $plain
}

# Scan flops that synthesis chose itself get the enable too; their tied SCD waits for the stitching.
set adopted 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  [$inst findITerm SCD] disconnect
  incr adopted
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. On the scan enable they stay open during shift, as
# the gates of the RTL do.
set gates 0
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr opened
}

file mkdir $::env(FLOW_OUT)/reports
set channel [open $::env(FLOW_OUT)/reports/scan_replace.txt w]
dict for {plain count} $swaps { puts $channel "$plain -> $scan_twin($plain): $count" }
puts $channel "scan flops from synthesis: $adopted"
puts $channel "clock gates: $gates, test enable moved to $scan_enable_port: $opened"
close $channel
puts "scan: $swapped flops swapped, $adopted scan flops from synthesis, $opened of $gates clock gates opened by $scan_enable_port"

save_stage [lindex $::scan_stage 1]
