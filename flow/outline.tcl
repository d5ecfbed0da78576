# Die and core from the synthesized netlist at the starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Starting area
# Flops are counted at the size of their scan twins, which replace them in the next step. ABC's buffers are left
# out, since the floorplan step removes them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_area [expr {$cell_area + $macro_area}]
set core_target [expr {$start_area / $::env(START_UTILIZATION)}]

# Outline
# The core starts on a whole number of rows (3.78 um) and of sites (0.48 um) from the die's corner, so that cells
# and pins stay on the routing grid. The die is DIE_ASPECT_RATIO wide for each unit of height.
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78
set ratio $::env(DIE_ASPECT_RATIO)
set a $ratio
set b [expr {-2.0 * ($margin_x + $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {ceil(($ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

if {![env_var_exists_and_non_empty DIE_AREA]} {
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

puts "Outline: cells [format %.0f $cell_area] um2 (flops as scan flops, no buffers),\
  macros [format %.0f $macro_area] um2"
puts "Outline: start area [format %.0f $start_area] um2 at $::env(START_UTILIZATION) needs a core of\
  [format %.0f $core_target] um2"
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA), core area [format %.0f $core_area] um2,\
  utilization [format %.2f [expr {100.0 * $start_area / $core_area}]]%"

# The floorplan check reads the starting area back from the database.
odb::dbDoubleProperty_create $block start_area_um2 $start_area
