# Standard-cell area and power by class and by unit (openroad; BREAKDOWN_* and POWER_* name the inputs)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL  $message"
  puts "breakdown: cannot run"
  exit 1
}

# Inputs
# Power needs the three VCDs of scripts/power_sim.sh. Without them only the area tables are written.
set odb_file [setting POWER_ODB]
set spef_file [setting POWER_SPEF]
set scope [setting POWER_SCOPE power_dump/tb/dut]
set runs {}
foreach run {workload beams16 idle} {
  set file [setting POWER_[string toupper $run]]
  if {$file eq ""} {
    continue
  }
  if {![file readable $file] || [file size $file] == 0} {
    stop "activity of run $run '$file' is missing or empty"
  }
  lappend runs $run
  set vcd_file($run) $file
}
if {$odb_file eq "" || ![file readable $odb_file]} {
  stop "database '$odb_file' (POWER_ODB) is missing"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  stop "parasitics '$spef_file' (POWER_SPEF) are missing"
}

set corner typ_1p20V_25C
read_liberty [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib
}
read_db $odb_file
set block [ord::get_db_block]
set gate_cell sg13g2_slgcp_1

# Clock network
# Buffers, inverters and delay cells reached from the clock ports through clock pins, and the clock gates
set clock_cells [dict create]
set pending [list [$block findNet clk] [$block findNet aclk]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {$master eq $gate_cell} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
    } else {
      continue
    }
    dict set clock_cells [$inst getName] 1
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# Class of each cell
proc class_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match RM_* $master]} {
    return sram
  }
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    return filler
  }
  if {$master eq "sg13g2_antennanp"} {
    return antenna
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
    return tie
  }
  if {[dict exists $::clock_cells $name]} {
    return clock
  }
  if {[regexp {^sg13g2_(s?df|dll|dlh)} $master]} {
    return sequential
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(place|fanout|wire|max_cap|max_length|load_slew|rebuffer|split|input|output|macro_input)[0-9]+$} $name]} {
    return repair
  }
  return combinational
}

# Unit of each cell
# Flops keep their unit's name. Every other cell takes the unit of the nearest flop or SRAM that its output reaches,
# found breadth first backwards from all of them at once, and cells that reach only ports count as "ports".
proc unit_of_name {name} {
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)$} $name -> unit]} {
    return $unit
  }
  return ""
}

set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  set name [$inst getName]
  dict set class_by_name $name $class
  if {$class in {sequential sram}} {
    set found [unit_of_name $name]
    if {$found eq ""} {
      set found other
    }
    dict set unit $name $found
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set label [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $unit $source_name]} {
          continue
        }
        dict set unit $source_name $label
        lappend next $source
      }
    }
  }
  set frontier $next
}

# Area
set area [dict create]
set count [dict create]
set classes {sequential combinational clock tie hold repair antenna filler}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set class [dict get $class_by_name $name]
  if {$class eq "sram"} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set label [expr {[dict exists $unit $name] ? [dict get $unit $name] : "ports"}]
  if {$class in {filler antenna}} {
    set label "-"
  }
  dict set unit_final $name $label
  foreach key [list "class $class" "unit $label" "cell $class $label"] {
    dict incr count $key
    if {![dict exists $area $key]} {
      dict set area $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + $cell_area}]
  }
}
set total 0.0
foreach class $classes {
  if {$class ni {filler}} {
    set total [expr {$total + ([dict exists $area "class $class"] ? [dict get $area "class $class"] : 0.0)}]
  }
}
puts "database   $odb_file"
puts [format "area by class (standard cells, fill apart, total %.0f um2)" $total]
foreach class $classes {
  if {![dict exists $area "class $class"]} {
    continue
  }
  set value [dict get $area "class $class"]
  puts [format "  %-14s %7d cells %10.0f um2 %6.1f%%" $class [dict get $count "class $class"] $value \
    [expr {$class eq "filler" ? 0.0 : 100.0 * $value / $total}]]
}
puts "area by unit (fill and antennas apart)"
foreach key [lsort [dict keys $area "unit *"]] {
  set label [lindex $key 1]
  if {$label eq "-"} {
    continue
  }
  set value [dict get $area $key]
  set parts {}
  foreach class {sequential combinational clock tie hold repair} {
    set cell_key "cell $class $label"
    lappend parts [expr {[dict exists $area $cell_key] ? round([dict get $area $cell_key]) : 0}]
  }
  puts [format "  %-24s %7d cells %10.0f um2 %6.1f%%  seq %s comb %s clock %s tie %s hold %s repair %s" $label \
    [dict get $count $key] $value [expr {100.0 * $value / $total}] {*}$parts]
}

# Cell masters of the large classes
foreach class {clock hold repair tie} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[dict get $class_by_name [$inst getName]] eq $class} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set line "masters $class:"
  foreach master [lsort [dict keys $masters]] {
    append line " $master [dict get $masters $master]"
  }
  puts $line
}

if {[llength $runs] == 0} {
  puts "breakdown: area only"
  exit 0
}

# Power
read_sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "parasitics from [file tail $spef_file]"
} else {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
set all_pins [get_pins -hierarchical *]
set port_pins {}
foreach port [get_ports *] {
  lappend port_pins [sta::get_port_pin $port]
}
set scene [sta::parse_scene {}]
foreach run $runs {
  unset_power_activity -pins $all_pins
  foreach pin $port_pins {
    sta::unset_power_pin_activity $pin
  }
  if {[catch {read_vcd -scope $scope $vcd_file($run)} message]} {
    stop "activity of run $run does not read: $message"
  }
  set sums [dict create]
  set run_total 0.0
  foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    set class [dict get $class_by_name $name]
    if {$class eq "sram"} {
      continue
    }
    set value [lindex [sta::instance_power $inst $scene] 3]
    set run_total [expr {$run_total + $value}]
    set label [dict get $unit_final $name]
    foreach key [list "class $class" "unit $label" "cell $class $label"] {
      if {![dict exists $sums $key]} {
        dict set sums $key 0.0
      }
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
  }
  puts [format "power %-8s standard cells %.3f mW" $run [expr {$run_total * 1e3}]]
  foreach class $classes {
    if {[dict exists $sums "class $class"]} {
      puts [format "  %-8s class %-14s %7.3f mW" $run $class [expr {[dict get $sums "class $class"] * 1e3}]]
    }
  }
  foreach key [lsort [dict keys $sums "unit *"]] {
    set label [lindex $key 1]
    set parts {}
    foreach class {sequential combinational clock hold repair} {
      set cell_key "cell $class $label"
      lappend parts [format %.3f [expr {[dict exists $sums $cell_key] ? 1e3 * [dict get $sums $cell_key] : 0.0}]]
    }
    puts [format "  %-8s unit  %-24s %7.3f mW  seq %s comb %s clock %s hold %s repair %s" $run $label \
      [expr {[dict get $sums $key] * 1e3}] {*}$parts]
  }
}
puts "breakdown: done"
