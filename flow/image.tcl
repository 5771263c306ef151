read_db [file normalize $::env(ODB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cells and pins, without the supply straps over them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {double(max([$die dx], [$die dy])) / $dbu / 1600}]
save_image -area $area -resolution $resolution [file normalize $::env(IMAGE)]
exit
