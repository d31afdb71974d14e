source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]

# OUTLINE
set master [[ord::get_db] findMaster $block_name]
set block_width [dbu [$master getWidth]]
set block_height [dbu [$master getHeight]]
lassign $track_pitch site_width track_y
set strip_x0 [expr {$west_gap + $block_width + $strip_gap}]
set strip_x0 [expr {ceil($strip_x0 / $site_width) * $site_width}]
set strip_x1 [expr {$strip_x0 + $strip_width}]
set die_width [expr {$strip_x1 + $east_margin}]
set die_height [expr {$block_height + 2 * $row_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $west_gap $row_margin $strip_x1 [expr {$die_height - $row_margin}]]
puts [format "outline: die %.2f x %.2f um, strip %.2f to %.2f um" $die_width $die_height $strip_x0 $strip_x1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# ZFEQ_CORE
set core_inst [$block findInst $block_instance]
$core_inst setOrient R0
$core_inst setLocation [um $west_gap] [um $row_margin]
$core_inst setPlacementStatus FIRM

# Rows stay in the strip alone.
cut_rows -halo_width_x $strip_gap -halo_width_y 0

# PINS
# zfeq_core's pin positions, as its pin stage wrote them.
set channel [open $block_views/pins.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name layer x y
  set block_pin($name) [expr {$y + $row_margin}]
}
close $channel

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {$pattern eq "|"} {
      lappend names |
      continue
    }
    set found [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string first * $pattern] < 0 ? $name ne $pattern : ![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} { error "floorplan: $pattern matches no port" }
    lappend names {*}$found
  }
  return $names
}

set placed {}
foreach {edge x} [list west 0.0 east $die_width] {
  foreach name [ports [set ${edge}_pins]] {
    if {![info exists block_pin($name)]} { error "floorplan: $name has no pin on $block_name" }
    place_pin -pin_name $name -layer $side_layer -location [list $x $block_pin($name)] -force_to_die_boundary
    lappend placed $name
  }
}
foreach {edge y} [list north $die_height south 0.0] {
  set x [expr {$strip_x0 + $edge_pitch}]
  foreach name [ports [set ${edge}_pins]] {
    if {$name eq "|"} {
      set x [expr {$x + $edge_group_gap - $edge_pitch}]
      continue
    }
    if {$x > $strip_x1} { error "floorplan: the $edge edge of the strip has no room for $name" }
    place_pin -pin_name $name -layer $edge_layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $edge_pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "floorplan: [$bterm getName] is on no edge" }
}

save_stage 2_1_floorplan
