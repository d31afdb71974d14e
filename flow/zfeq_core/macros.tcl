source [file join [file dirname [info script]] settings.tcl]

open_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]

proc find_macro {pattern master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macros: $pattern of $master matches [llength $found] instances" }
  return [lindex $found 0]
}

# ZONES
set total 0.0
foreach {zone width} $zone_width { set total [expr {$total + $width}] }
set x $core_x0
foreach {zone width} $zone_width {
  set zone_x0($zone) $x
  set x [expr {$x + $width / $total * ($core_x1 - $core_x0)}]
  set zone_x1($zone) $x
}

# STACKS
set placed 0
foreach zone {west centre east} {
  set column_x0($zone) $core_x1
  set column_x1($zone) $core_x0
  foreach edge {north south} {
    set y [expr {$edge eq "north" ? $core_y1 : $core_y0}]
    foreach entry $macro_stack($zone,$edge) {
      lassign $entry pattern master
      set inst [find_macro $pattern $master]
      set width [dbu [[$inst getMaster] getWidth]]
      set height [dbu [[$inst getMaster] getHeight]]
      switch [dict get $zone_align $zone] {
        outer { set x [on_grid [expr {$zone eq "east" ? $core_x1 - $width - $macro_edge_gap : $core_x0 + $macro_edge_gap}]] }
        middle { set x [on_grid [expr {($zone_x0($zone) + $zone_x1($zone) - $width) / 2}]] }
      }
      if {$edge eq "north"} {
        set y [expr {$y - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient($edge) -exact
        set y [expr {$y - $pin_channel}]
      } else {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient($edge) -exact
        set y [expr {$y + $height + $pin_channel}]
      }
      $inst setPlacementStatus FIRM
      set column_x0($zone) [expr {min($column_x0($zone), $x)}]
      set column_x1($zone) [expr {max($column_x1($zone), $x + $width)}]
      incr placed
    }
  }
}

# Every memory of the netlist must have found its place.
set memories 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr memories } }
if {$memories != $placed} { error "macros: $placed of $memories memories placed" }

# Horizontal pin channels open into the vertical channels between columns.
foreach {left right} {west centre centre east} {
  set gap [expr {$column_x0($right) - $column_x1($left)}]
  if {$gap < $pin_channel} { error "macros: channel between $left and $right columns is $gap um" }
  puts [format "channel %s-%s: %.2f um" $left $right $gap]
}

# KEEP-OUTS
# Rows end at the pin keep-out around each memory, so that no rail runs under one.
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_keepout

# Hard blockages: the halo on sides without pins, a narrow strip along the pin edge so that capture flops sit close.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[dbu [$box xMin]] - $macro_halo}]
  set x1 [expr {[dbu [$box xMax]] + $macro_halo}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[dbu [$box yMin]] - $pin_keepout}]
    set y1 [expr {[dbu [$box yMax]] + $macro_halo}]
  } else {
    set y0 [expr {[dbu [$box yMin]] - $macro_halo}]
    set y1 [expr {[dbu [$box yMax]] + $pin_keepout}]
  }
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}

save_stage 2_2_macros
