source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design

# OUTLINE
# The core holds the synthesized cells and the memories at the starting utilization, in a 2:1 rectangle.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
lassign $track_pitch site_width track_y
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set row_height [dbu [$found getHeight]] }
}
set core_width [expr {round(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $core_aspect / $row_height) * $row_height}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The floorplan check holds the placed design to this starting area.
set channel [open $::env(FLOW_OUT)/start_area.txt w]
puts $channel [format "cells %.3f\nmemories %.3f" $cell_area $macro_area]
close $channel

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
# The grid snaps a TopMetal1 strap that stands beside a memory to the layer's tracks, which the kit's pitch gives.
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

save_stage 2_1_floorplan
