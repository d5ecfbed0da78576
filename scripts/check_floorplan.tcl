# Floorplan, scan and flow check of a placed Jute-RSP database (openroad; CHECK_ODB names the database)

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set passes 0

proc check {ok message} {
  if {$ok} {
    incr ::passes
    puts "ok    $message"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Targets of the specification
set target_utilization 0.53
set target_aspect 1.6
set halo 40.0
set map_channel 140.0
set core_chains 7
set supply_layer TopMetal1
set forbidden_layer TopMetal2

# Flow settings and locked limits
set settings [dict create]
set file [open $root/flow/config.mk]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
set file [open $root/signoff/jute_rsp.limits.toml]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
close $file

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  no placed database (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] x0 y0 x1 y1

# Outline and utilization
set aspect [expr {$die_width / $die_height}]
check [near $aspect $target_aspect 0.01] "die $die_width x $die_height um, aspect [format %.3f $aspect] (target $target_aspect)"
check [expr {[dict get $settings START_UTILIZATION] == $target_utilization
  && [dict get $settings DIE_ASPECT_RATIO] == $target_aspect}] \
  "flow settings START_UTILIZATION [dict get $settings START_UTILIZATION],\
  DIE_ASPECT_RATIO [dict get $settings DIE_ASPECT_RATIO]"
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set property [odb::dbDoubleProperty_find $block start_area_um2]
if {$property eq "NULL"} {
  check 0 "starting area recorded by the floorplan"
} else {
  set start [expr {[$property getValue] / $core_area}]
  check [near $start $target_utilization 0.005] \
    "starting utilization [format %.2f [expr {100 * $start}]]% (target [expr {100 * $target_utilization}]%)"
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts "info  placed utilization [format %.2f [expr {100 * $placed_area / $core_area}]]%"

# SRAMs: orientation and place
set roles {u_clutter_ram RM_IHPSG13_1P_512x32_c2_bm_bist u_map_ram0 RM_IHPSG13_1P_512x32_c2_bm_bist
  u_map_ram1 RM_IHPSG13_1P_512x32_c2_bm_bist u_map_ram2 RM_IHPSG13_1P_512x32_c2_bm_bist
  u_map_ram3 RM_IHPSG13_1P_512x32_c2_bm_bist u_coef_ram RM_IHPSG13_1P_64x64_c2_bm_bist
  u_track_ram RM_IHPSG13_1P_64x64_c2_bm_bist}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {^(\w+)\.u_sram$} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
check [expr {[lsort [dict keys $macros]] eq [lsort [dict keys $roles]]}] "SRAMs [lsort [dict keys $macros]]"
foreach {name master} $roles {
  if {![dict exists $macros $name]} {
    check 0 "$name is missing"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict set orients $name [$inst getOrient]
  check [expr {[[$inst getMaster] getName] eq $master}] "$name is a $master"
}
if {[dict size $macros] == 7} {
  lassign [dict get $boxes u_clutter_ram] cx0 cy0 cx1 cy1
  check [expr {[dict get $orients u_clutter_ram] eq "MX" && [near $cx0 $x0] && [near $cy0 $y0]}] \
    "u_clutter_ram MX in the south-west corner ([dict get $orients u_clutter_ram] at $cx0 $cy0)"
  set west $cx1
  foreach name {u_map_ram0 u_map_ram1} {
    lassign [dict get $boxes $name] mx0 my0 mx1 my1
    check [expr {[dict get $orients $name] eq "MX" && [near $my0 $y0] && $mx0 >= $west + $halo - 0.01}] \
      "$name MX on the south edge, east of its neighbour ([dict get $orients $name] at $mx0 $my0)"
    set west $mx1
  }
  foreach {name lower} {u_map_ram2 u_map_ram0 u_map_ram3 u_map_ram1} {
    lassign [dict get $boxes $name] mx0 my0 mx1 my1
    lassign [dict get $boxes $lower] lx0 ly0 lx1 ly1
    set channel [expr {$my0 - $ly1}]
    check [expr {[dict get $orients $name] eq "R0" && [near $mx0 $lx0] && [near $channel $map_channel 10.0]}] \
      "$name R0 across a [format %.1f $channel] um map channel from $lower ([dict get $orients $name] at $mx0 $my0)"
  }
  lassign [dict get $boxes u_coef_ram] sx0 sy0 sx1 sy1
  check [expr {[dict get $orients u_coef_ram] eq "R0" && [near $sx0 $x0] && [near $sy1 $y1]}] \
    "u_coef_ram R0 in the north-west corner ([dict get $orients u_coef_ram] at $sx0 $sy0)"
  set window_west [expr {$sx1 + $halo}]
  lassign [dict get $boxes u_track_ram] tx0 ty0 tx1 ty1
  check [expr {[dict get $orients u_track_ram] eq "R0" && [near $tx1 $x1] && [near $ty1 $y1]}] \
    "u_track_ram R0 in the north-east corner ([dict get $orients u_track_ram] at $tx0 $ty0)"
  set window_east [expr {$tx0 - $halo}]
}

# SRAMs: legality
set grid [$tech getManufacturingGrid]
set names [dict keys $macros]
foreach name $names {
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax]
    && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps {}
  foreach other $names {
    set other_box [[dict get $macros $other] getBBox]
    if {$other ne $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps $other
    }
  }
  check [expr {$inside && $on_grid && $overlaps eq {} && [$inst getPlacementStatus] eq "FIRM"}] \
    "$name fixed inside the die, on the grid, overlapping [expr {$overlaps eq {} ? "nothing" : $overlaps}]"
}

# Keep-outs
# No row and no cell may come within the halo of an SRAM.
set keepouts {}
foreach name $names {
  lassign [dict get $boxes $name] bx0 by0 bx1 by1
  lappend keepouts [list $name [expr {$bx0 - $halo + 0.01}] [expr {$by0 - $halo + 0.01}] \
    [expr {$bx1 + $halo - 0.01}] [expr {$by1 + $halo - 0.01}]]
}
proc intrusions {box keepouts} {
  set hits {}
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {[um [$box xMin]] < $kx1 && $kx0 < [um [$box xMax]] && [um [$box yMin]] < $ky1 && $ky0 < [um [$box yMax]]} {
      lappend hits $name
    }
  }
  return $hits
}
set row_hits 0
foreach row [$block getRows] {
  if {[intrusions [$row getBBox] $keepouts] ne {}} {
    incr row_hits
  }
}
set cell_hits 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [intrusions [$inst getBBox] $keepouts] ne {}} {
    incr cell_hits
  }
}
check [expr {$row_hits == 0 && $cell_hits == 0}] \
  "$halo um keep-outs around the SRAMs ($row_hits rows, $cell_hits cells inside)"

