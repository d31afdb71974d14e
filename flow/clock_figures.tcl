source [file join [file dirname [info script]] kit.tcl]

# UTILIZATION OF ONE LEVEL
# From a routed DEF, over the core area that the rows span. Fill and decap cells (CORE SPACER) are no standard-cell
# area, and a block master is macro area.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lef $::env(FIGURES_LEFS) { read_lef $lef }
read_def $::env(FIGURES_DEF)

set block [ord::get_db_block]
set per_um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $per_um2}]
set cell_area 0.0
set spacer_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $per_um2}]
  if {[$master isBlock]} {
    # Only the part inside the rows counts: at the top, zfeq_core stands beside the strip's rows.
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + $dx * double($dy) / $per_um2}]
      incr macros
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set figures [open $::env(FIGURES_OUT) w]
puts $figures "level [$block getName]"
puts $figures "def $::env(FIGURES_DEF)"
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "macros $macros"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "cells $cells"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "spacer_area_um2 [format %.1f $spacer_area]"
puts $figures "utilization [format %.4f [expr {$cell_area / ($core_area - $macro_area)}]]"
puts $figures "utilization_with_macros [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $figures
