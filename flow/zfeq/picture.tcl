source [file join [file dirname [info script]] .. kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_BLOCK_VIEWS)/zfeq_core.lef
read_def $::env(PICTURE_DEF)

# The whole top, and the strip alone at full height, where its cells can be seen.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set x1 [expr {double([$die xMax]) / $units}]
set y1 [expr {double([$die yMax]) / $units}]
save_image -area [list [expr {$x1 - 160}] 0 $x1 $y1] -resolution 0.25 -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} [file rootname $::env(PICTURE_OUT)]_strip.png
