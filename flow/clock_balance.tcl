# Balance of the flops on the clk trunk and of aclk against the mean clk arrival

# The tree builder delays the flops that stay on clk to the latest gated branch, about 1.3 ns after the mean, which
# put the rx_ port registers outside the 300 ps window and the table port's clk half late against aclk (run 08).
# Their chain is cut back to the mean, and aclk gets a chain of its own at the pin that brings its registers to the
# same mean, since the two clocks are timed as one.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  sta::find_delays
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Register clock pins by their database names, which the timer cannot look up when they hold escaped brackets
proc clock_pin_index {} {
  set index [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set index "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }
  return $index
}

proc mean_arrival_of {index names} {
  set pins {}
  foreach name $names {
    if {[dict exists $index $name]} {
      lappend pins [dict get $index $name]
    }
  }
  return [mean_arrival $pins]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Chains cut back to the mean: each chain, from the root outwards, loses the stages by which the registers below it
# come after the mean. A chain never loses its last stage, which drives the branch.
proc sinks_below {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
      }
    } elseif {![string match RM_* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc chain_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set previous [balance_driver $input]
    if {$previous ne {} && [string match delaybuf_* [$previous getName]] && [llength [$input getITerms]] == 2} {
      continue
    }
    lappend heads [list [get_property [get_pins [$inst getName]/A] arrival_max_rise] [$inst getName]]
  }
  return [lmap head [lsort -real -index 0 $heads] {lindex $head 1}]
}

proc trim_chains {target} {
  set index [clock_pin_index]
  set trimmed 0
  set removed 0
  sta::find_delays
  set block [ord::get_db_block]
  foreach name [chain_heads] {
    set head [$block findInst $name]
    if {$head eq "NULL"} {
      continue
    }
    set chain [list $head]
    while {1} {
      set output [[[lindex $chain end] findITerm X] getNet]
      if {$output eq "NULL"} {
        break
      }
      set loads [lsearch -all -inline -not [$output getITerms] [[lindex $chain end] findITerm X]]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    if {[llength $chain] < 2} {
      continue
    }
    set sinks [sinks_below [[[lindex $chain end] findITerm X] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set late [expr {[mean_arrival_of $index $sinks] - $target}]
    set first [get_property [get_pins [$head getName]/A] arrival_max_rise]
    set last [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
    set step [expr {($last - $first) / ([llength $chain] - 1)}]
    set count [expr {min([llength $chain] - 1, int(floor($late / $step + 0.5)))}]
    if {$count > 0} {
      remove_buffers {*}[lmap inst [lrange $chain 0 [expr {$count - 1}]] {$inst getName}]
      estimate_parasitics -placement
      incr trimmed
      incr removed $count
    }
  }
  puts [format "Clock balance: %d chains cut back to the mean arrival, %d stages removed" $trimmed $removed]
}

# A chain of sg13g2_buf_1 between the aclk pin and its tree
proc delay_aclk {target} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set aclk_pins [register_pins aclk]
  set late [expr {$target - [mean_arrival $aclk_pins]}]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set port_net [$block findNet aclk]
  set loads [$port_net getITerms]
  set bbox [[$block findBTerm aclk] getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {[[$block getCoreArea] yMax] - 10 * $micron}]
  set step 0.115
  set count [expr {int(round($late / $step))}]
  if {$count <= 0} {
    puts [format "Clock balance: aclk registers %.3f ns before the clk mean, no chain" $late]
    return
  }
  set net $port_net
  # Net names differ from the stages' own names. In run 10 the one net that shared a stage's name came out of the
  # flow's SPEF without parasitics.
  set first_net [odb::dbNet_create $block aclk_delayed]
  $first_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $first_net
  }
  set output $first_net
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master aclk_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$index == $count - 1} {
      [$inst findITerm X] connect $output
    } else {
      set net [odb::dbNet_create $block aclk_delay_[expr {$index + 1}]_net]
      $net setSigType CLOCK
      [$inst findITerm X] connect $net
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "Clock balance: %d sg13g2_buf_1 at the aclk pin for %.3f ns, aclk register mean %.3f ns" \
    $count $late [mean_arrival $aclk_pins]]

  # The stages are stacked on one point and spread by legalization, so the chain's wires come out longer than the
  # step allows for: 0.08 and 0.25 ns over the mean on two placements of the same source. Stages are taken off
  # from the pin end until the registers come within half a step of the mean.
  set over [expr {[mean_arrival $aclk_pins] - $target}]
  set extra [expr {min($count - 1, int(floor($over / $step + 0.5)))}]
  if {$extra > 0} {
    set names {}
    for {set index 0} {$index < $extra} {incr index} {
      lappend names aclk_delay_$index
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
  }
  puts [format "Clock balance: %d aclk stages taken off for %.3f ns over, aclk register mean %.3f ns" \
    [expr {max(0, $extra)}] $over [mean_arrival $aclk_pins]]
}

proc balance_clocks {} {
  set target [mean_arrival [register_pins clk]]
  trim_chains $target
  set target [mean_arrival [register_pins clk]]
  delay_aclk $target
  puts [format "Clock balance: clk register mean %.3f ns" [mean_arrival [register_pins clk]]]
}
