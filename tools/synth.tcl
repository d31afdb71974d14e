source [file join [file dirname [info script]] .. flow kit.tcl]

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# VIEWS
# The technology LEF gives wires by layer, so no wire-load model is taken.
read_lef $tech_lef $cell_lef {*}$sram_lefs
read_liberty $cell_lib(slow)
foreach lib $sram_libs(slow) { read_liberty $lib }

# Scan flops come in at the scan swap after the floorplan, and delay cells only in hold repair.
set_dont_use [concat $kit_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*}]
set_tie_cells -high $tie_high -low $tie_low

# SOURCES
set files {}
set channel [open $::env(SYNTH_FILES)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $channel
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) { lappend options -include $folder }
foreach define $::env(SYNTH_DEFINES) { lappend options -define $define }
foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
read_rtl {*}$options {*}$files

# REGISTERS
# Sign-off pairs registers by name with the RTL, so none is joined, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

# Instantiated clock gates and clamps stay as written, also where an enable is tied high.
set kept [get_cells -quiet -hierarchical {*u_icg *u_clamp*u_and}]
if {[llength $kept]} { set_dont_touch $kept }

# CLOCK GATING
# At most eight registers share a gate, the kit's fanout limit, so that no tree is needed behind it. gatesyn ties the
# gate's test enable low, and the scan swap moves it to the scan enable.
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
if {$clock_gating} { set_clock_gating -cells $clock_gate_cell -max_bits 8 }

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages
if {$clock_gating} { write_hints $out/stages }

write_netlist $out/synth.v
write_register_record -declared $out/registers.txt
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_design_area > $out/reports/synth_area.txt
report_checks -path_count 10 > $out/reports/synth_paths.txt
report_check_types -violators > $out/reports/synth_limits.txt
report_self_check > $out/reports/synth_self_check.txt