# Pins
proc edge_of {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    return unplaced
  }
  set box [[lindex $pins 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}
set sides {rx_* west cr_* east rec_* east s_axi_* north irq north scan_* north test_mode north clk north aclk north
  rst_n north aresetn north}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set want {}
  foreach {pattern side} $sides {
    if {$want eq {} && [string match $pattern $name]} {
      set want $side
    }
  }
  set edge [edge_of $bterm]
  if {$edge ne $want} {
    lappend wrong "$name ($edge, not [expr {$want eq {} ? "in any group" : $want}])"
  } elseif {$edge eq "north" && [info exists window_west]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[um [$box xMin]] < $window_west || [um [$box xMax]] > $window_east} {
      lappend wrong "$name (north, outside the window $window_west to $window_east)"
    }
  }
}
check [expr {$wrong eq {}}] "$signal_pins signal pins on their edges[expr {$wrong eq {} ? "" : ": [join $wrong {, }]"}]"

# Routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check [expr {$min_layer eq "Metal2" && [$block getMaxRoutingLayer] <= $top_level
  && [dict get $settings MIN_ROUTING_LAYER] eq $min_layer && [dict get $settings MAX_ROUTING_LAYER] eq $max_layer}] \
  "signal layers $min_layer to $max_layer (limit $top_layer, settings [dict get $settings MIN_ROUTING_LAYER]\
  to [dict get $settings MAX_ROUTING_LAYER])"
set forbidden 0
set supply_pins 0
set stray_supply_pins 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $forbidden_layer} {
        incr forbidden
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $forbidden_layer} {
        incr forbidden
      }
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          incr stray_supply_pins
        }
      }
    }
  }
}
check [expr {$forbidden == 0}] "nothing on $forbidden_layer ($forbidden shapes)"
check [expr {$supply_pins > 0 && $stray_supply_pins == 0}] \
  "supply pins on $supply_layer ($supply_pins pins, $stray_supply_pins elsewhere)"

