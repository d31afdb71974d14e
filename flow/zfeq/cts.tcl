source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

open_stage 3_place
read_constraints
estimate_as_extracted $extraction_rules
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports

# CLOCK TREES
# zfeq_core's timing views carry its own tree's delay at the clock pin, which the tree builder balances the strip's
# clk flops against. reg_clk has the strip alone.
build_clock_tree $cts_buffers $cts_root_buffer $cts_cluster_size $cts_max_skew
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_constraints $shift_sdc
estimate_as_extracted $extraction_rules
estimate_parasitics -placement

# BALANCE
# Arrival at the strip's clk flops against the arrival at zfeq_core's clock pin plus the block's mean insertion delay.
proc arrivals {patterns} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend values [get_property $pin arrival_max_rise] }
    }
  }
  return $values
}
set block_pin [get_property [get_pins $block_instance/clk] arrival_max_rise]
set channel [open $block_views/reports/6_final_timing.txt]
if {![regexp {insertion_mean_from_pin ([0-9.]+)} [read $channel] -> block_insertion]} {
  error "cts: no insertion_mean_from_pin in $block_views/reports/6_final_timing.txt"
}
close $channel

# The tree builder balances the strip against the block's Liberty insertion, which is its latest register's. The
# strip's clk flops are to sit at the block's mean instead, so each branch of the tree that reaches strip flops and not
# the block gets delay cells where it leaves the block's path, until the strip is within the tolerance of that mean.
proc clock_stage {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] eq $::block_instance} { return 1 }
    if {[clock_stage $inst] && [reaches_block [[$inst getFirstOutput] getNet]]} { return 1 }
  }
  return 0
}

proc strip_branches {} {
  set branches {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {$net ne {}} {
    set next {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq $::block_instance} continue
      if {[clock_stage $inst] && [reaches_block [[$inst getFirstOutput] getNet]]} {
        set next [[$inst getFirstOutput] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $pins]} { lappend branches $pins }
    set net $next
  }
  return $branches
}

set target [expr {$block_pin + $block_insertion}]
set strip [arrivals $strip_clk_sinks]
set strip_mean [expr {[tcl::mathop::+ {*}$strip] / [llength $strip]}]
set balance_delays 0
while {$strip_mean < $target - $balance_tolerance && $balance_delays < $balance_limit} {
  foreach pins [strip_branches] {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins -buffer_name strip_clock_delay_$balance_delays \
      -net_name strip_clock_delay_${balance_delays}_net
    incr balance_delays
  }
  detailed_placement
  estimate_parasitics -placement
  set strip [arrivals $strip_clk_sinks]
  set strip_mean [expr {[tcl::mathop::+ {*}$strip] / [llength $strip]}]
}
set report [open $reports/4_cts_balance.txt w]
puts $report [format "block_pin_arrival %.3f" $block_pin]
puts $report [format "block_insertion %.3f" $block_insertion]
puts $report [format "strip_clk_min %.3f" [tcl::mathfunc::min {*}$strip]]
puts $report [format "strip_clk_mean %.3f" $strip_mean]
puts $report [format "strip_clk_max %.3f" [tcl::mathfunc::max {*}$strip]]
puts $report [format "balance_error %.3f" [expr {$strip_mean - $target}]]
puts $report "balance_delay_cells $balance_delays"
close $report
puts [format "balance: strip clk flops at %.3f ns, zfeq_core registers at %.3f + %.3f ns, %d delay cells" \
  $strip_mean $block_pin $block_insertion $balance_delays]
if {abs($strip_mean - $target) > $balance_tolerance} {
  puts "\[WARNING\] cts: the strip's clk flops are [format %.3f [expr {$strip_mean - $target}]] ns from zfeq_core's mean"
}

# INPUTS INTO THE STRIP'S CLK FLOPS
# Flat timing counts the port budgets from the mean arrival over both levels' registers, which zfeq_core's own set
# lays some 0.3 ns ahead of the strip's clk flops, while this level sees the strip's alone. An input that reaches a
# strip clk flop through buffers alone gets a delay cell in front of those flops, so that its hold holds in both views.
set delayed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} continue
  set front [list [$bterm getNet]]
  set loads {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
          continue
        }
        if {[$inst findITerm CLK] eq "NULL" || [[$iterm getMTerm] getName] ni {D SCD}} continue
        foreach pattern $strip_clk_sinks {
          if {[string match $pattern [$inst getName]]} { lappend loads [$inst getName]/[[$iterm getMTerm] getName] }
        }
      }
    }
    set front $next
  }
  if {![llength $loads]} continue
  set label [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $loads] -load_pins_on_diff_nets \
    -buffer_name flat_hold_$label -net_name flat_hold_net_$label
  lappend delayed [$bterm getName]
}
detailed_placement
estimate_parasitics -placement
puts "inputs delayed for flat hold: $delayed"

# REPAIR
keep_scan_enable_tree $scan_enable_port 1
repair_timing -setup -setup_margin $setup_margin
keep_scan_enable_tree $scan_enable_port 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set channel [open $reports/4_cts_timing.txt w]
puts $channel "wns [format %.3f [sta::worst_slack -max]]"
puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
puts $channel "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $channel "hold_tns [format %.3f [sta::total_negative_slack -min]]"
close $channel
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $reports/4_cts_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/4_cts_timing.txt
report_clock_skew -digits 3 > $reports/4_cts_skew.txt
puts "4_cts: wns [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

save_stage 4_cts
