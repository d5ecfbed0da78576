# Bad placed database for the floorplan check: rx_valid moved from the west edge to the east edge
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm rx_valid] getBPins] 0] getBBox]
place_pin -pin_name rx_valid -layer Metal3 -pin_size {0.8 0.2} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
write_db $::env(BAD_ODB)
