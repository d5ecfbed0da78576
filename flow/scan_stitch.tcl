# Scan chains, stitched by location after global placement
# Chains 0 to 6 take the clk flops and chain 7 the aclk flops, so no chain changes clock.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core_chains 7
set band [expr {30 * $micron}]

# Port that drives the chains, through a buffer of its own
# buffer_ports skips ports without loads and ports under case analysis, so scan_in, scan_en and test_mode get
# their buffer here.
proc buffered_port_net {name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  # Brackets in a plain instance or net name don't survive the parasitics round trip, so scan_in[6] gives scan_in6.
  regsub -all {[][]} $name {} base
  set net [odb::dbNet_create $block ${base}_buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${base}_buffer]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# Clock port behind a flop, through buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Driver of a net, looking back through buffers
proc upstream_driver {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Scan flops by clock
set flops [dict create clk {} aclk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$clock', neither clk nor aclk."
  }
  dict lappend flops $clock $inst
  dict set clock_of [$inst getName] $clock
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfr|dll|dlh)} $master]} {
    utl::error FLW 912 "[$inst getName] ($master) has no scan twin."
  }
}

proc from_input_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [upstream_driver $net]
    if {$driver ne {}} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Synchronizer pairs
# A flop whose D comes straight from a tie-high cell or an input port (reset synchronizers) or from a flop on the
# other clock (level synchronizer) is a first stage. If its output feeds one flop and nothing else, that flop follows
# it in its chain, so that the first stage still drives only the second and no chain ends on a first stage.
set follower [dict create]
dict for {clock insts} $flops {
  foreach first $insts {
    set data_net [[$first findITerm D] getNet]
    set source [upstream_driver $data_net]
    if {$source eq {}} {
      if {![from_input_port $data_net]} {
        continue
      }
    } elseif {[[$source getMaster] getName] ne "sg13g2_tiehi"
        && (![dict exists $clock_of [$source getName]]
            || [dict get $clock_of [$source getName]] eq $clock)} {
      continue
    }
    set loads [lsearch -all -inline -not [[[$first findITerm Q] getNet] getITerms] [$first findITerm Q]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [dict exists $clock_of [[[lindex $loads 0] getInst] getName]]
        && [dict get $clock_of [[[lindex $loads 0] getInst] getName]] eq $clock} {
      dict set follower [$first getName] [[lindex $loads 0] getInst]
    }
  }
}
set seconds [lmap inst [dict values $follower] {$inst getName}]
puts "Scan chains: [dict size $follower] synchronizer pairs kept together"

