source [file join [file dirname [info script]] $::env(VIEWS_DESIGN) settings.tcl]

open_stage 6_final
set ::clock_tree_built 1
set views $::env(VIEWS_OUT)
file mkdir $views

proc spef_file {corner} {
  return $::views/${::design}_[string map {typ typical} $corner].spef
}

if {$::env(VIEWS_MODE) eq ""} {
  # NETLIST WITH SUPPLIES
  write_verilog -include_pwr_gnd $views/${design}_supplies.v

  # PARASITICS BY CORNER
  # Given no rules, the extraction takes others without a word, so a missing file stops the session.
  if {![file isfile $extraction_rules] || ![file readable $extraction_rules]} {
    error "views: no extraction rules at '$extraction_rules'"
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [spef_file typ]

  # The kit's min, nom and max rule sets read 2.2 to 2.8 times the capacitance of the flow's rules on zfeq_core of
  # r08, so only their spread is taken: from nom, max and min read 12% more and less capacitance and 10% more and
  # less resistance. The slow and fast SPEFs are the typical one with its units 12% larger and smaller. Sign-off
  # scales the capacitance alone by the same factors, as release 1.3's views do (VIEWS_SCALE_RESISTANCE 0);
  # releases 1.1 and 1.2 were handed off with the resistance scaled too.
  set spef_scale(slow) 1.12
  set spef_scale(fast) 0.88
  set scaled {C R}
  if {[info exists ::env(VIEWS_SCALE_RESISTANCE)] && $::env(VIEWS_SCALE_RESISTANCE) eq "0"} { set scaled {C} }

  # Only the unit lines of the header change.
  foreach corner {slow fast} {
    set source [open [spef_file typ]]
    set copy [open [spef_file $corner] w]
    set units 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*([CR])_UNIT 1 (\S+)$} $line -> quantity unit]} {
        if {$quantity in $scaled} { set line "*${quantity}_UNIT $spef_scale($corner) $unit" }
        incr units
      }
      puts $copy $line
      if {$line eq "*NAME_MAP"} break
    }
    fcopy $source $copy
    close $source
    close $copy
    if {$units != 2} { error "views: [spef_file typ] has no unit lines *C_UNIT 1 and *R_UNIT 1 to scale" }
  }
  puts "views: netlist with supplies and parasitics of $design written"
} else {
  # CONSTRAINTS OF ONE MODE
  # The mode file is read on the final netlist with each corner's parasitics, so that its port budgets take their
  # reference pin from the extracted clock tree. The session writes them out without the sign-off helper that the
  # mode file sources.
  foreach corner $timing_corners { read_spef -corner $corner [spef_file $corner] }
  read_sdc $::env(FLOW_SDC)
  source $rc_file
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$::env(VIEWS_MODE).sdc
  puts "views: $::env(VIEWS_MODE) constraints of $design written"
}
