# Macro and pin placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($micron)}]
set y0 [expr {[$core yMin] / double($micron)}]
set x1 [expr {[$core xMax] / double($micron)}]
set y1 [expr {[$core yMax] / double($micron)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]

# SRAMs
# Each wrapper holds one kit macro named u_sram, so the flat name is the wrapper's name plus .u_sram.
set sram512 RM_IHPSG13_1P_512x32_c2_bm_bist
set sram64 RM_IHPSG13_1P_64x64_c2_bm_bist
set roles [dict create u_clutter_ram $sram512 u_map_ram0 $sram512 u_map_ram1 $sram512 u_map_ram2 $sram512 \
  u_map_ram3 $sram512 u_coef_ram $sram64 u_track_ram $sram64]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {^([a-z0-9_]+)\.u_sram$} [$inst getName] -> wrapper] || ![dict exists $roles $wrapper]
      || [dict get $roles $wrapper] ne [$master getName]} {
    utl::error FLW 901 "Macro [$inst getName] ([$master getName]) has no place in the floorplan."
  }
  dict set macros $wrapper $inst
}
if {[dict size $macros] != [dict size $roles]} {
  utl::error FLW 902 "Found SRAMs [dict keys $macros], expected [dict keys $roles]."
}

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set bank_width [expr {[[[dict get $macros u_map_ram0] getMaster] getWidth] / double($micron)}]
set bank_height [expr {[[[dict get $macros u_map_ram0] getMaster] getHeight] / double($micron)}]
set strip_width [expr {[[[dict get $macros u_coef_ram] getMaster] getWidth] / double($micron)}]
set strip_height [expr {[[[dict get $macros u_coef_ram] getMaster] getHeight] / double($micron)}]

# South row: clutter RAM in the corner, then the lower map banks, all with pins facing north. Neighbours stand one
# halo apart, on the 0.48 um site grid.
set step [expr {$bank_width + ceil($halo / 0.48) * 0.48}]
set south_row [list u_clutter_ram $x0 u_map_ram0 [expr {$x0 + $step}] u_map_ram1 [expr {$x0 + 2 * $step}]]
foreach {name x} $south_row {
  place_macro -macro_name [[dict get $macros $name] getName] -location [list $x $y0] -orientation MX -exact
}

# Upper map banks, across the map channel from the lower ones and facing them
set map_channel 140.0
set upper_y [expr {$y0 + $bank_height + $map_channel}]
foreach {name lower} {u_map_ram2 u_map_ram0 u_map_ram3 u_map_ram1} {
  set x [expr {[lindex [[dict get $macros $lower] getLocation] 0] / double($micron)}]
  place_macro -macro_name [[dict get $macros $name] getName] -location [list $x $upper_y] -orientation R0 -exact
}

# North strips in the corners, pins facing south, with the bus window between them
set strip_y [expr {$y1 - $strip_height}]
place_macro -macro_name [[dict get $macros u_coef_ram] getName] -location [list $x0 $strip_y] -orientation R0 \
  -exact
place_macro -macro_name [[dict get $macros u_track_ram] getName] -location [list [expr {$x1 - $strip_width}] \
  $strip_y] -orientation R0 -exact

set map_east [expr {$x0 + 2 * $step + $bank_width}]
set map_north [expr {$upper_y + $bank_height}]
if {$map_east + $halo > $x1 || $map_north + $halo > $strip_y - $halo || 2 * $strip_width + 2 * $halo > $x1 - $x0} {
  utl::error FLW 903 "The core ($x0 $y0 $x1 $y1) is too small for the SRAMs."
}
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Every signal port belongs to one group, which sets its edge and order. A port that matches no group stops the
# flow rather than land anywhere.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set west [ports_matching {rx_valid rx_sof rx_sos rx_i* rx_q*}]
set east_middle [ports_matching {cr_*}]
set east_upper [ports_matching {rec_*}]
set north {}
foreach group {scan_in* test_mode scan_en s_axi_aw* s_axi_w* s_axi_b* clk rst_n aclk aresetn irq s_axi_ar* s_axi_r*
    scan_out*} {
  lappend north {*}[ports_matching $group]
}

set placed [concat $west $east_middle $east_upper $north]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [lsearch -all -exact $placed [$bterm getName]]] != 1} {
    utl::error FLW 904 "Port [$bterm getName] is in no pin group or in more than one."
  }
}

# Pins on the side edges
# Metal3 pins, 0.8 um long, on every eighth track from a track at or above the given height
proc place_column {names x y pitch} {
  set y [expr {ceil($y / 0.42) * 0.42}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2}
    set y [expr {$y + $pitch}]
  }
}
set pitch 3.36

# West: receiver, just north of the clutter RAM
place_column $west 0.4 [expr {$y0 + $bank_height + $halo}] $pitch

# East: clutter-removed stream at the middle, north of the map block; records above it, south of the track RAM
place_column $east_middle [expr {$die_width - 0.4}] [expr {$map_north + $halo}] $pitch
place_column $east_upper [expr {$die_width - 0.4}] [expr {$strip_y - $halo - [llength $east_upper] * $pitch}] $pitch

# North: the bus window between the strips' halos, pins spread evenly on Metal2 tracks
set window_west [expr {ceil(($x0 + $strip_width + $halo) / 0.48) * 0.48}]
set window_east [expr {floor(($x1 - $strip_width - $halo) / 0.48) * 0.48}]
set pitch [expr {floor(($window_east - $window_west) / ([llength $north] + 1) / 0.48) * 0.48}]
if {$pitch < 0.96} {
  utl::error FLW 905 "The north window $window_west to $window_east is too narrow for [llength $north] pins."
}
set x [expr {$window_west + $pitch}]
foreach name $north {
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$die_height - 0.4}]] -pin_size {0.2 0.8}
  set x [expr {$x + $pitch}]
}
puts [format "Floorplan: north pin window %.2f to %.2f um, %d pins at %.2f um" $window_west $window_east \
  [llength $north] $pitch]

