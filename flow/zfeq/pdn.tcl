source [file join [file dirname [info script]] settings.tcl]

open_stage 2_2_scan
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [dbu [$die yMax]]

# SUPPLIES
# The strip is on VDD. zfeq_core's own grid is on VDD_EQ, which the chip feeds on TopMetal2, so the top draws no
# VDD_EQ shape of its own.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $block_power_net -inst_pattern $block_instance -pin_pattern "^$block_power_net\$" -power
add_global_connection -net $ground_net -inst_pattern $block_instance -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# STRIP GRID
set row_height [dbu [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_pitch [expr {2 * $row_height * round($metal5_pitch / (2 * $row_height))}]
set metal5_spacing [on_grid [expr {$metal5_pitch / 2 - $metal5_width}]]
set metal5_phase [on_grid [expr {$row_height / 2}]]

define_pdn_grid -name strip_grid -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid strip_grid -layer Metal1 -width $rail_width -followpins
# The straps step east from the strip's west end, so that none stands over zfeq_core.
set rows_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set topmetal1_start [on_grid [expr {[dbu $rows_x0] - [dbu [$core xMin]] + $topmetal1_offset + $topmetal1_width / 2}]]
add_pdn_stripe -grid strip_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing $topmetal1_spacing -offset $topmetal1_start -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid strip_grid -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps midway between rails tie the TopMetal1 straps across the strip, as in zfeq_core.
define_pdn_grid -name strip_metal5 -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid strip_metal5 -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing $metal5_spacing -offset $metal5_phase -starts_with GROUND
add_pdn_connect -grid strip_metal5 -layers {Metal5 TopMetal1}

pdngen

# VSS JOIN
# zfeq_core's east-most TopMetal1 strap is VDD_EQ, so VSS is joined beyond its north and south ends: a stub on the
# block's last VSS strap reaches out of the block, and a bar outside it runs east to the strip's first VSS strap.
set core_inst [$block findInst $block_instance]
set core_box [$core_inst getBBox]
lassign [$core_inst getLocation] core_x core_y
set block_vss {}
foreach mpin [[[$core_inst getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
    if {$block_vss eq {} || [$box xMax] > [lindex $block_vss 1] - $core_x} {
      set block_vss [list [expr {$core_x + [$box xMin]}] [expr {$core_x + [$box xMax]}]]
    }
  }
}
if {$block_vss eq {}} { error "pdn: $block_name has no VSS pin on TopMetal1" }
set strip_vss {}
set strip_vdd {}
foreach net [list $ground_net $power_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lappend [expr {$net eq $ground_net ? "strip_vss" : "strip_vdd"}] [list [$wire xMin] [$wire xMax]]
    }
  }
}
set strip_vss [lsort -integer -index 0 $strip_vss]
set strip_vdd [lsort -integer -index 0 $strip_vdd]
if {![llength $strip_vss] || ![llength $strip_vdd]} { error "pdn: the strip has no TopMetal1 straps" }
if {[lindex $strip_vdd 0 0] < [lindex $strip_vss 0 0]} { error "pdn: a VDD strap stands west of the strip's first VSS strap" }

set bars [odb::dbSWire_create [$block findNet $ground_net] ROUTED]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set overlap [um $vss_stub_overlap]
set gap [um $vss_bar_gap]
set width [um $vss_bar_width]
lassign $block_vss stub_x0 stub_x1
set bar_x1 [lindex $strip_vss 0 1]
foreach {y_edge direction} [list [$core_box yMax] 1 [$core_box yMin] -1] {
  set near [expr {$y_edge + $direction * $gap}]
  set far [expr {$near + $direction * $width}]
  odb::dbSBox_create $bars $layer $stub_x0 [expr {min($y_edge - $direction * $overlap, $near)}] \
    $stub_x1 [expr {max($y_edge - $direction * $overlap, $near)}] STRIPE
  odb::dbSBox_create $bars $layer $stub_x0 [expr {min($near, $far)}] $bar_x1 [expr {max($near, $far)}] STRIPE
}
puts "VSS joined to $block_name beyond both ends of its strap at [format %.2f [dbu $stub_x0]] um"

# BLOCK SUPPLY PINS
# The chip feeds VDD_EQ and VSS on TopMetal2 straps along the die's centre line straight into zfeq_core's TopMetal1
# straps, so those straps are pins of the top as well.
foreach net [list $block_power_net $ground_net] {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq $ground_net ? "GROUND" : "POWER"}]
  }
  set straps 0
  foreach mpin [[[$core_inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box yMax] - [$box yMin] < [$core_box dy]} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$core_x + [$box xMin]}] [expr {$core_y + [$box yMin]}] \
        [expr {$core_x + [$box xMax]}] [expr {$core_y + [$box yMax]}]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} { error "pdn: $block_name has no full-height $net strap" }
  puts "$net: $straps pins on $block_name's straps"
}

# TAPS
# VDD on the strip's first VDD strap at fifths of the height; VSS and VDD_EQ at zfeq_core's own taps, moved by its place.
set channel [open $::env(FLOW_OUT)/power_sources.txt w]
set x [dbu [expr {([lindex $strip_vdd 0 0] + [lindex $strip_vdd 0 1]) / 2}]]
set sources {}
foreach fraction $tap_fractions {
  lappend sources [format {["TopMetal1", %.3f, %.3f]} $x [expr {$fraction * $die_height}]]
}
puts $channel "sources.$power_net = \[[join $sources {, }]\]"
set block_taps [open $block_views/power_sources.txt]
foreach line [split [string trim [read $block_taps]] \n] {
  regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net points
  set sources {}
  foreach {layer_name px py} [regsub -all {[\[\]",]} $points " "] {
    lappend sources [format {["%s", %.3f, %.3f]} $layer_name [expr {$px + [dbu $core_x]}] [expr {$py + [dbu $core_y]}]]
  }
  puts $channel "sources.$net = \[[join $sources {, }]\]"
}
close $block_taps
close $channel

save_stage 2_3_pdn