# Order by location
# Flops are visited in bands 30 um high, west to east and back again. A synchronizer pair counts as one place.
proc serpentine {insts band seconds follower} {
  set keyed {}
  foreach inst $insts {
    if {[$inst getName] in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend unit [dict get $follower [$inst getName]]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Chains 0 to 6 each take an equal run of the clk order, chain 7 all of aclk
set core_units [serpentine [dict get $flops clk] $band $seconds $follower]
set total [llength [dict get $flops clk]]
set chains [lrepeat 8 {}]
set count 0
set chain 0
foreach unit $core_units {
  if {$count >= ($chain + 1) * $total / double($core_chains)} {
    incr chain
  }
  lset chains $chain [concat [lindex $chains $chain] $unit]
  incr count [llength $unit]
}
lset chains 7 [concat {*}[serpentine [dict get $flops aclk] $band $seconds $follower]]

# Stitch
set scan_enable [buffered_port_net scan_en]
set test_mode [buffered_port_net test_mode]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

# Supply pins of a delay cell
# global_connect passes over dont_touch instances, so the delay cells are tied to the supplies here.
proc connect_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set supply {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq $type && [$net isSpecial]} {
        set supply $net
      }
    }
    if {$supply eq {}} {
      utl::error FLW 916 "No $type net for [$inst getName]."
    }
    $iterm connect $supply
  }
}
for {set k 0} {$k < 8} {incr k} {
  # The tester launches scan_in at the mean clock arrival, while a chain head can sit 0.4 ns later on a gated
  # branch. A delay cell beside the head holds it, and dont_touch keeps the resizer from taking it out.
  set head [lindex $chains $k 0]
  set delay [odb::dbInst_create $block $delay_master scan_in${k}_delay]
  set delayed [odb::dbNet_create $block scan_in${k}_delayed]
  [$delay findITerm A] connect [buffered_port_net "scan_in\[$k\]"]
  [$delay findITerm X] connect $delayed
  $delay setLocation {*}[$head getLocation]
  $delay setPlacementStatus PLACED
  connect_supplies $delay
  $delay setDoNotTouch 1
  set previous $delayed
  foreach inst [lindex $chains $k] {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_q]
    }
    set previous [$q getNet]
  }

  # scan_out is tied low in the RTL: its tie gives way to an AND with test_mode and a port buffer.
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net $port_net
  if {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    set driver {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  } else {
    set buffer [odb::dbInst_create $block $buffer_master scan_out${k}_buffer]
  }
  if {$driver eq {} || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    utl::error FLW 914 "scan_out\[$k\] is not tied low."
  }
  set tie [$driver getInst]
  $driver disconnect
  if {$tie_net ne $port_net && [llength [$tie_net getITerms]] > 0} {
    $driver connect $tie_net
  } else {
    odb::dbInst_destroy $tie
    if {$tie_net ne $port_net} {
      odb::dbNet_destroy $tie_net
    }
  }
  [$buffer findITerm X] connect $port_net
  set gate [odb::dbInst_create $block $and_master scan_out${k}_gate]
  set gated [odb::dbNet_create $block scan_out${k}_gated]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach inst [list $gate $buffer] {
    $inst setLocation [$box xMin] [expr {[$box yMin] - 20 * $micron}]
    $inst setPlacementStatus PLACED
  }
  puts "Scan chain $k: [llength [lindex $chains $k]] flops"
}

# Reset pins of the synchronizers
# In shift the tester drives rst_n and aresetn at the mean clock arrival, and the two flops of each rsp_reset_sync,
# whose reset pins take the port directly, are clocked later (removal missed by 0.11 ns in run 05). A flop's D pin
# that took a port directly would miss hold the same way (0.008 ns in run 21) and would be counted with them. A delay
# cell ahead of those pins alone holds them. The bypass path to the rest of the design is left as it is.
# Timing-driven placement may have buffered the port already, so the pins are found through buffers.
proc reset_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "RESET_B" || ($pin eq "D" && [$inst findITerm SCD] ne "NULL")} {
      lappend pins $iterm
    } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[reset_pins [[$inst findITerm X] getNet]]
    }
  }
  return $pins
}

foreach {port count} {rst_n 2 aresetn 2} {
  set pins [reset_pins [[$block findBTerm $port] getNet]]
  if {[llength $pins] != $count} {
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
      list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
    }]
    utl::error FLW 915 "$port drives [llength $pins] reset pins through buffers, not the $count of its synchronizers\
      (loads: $loads).
  }
  set source_net [[lindex $pins 0] getNet]
  set delay [odb::dbInst_create $block $delay_master ${port}_delay]
  set delayed [odb::dbNet_create $block ${port}_delayed]
  foreach pin $pins {
    $pin disconnect
    $pin connect $delayed
  }
  [$delay findITerm A] connect $source_net
  [$delay findITerm X] connect $delayed
  $delay setLocation {*}[[[lindex $pins 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  connect_supplies $delay
  $delay setDoNotTouch 1
  puts "Reset $port: delay cell ahead of [join [lmap pin $pins {[$pin getInst] getName}] {, }]"
}

# Shared tie cells
# This runs after the synchronizer pairs were found, which looks for a tie-high cell on each first stage's D pin.
source $::env(PROJECT_DIR)/flow/tie_share.tcl
