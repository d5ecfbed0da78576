# Writes the die, macros and standard cells of a database as boxes, one per line, for scripts/layout_picture.py
# openroad -exit -no_init scripts/dump_boxes.tcl with BOX_ODB and BOX_OUT set
read_db $::env(BOX_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOX_OUT) w]

set die [$block getDieArea]
puts $out [format "die - %.2f %.2f %.2f %.2f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  # The unit is the first level of the flat name (u_cfar.window ... -> u_cfar); repair buffers have none
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] || $unit eq [$inst getName]} {
    set unit -
  }
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind $unit [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $out
