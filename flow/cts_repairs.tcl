# Repairs after the clock tree, sourced by flow/cts.tcl
# Other hook files share the global namespace, so these procs keep to their own.
namespace eval cts_repair {

  # Clock nets and their fanout
  # Antenna diodes load a net but are no fanout to Liberty, so they are left out of the count.
  proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc net_fanout {net} {
    set ports 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr ports
      }
    }
    expr {[llength [net_loads $net]] + $ports}
  }

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return {}
  }

  proc clock_nets_over {limit} {
    set over {}
    foreach net [sta::find_all_clk_nets] {
      if {[net_fanout $net] > $limit} {
        lappend over $net
      }
    }
    return $over
  }

  # Placement helpers
  proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
  }

  proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [iterm_center $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
  }

  # Splits pins into exactly count groups of near-equal size, halving along the wider spread each time.
  proc split_by_location {iterms count} {
    if {$count <= 1} {
      return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[iterm_center $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

    set first_count [expr {($count + 1) / 2}]
    set first_size [expr {int(round([llength $sorted] * double($first_count) / $count))}]
    concat [split_by_location [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
      [split_by_location [lrange $sorted $first_size end] [expr {$count - $first_count}]]
  }

  # Lower left corner that centres the master on a point inside the core. Legalisation comes later.
  proc corner_for {master center} {
    lassign $center x y
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    list [expr {round($x)}] [expr {round($y)}]
  }

  proc is_buffer {master} {
    set cells [get_lib_cells -quiet */[$master getName]]
    expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}
  }

  proc signal_mterm {master direction} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
        return $mterm
      }
    }
    error "[$master getName] has no $direction signal pin"
  }

  proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }

  proc add_buffer {master loads center name} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set location [lmap value [corner_for $master $center] {expr {$value / $micron}}]
    set buffer [insert_buffer -buffer_cell [$master getName] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location $location -buffer_name $name -net_name ${name}_net]
    sta::sta_to_db_inst $buffer
  }

  # Clock fanout repair
  # The tree builder leaves out a level wherever a branch is too short to need a buffer, so the driver above takes
  # all the sinks below (2 to the power of the levels left out). Such a driver is split by location into copies of
  # itself, fed from its own input net, while that net has room. Otherwise the sinks go behind a new level of
  # buffers. Nets marked dont_touch are left as they are.
  proc repair_clock_fanout {limit buffer_name} {
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set split 0
    set added 0
    for {set round 0} {$round < 8} {incr round} {
      set nets {}
      foreach net [clock_nets_over $limit] {
        if {![$net isDoNotTouch]} {
          lappend nets $net
        }
      }
      if {[llength $nets] == 0} {
        break
      }

      foreach net $nets {
        set loads [net_loads $net]
        set count [expr {([llength $loads] + $limit - 1) / $limit}]
        set groups [split_by_location $loads $count]

        set driver [net_driver $net]
        set input_net NULL
        if {$driver ne {}} {
          set driver [$driver getInst]
          if {![$driver isDoNotTouch] && [is_buffer [$driver getMaster]]} {
            set input_name [[signal_mterm [$driver getMaster] INPUT] getName]
            set input_net [[$driver findITerm $input_name] getNet]
          }
        }

        if {$input_net ne "NULL" && ![$input_net isDoNotTouch] && [net_fanout $input_net] + $count - 1 <= $limit} {
          set sta_input_net [get_nets -of_objects [sta::find_pin [$driver getName]/$input_name]]
          foreach group [lrange $groups 1 end] {
            set copy [add_buffer [$driver getMaster] $group [centroid $group] clkbuf_split]
            set copy_input [sta::find_pin [$copy getName]/$input_name]
            disconnect_pin [get_nets -of_objects $copy_input] $copy_input
            connect_pin $sta_input_net $copy_input
            incr split
          }
          $driver setLocation {*}[corner_for [$driver getMaster] [centroid [lindex $groups 0]]]
        } else {
          foreach group $groups {
            add_buffer $buffer_master $group [centroid $group] clkbuf_fanout
            incr added
          }
        }
      }
    }
    puts "Clock fanout: $split buffers split, $added buffers added"
  }

  # Far clock sinks
  # The tree builder can hang a register on a branch buffer far from it: in run 17 a sg13g2_buf_8 drove six clutter
  # port registers beside it and a seventh 870 um away, whose clock pin saw 0.205 ns of slew at the typical corner
  # (limit 0.15), and a second one reached 0.159 ns at 560 um. Such registers are grouped by location, and each
  # group gets a copy of its driver, placed among them and fed from the driver's own input net, so that it keeps the
  # branch's level. A net whose input has no room under the fanout limit is reported and left.
  proc split_far_sinks {far_limit fanout_limit} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set reach [expr {$far_limit * $micron}]
    set copies 0
    set moved 0
    set drivers_moved 0
    set left {}
    foreach net [sta::find_all_clk_nets] {
      if {[$net isDoNotTouch]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq {}} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[string match delaybuf_* $name] || [string match aclk_delay_* $name] || ![is_buffer [$inst getMaster]]} {
        continue
      }
      lassign [iterm_center $driver] dx dy
      set far {}
      foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        lassign [iterm_center $iterm] px py
        if {abs($px - $dx) + abs($py - $dy) > $reach} {
          lappend far $iterm
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      # Groups of registers within half the reach of each group's first member
      set groups {}
      foreach iterm $far {
        lassign [iterm_center $iterm] px py
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [iterm_center [lindex $groups $index 0]] gx gy
          if {abs($px - $gx) + abs($py - $gy) <= $reach / 2} {
            lset groups $index end+1 $iterm
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $iterm]
        }
      }
      # Where every load is far, the driver itself goes to the largest group, so that no buffer is left without
      # loads (run 18: one branch buffer of search_clk_regs lost all its sinks to copies and drove nothing).
      set own {}
      if {[llength $far] == [llength [net_loads $net]]} {
        set own [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]
        set groups [lsearch -all -inline -not -exact $groups $own]
      }
      set input_name [[signal_mterm [$inst getMaster] INPUT] getName]
      set input_net [[$inst findITerm $input_name] getNet]
      if {$input_net eq "NULL" || [$input_net isDoNotTouch]
          || [net_fanout $input_net] + [llength $groups] > $fanout_limit} {
        lappend left $name
        continue
      }
      if {$own ne {}} {
        $inst setLocation {*}[corner_for [$inst getMaster] [centroid $own]]
        $inst setPlacementStatus PLACED
        incr drivers_moved
        incr moved [llength $own]
      }
      set sta_input_net [get_nets -of_objects [sta::find_pin $name/$input_name]]
      foreach group $groups {
        set copy [add_buffer [$inst getMaster] $group [centroid $group] clkbuf_far]
        set copy_input [sta::find_pin [$copy getName]/$input_name]
        disconnect_pin [get_nets -of_objects $copy_input] $copy_input
        connect_pin $sta_input_net $copy_input
        incr copies
        incr moved [llength $group]
      }
    }
    puts "Far clock sinks: $moved registers beyond $far_limit um moved to $copies copies of their drivers and\
      $drivers_moved drivers moved to their sinks, [llength $left] drivers left without room: [join $left {, }]"
  }

  proc check_clock_fanout {limit} {
    set over [clock_nets_over $limit]
    if {[llength $over] > 0} {
      set listed [lmap net [lrange $over 0 9] {format "%s (%d)" [$net getName] [net_fanout $net]}]
      utl::error FLW 921 "[llength $over] clock nets drive more than $limit pins: [join $listed {, }]"
    }
    puts "Clock fanout: every clock net drives at most $limit pins"
  }

  # SRAM inputs
  # An SRAM input allows 0.595 ns of slew at the slow corner, against 2.5 ns for the cells, and every driver stands
  # at least the keep-out away. Hold repair puts weak delay cells on these nets, and their extracted slew came out
  # up to 1.6 times the estimate, which is beyond the resizer's margin. Each net therefore gets a buffer at the
  # keep-out edge, on the row nearest to its pins on each SRAM, so the long wire ends at a cell input. The short net
  # behind the buffer is marked dont_touch, because hold repair otherwise puts its delay cells there, right at the
  # pins again (0.39 ns estimated on an eight-pin mask net in a trial). Clock pins, pins tied to a constant and nets
  # already driven by a buffer at the edge are left alone.
  proc nearest_row_point {rows x y width} {
    set best {}
    foreach row $rows {
      lassign $row x_min y_min x_max y_max
      set px [expr {max($x_min, min($x, $x_max - $width))}]
      set py [expr {max($y_min, min($y, $y_max))}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    lrange $best 1 2
  }

  proc buffer_macro_inputs {buffer_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set width [$master getWidth]
    set height [$master getHeight]
    set near [expr {20 * [$block getDbUnitsPerMicron]}]
    set rows [lmap row [$block getRows] {
      set box [$row getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $height}]
    }]
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
      dict set clock_nets [$net getName] 1
    }

    set groups [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isInputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
          dict lappend groups [list $net $inst] $pin
        }
      }
    }

    set count 0
    dict for {key pins} $groups {
      set net [lindex $key 0]
      set driver [net_driver $net]
      # A cell without inputs is a tie cell.
      if {$driver ne {} && [llength [input_iterms [$driver getInst]]] == 0} {
        continue
      }
      lassign [nearest_row_point $rows {*}[centroid $pins] $width] x y
      set center [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      if {$driver ne {} && [is_buffer [[$driver getInst] getMaster]]
          && [llength [net_loads $net]] == [llength $pins]} {
        lassign [iterm_center $driver] dx dy
        if {abs($dx - [lindex $center 0]) + abs($dy - [lindex $center 1]) <= $near} {
          continue
        }
      }
      set buffer [add_buffer $master $pins $center macro_input]
      [[$buffer findITerm [[signal_mterm $master OUTPUT] getName]] getNet] setDoNotTouch 1
      incr count
    }
    puts "SRAM inputs: $count buffers at the keep-out edge"
  }

  proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    return $inputs
  }
}
