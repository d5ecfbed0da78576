# Region clock gates at the clock entry, fixed ahead of global placement
# The macro placer refuses fixed standard cells, so this runs after it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($micron)}]
set y0 [expr {[$core yMin] / double($micron)}]
set y1 [expr {[$core yMax] / double($micron)}]

# The gates at the head of the clutter, image, map and search regions sit in a row just inside the core under
# the clk pin, so that the part of the tree that runs in every cycle stays short. They are fixed before placement.
set clock_pin [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $micron}]
set row_y [expr {$y0 + (floor(($y1 - $y0) / 3.78) - 3) * 3.78}]
set region_gates {}
foreach region {clutter image map search} {
  set inst [$block findInst u_${region}_gate.u_gate]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    utl::error FLW 906 "Region clock gate u_${region}_gate.u_gate is missing."
  }
  lappend region_gates $inst
}
set row_orient ""
foreach row [$block getRows] {
  if {abs([lindex [$row getOrigin] 1] - round($row_y * $micron)) < 1} {
    set row_orient [$row getOrient]
  }
}
if {$row_orient eq ""} {
  utl::error FLW 907 "No row at y $row_y um for the region clock gates."
}
set pitch [expr {ceil(([[[lindex $region_gates 0] getMaster] getWidth] / double($micron) + 4.0) / 0.48) * 0.48}]
set x [expr {$x0 + round(($clock_x - 1.5 * $pitch - $x0) / 0.48) * 0.48}]
foreach inst $region_gates {
  $inst setOrient $row_orient
  $inst setLocation [expr {round($x * $micron)}] [expr {round($row_y * $micron)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}
puts [format "Floorplan: region clock gates from x %.2f um in the row at y %.2f um, clk pin at x %.2f um" \
  [expr {$x - 4 * $pitch}] $row_y $clock_x]