# Scan chains
# Each chain is traced from its scan_in port through buffers, scan data pins and flop outputs to the AND with
# test_mode in front of its scan_out port.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend loads {*}[loads_through_buffers [$iterm getNet]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL" || [[$inst findITerm $input] getNet] eq "NULL"} {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc reaches_port {net name} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc upstream_driver {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Synchronizer first stages: D straight from a tie-high cell or from a flop on the other clock, and the output
# into one flop on the same clock and nothing else (scan data aside)
set scan_flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops [$inst getName]
    dict set clock_of [$inst getName] [source_port [[$inst findITerm CLK] getNet]]
  }
}
set first_stages [dict create]
foreach name $scan_flops {
  set inst [$block findInst $name]
  set source [upstream_driver [[$inst findITerm D] getNet]]
  if {$source eq {}} {
    continue
  }
  set source_name [[$source getInst] getName]
  if {[[[$source getInst] getMaster] getName] eq "sg13g2_tiehi" || ([dict exists $clock_of $source_name]
      && [dict get $clock_of $source_name] ne [dict get $clock_of $name])} {
    set loads [lsearch -all -inline -not -regexp [lmap iterm [loads_through_buffers [[$inst findITerm Q] getNet]] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }] {SCD$}]
    if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D" && [dict exists $clock_of [lindex $loads 0 0]]
        && [dict get $clock_of [lindex $loads 0 0]] eq [dict get $clock_of $name]} {
      dict set first_stages $name [lindex $loads 0 0]
    }
  }
}
set stitched [dict create]
set lengths {}
set split_pairs {}
for {set k 0} {$k < 8} {incr k} {
  set want_clock [expr {$k < $core_chains ? "clk" : "aclk"}]
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    check 0 "chain $k has no scan_in port"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set end {}
  while {1} {
    set loads [loads_through_buffers $net]
    set data [lsearch -all -inline -regexp [lmap iterm $loads {list $iterm [[$iterm getMTerm] getName]}] {SCD$}]
    if {[llength $data] == 1} {
      set inst [[lindex $data 0 0] getInst]
      if {[dict exists $stitched [$inst getName]]} {
        set end "loops back to [$inst getName]"
        break
      }
      dict set stitched [$inst getName] $k
      set previous [lindex $flops end]
      if {[dict exists $first_stages $previous] && [dict get $first_stages $previous] ne [$inst getName]} {
        lappend split_pairs $previous
      }
      lappend flops [$inst getName]
      dict set clocks [source_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[llength $data] > 1} {
      set end "forks after [lindex $flops end]"
      break
    }
    foreach iterm $loads {
      set gate [$iterm getInst]
      if {[string match sg13g2_and2_* [[$gate getMaster] getName]]} {
        set other [[$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
        if {[source_port $other] eq "test_mode" && [reaches_port [[$gate findITerm X] getNet] "scan_out\[$k\]"]} {
          set end gated
        }
      }
    }
    if {$end eq {}} {
      set end "ends at [lindex $flops end] without the test_mode gate to scan_out\[$k\]"
    }
    break
  }
  lappend lengths [llength $flops]
  set last [lindex $flops end]
  set ends_on_first [dict exists $first_stages $last]
  check [expr {$end eq "gated" && [dict keys $clocks] eq $want_clock && !$ends_on_first}] \
    "chain $k: [llength $flops] flops on [dict keys $clocks] (want $want_clock), $end[expr {$ends_on_first ?
    ", last flop $last is a synchronizer's first stage" : ""}]"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
check [expr {[llength $core_lengths] == $core_chains
  && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 2}] \
  "clk chains balanced ($core_lengths)"
check [expr {$split_pairs eq {}}] "[dict size $first_stages] synchronizer first stages, each followed by its second\
  stage[expr {$split_pairs eq {} ? "" : " except $split_pairs"}]"
set loose [expr {[llength $scan_flops] - [dict size $stitched]}]
check [expr {$loose == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $loose outside the chains"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfr|dll|dlh)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check [expr {$plain == 0}] "no flop or latch without scan ($plain)"

# Supplies
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr loose_supply
    }
  }
}
check [expr {$loose_supply == 0}] "every supply pin on its net ($loose_supply loose)"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  check [expr {!$broken}] "$net grid connected[expr {$broken ? " ($message)" : ""}]"
}

# Constraints
set sram_libs [lmap macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set _ $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}]
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$sram_libs] {
  read_liberty $lib
}
set sdc_file $root/constraints/func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc_file $::env(CHECK_SDC)
}
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
set unmatched [regexp -all -line {not found} $sdc_messages]
check [expr {$unmatched == 0}] "func.sdc names nothing that is missing[expr {$unmatched ? ":\n$sdc_messages" : ""}]"
# check_setup also lists a flop's D pin whose only path starts at an asynchronous input under set_max_delay. Such a
# pin counts as constrained when that bound gives it a timed path.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::redirectStringEnd]
set unconstrained {}
set bounded {}
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There *unconstrained endpoint*" $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    lappend bounded $line
  } else {
    lappend unconstrained $line
  }
}
check [expr {[llength $unconstrained] == 0}] \
  "no unconstrained endpoint[expr {[llength $unconstrained] ? ":\n[string range [join $unconstrained \n] 0 2000]" : ""}]"
if {[llength $bounded] > 0} {
  puts "info  timed only by a maximum delay from an asynchronous input: [join $bounded {, }]"
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
