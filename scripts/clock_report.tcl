# Utilization, clock insertion delay and port-register skew of the routed Jute-RSP at one corner (openroad)

set root [file dirname [file dirname [file normalize [info script]]]]
set passes 0
set failures 0

proc check {ok message} {
  if {$ok} {
    incr ::passes
    puts "ok    $message"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL  $message"
  puts "clock_report: cannot run"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %.3f" $name $value]
}

# Bars
set utilization_max 0.70
set insertion_mean_max 4.0

# Inputs
# CLOCK_SPEF names one SPEF, or a folder that holds CORNER.spef for each corner.
set corner [setting CLOCK_CORNER slow_1p08V_125C]
set odb_file [setting CLOCK_ODB]
set spef_file [setting CLOCK_SPEF]
if {[file isdirectory $spef_file]} {
  set spef_file [file join $spef_file $corner.spef]
}
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {[setting CLOCK_LIBS] ne ""} {
  set libs [setting CLOCK_LIBS]
} elseif {[dict exists $sram_corners $corner]} {
  # The flow's and sign-off's copy of the cell library, which differs from the kit's own release
  set libs [list [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libs $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
} else {
  stop "corner '$corner' (CLOCK_CORNER) is not one of [dict keys $sram_corners], and CLOCK_LIBS is not given"
}
if {$odb_file eq "" || ![file readable $odb_file]} {
  stop "database '$odb_file' (CLOCK_ODB) is missing"
}
if {$spef_file eq "" || ![file readable $spef_file] || [file size $spef_file] == 0} {
  stop "parasitics '$spef_file' (CLOCK_SPEF) are missing"
}
foreach lib $libs {
  if {![file readable $lib]} {
    stop "Liberty '$lib' is missing"
  }
}
puts "database   $odb_file"
puts "parasitics $spef_file"
puts "corner     $corner"

# Keep-out of the SRAMs
set file [open $root/flow/config.mk]
foreach line [split [read $file] \n] {
  regexp {^export\s+MACRO_PLACE_HALO\s*=\s*([\d.]+)\s+([\d.]+)} $line -> halo_x halo_y
}
close $file
if {![info exists halo_x]} {
  stop "no MACRO_PLACE_HALO in flow/config.mk"
}

# Design
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Utilization
# Fill does not count, and tap cells count as standard cells. The SRAM keep-outs hold no rows, so the standard
# cells are set against the core less the SRAMs and their keep-outs, the area where they can be placed.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xa [lindex $xs [expr {$i - 1}]]
    set xb [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set ya [lindex $ys [expr {$j - 1}]]
      set yb [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

set core [$block getCoreArea]
lassign [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$dbu / $micron}}] cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set cell_area 0.0
set sram_area 0.0
set fill_area 0.0
set counts [dict create cells 0 srams 0 fill 0 taps 0]
set srams {}
set sram_boxes {}
set keepout_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    dict incr counts fill
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    dict incr counts srams
    lappend srams [$inst getName]
    set box [$inst getBBox]
    lassign [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$dbu / $micron}}] x0 y0 x1 y1
    lappend sram_boxes [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] \
      [expr {min($y1, $cy1)}]]
    lappend keepout_boxes [list [expr {max($x0 - $halo_x, $cx0)}] [expr {max($y0 - $halo_y, $cy0)}] \
      [expr {min($x1 + $halo_x, $cx1)}] [expr {min($y1 + $halo_y, $cy1)}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    }
  }
}
if {$srams eq {}} {
  stop "no SRAM in $odb_file"
}
set free_area [expr {$core_area - [union_area $keepout_boxes]}]
set cell_share [expr {$cell_area / $free_area}]
set cell_share_srams_only [expr {$cell_area / ($core_area - [union_area $sram_boxes])}]
set all_share [expr {($cell_area + $sram_area) / $core_area}]
puts [format "cells      %d standard cells (%d tap cells among them) %.0f um2, %d SRAMs %.0f um2,\
  %d fill cells %.0f um2 left out" [dict get $counts cells] [dict get $counts taps] $cell_area \
  [dict get $counts srams] $sram_area [dict get $counts fill] $fill_area]
puts [format "core       %.0f um2, %.0f um2 outside the SRAMs and their %s by %s um keep-outs" \
  $core_area $free_area $halo_x $halo_y]
puts [format "info  standard cells are %.2f%% of the core less the SRAMs alone" \
  [expr {100.0 * $cell_share_srams_only}]]
puts [format "info  all cells with the SRAMs are %.2f%% of the core" [expr {100.0 * $all_share}]]
check [expr {$cell_share <= $utilization_max}] [format \
  "standard cells are %.2f%% of the core less the SRAMs and keep-outs, at most %.0f%%" \
  [expr {100.0 * $cell_share}] [expr {100.0 * $utilization_max}]]
figure utilization_cells_pct [expr {100.0 * $cell_share}]
figure utilization_all_pct [expr {100.0 * $all_share}]

# Constraints and parasitics
# Mode func: the case analysis of the test pins applies, and the port budgets count from the built tree.
unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $spef_file
set_propagated_clock [all_clocks]

# Clock network
# We follow each clock port through buffers, inverters and clock gates down to the sinks, and every net on the way
# must carry parasitics. The timer's names lack the database's backslash escapes, so these are kept without them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

set clock_nets {}
set clock_drivers {}
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no clock port $port"
  }
  set pending [list [$bterm getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    lappend clock_nets [string map {\\ {}} [$net getName]]
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend clock_drivers [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([regexp {^sg13g2_(buf|inv|dlygate)} $cell]
          || ($cell eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"))} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[lsearch -exact $clock_drivers $name] >= 0 || [lsearch -exact $clock_nets $name] >= 0} {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitic annotation not understood:\n[string range $annotation 0 2000]"
}
puts "info  $unannotated drivers without parasitics and $partial with part of them, in the whole design"
check [expr {$missing eq {}}] "[llength $clock_nets] clock nets carry parasitics[expr {$missing eq {} ? "" :
  ", except at [join [lrange $missing 0 9] {, }]"}]"

# Clock arrival at the sinks
# We take each arrival midway between its late and early figure, so that the 5% derates cancel.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late < -1e6 || $early < -1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc summary {values} {
  if {$values eq {}} {
    return {0 {} {} {}}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

set register_clock [dict create]
set register_arrival [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {[lsearch -exact $srams $name] >= 0} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set time [arrival $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set register_clock $name [lindex $clocks 0]
  dict set register_arrival $name $time
}
set sram_arrivals [dict create clk {} aclk {}]
foreach name $srams {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [dict exists $sram_arrivals [lindex $clocks 0]]} {
      set time [arrival $pin]
      if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        dict lappend sram_arrivals [lindex $clocks 0] $time
      }
    }
  }
}
check [expr {$unclocked eq {}}] "[dict size $register_arrival] registers each on one clock with an arrival[expr {
  $unclocked eq {} ? "" : ", not [llength $unclocked]: [join [lrange $unclocked 0 9] {, }]"}]"

puts ""
puts "clock  sinks      count   min ns  mean ns  max ns"
set means [dict create]
foreach clock {clk aclk} {
  set times {}
  dict for {name time} $register_arrival {
    if {[dict get $register_clock $name] eq $clock} {
      lappend times $time
    }
  }
  lassign [summary $times] count low mean high
  if {$count == 0} {
    stop "no register on clock $clock"
  }
  dict set means $clock $mean
  puts [format "%-6s %-9s %6d  %7.3f  %7.3f  %6.3f" $clock registers $count $low $mean $high]
  figure $corner.$clock.register_min_ns $low
  figure $corner.$clock.register_mean_ns $mean
  figure $corner.$clock.register_max_ns $high
  lassign [summary [dict get $sram_arrivals $clock]] count low mean high
  if {$count == 0} {
    puts [format "%-6s %-9s %6d" $clock SRAMs 0]
    continue
  }
  puts [format "%-6s %-9s %6d  %7.3f  %7.3f  %6.3f" $clock SRAMs $count $low $mean $high]
  figure $corner.$clock.sram_min_ns $low
  figure $corner.$clock.sram_mean_ns $mean
  figure $corner.$clock.sram_max_ns $high
}
puts ""
check [expr {[llength [dict get $sram_arrivals clk]] == [llength $srams]}] \
  "[llength [dict get $sram_arrivals clk]] SRAM clock pins on clk, one for each of the [llength $srams] SRAMs"
foreach clock {clk aclk} {
  puts [format "info  %s reference of the SDC's port budgets %.3f ns" $clock [mean_clock_arrival $clock]]
}
if {[string match slow* $corner]} {
  check [expr {[dict get $means clk] <= $insertion_mean_max}] [format \
    "clk mean register arrival %.3f ns, at most %.1f ns" [dict get $means clk] $insertion_mean_max]
}
set difference [expr {[dict get $means clk] - [dict get $means aclk]}]
puts [format "info  clk mean register arrival less aclk's %.3f ns" $difference]
figure $corner.clk_aclk_mean_difference_ns $difference

# Port registers
# A port register captures from an input port or launches to an output port with nothing but buffers between.
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::register_arrival [$inst getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[registers_after [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc register_before {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::register_arrival [$inst getName]]} {
      return [$inst getName]
    }
    if {![is_buffer $inst] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set interfaces {
  rx  {rx_*}    {}
  cr  {}        {cr_*}
  rec {rec_*}   {rec_*}
  axi {s_axi_*} {s_axi_* irq}
}
puts ""
puts "interface  ports  registers  clock  min ns  max ns  spread ns  offset ns  worst register"
set results {}
set notes {}
foreach {interface inputs outputs} $interfaces {
  set ports 0
  set served 0
  set unserved {}
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set patterns [expr {$direction eq "INPUT" ? $inputs : ($direction eq "OUTPUT" ? $outputs : {})}]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr ports
    if {$direction eq "INPUT"} {
      set found [registers_after [$bterm getNet]]
    } else {
      set found [list [register_before [$bterm getNet]]]
    }
    if {[join $found] ne ""} {
      incr served
      lappend registers {*}$found
    } else {
      lappend unserved $name
    }
  }
  set registers [lsort -unique $registers]
  set times {}
  set clocks {}
  set worst_offset 0.0
  set worst_register ""
  foreach name $registers {
    set clock [dict get $register_clock $name]
    set time [dict get $register_arrival $name]
    lappend times $time
    lappend clocks $clock
    set offset [expr {$time - [dict get $means $clock]}]
    if {$worst_register eq "" || abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_register [string map {\\ {}} $name]
    }
  }
  set clocks [lsort -unique $clocks]
  if {$registers eq {}} {
    puts [format "%-9s  %5d  %9d" $interface $ports 0]
    lappend results $interface {} $ports $served
    continue
  }
  lassign [summary $times] count low mean high
  puts [format "%-9s  %2d/%-3d  %9d  %-5s  %6.3f  %6.3f  %9.3f  %+9.3f  %s" $interface $served $ports $count \
    [join $clocks ,] $low $high [expr {$high - $low}] $worst_offset $worst_register]
  lappend results $interface [list $count $clocks [expr {$high - $low}] $worst_offset $worst_register] $ports $served
  if {$unserved ne {}} {
    lappend notes "info  $interface ports with logic or nothing before a register: [join $unserved {, }]"
  }
  figure $corner.$interface.port_register_spread_ns [expr {$high - $low}]
  figure $corner.$interface.port_register_offset_ns $worst_offset
}
puts ""
foreach note $notes {
  puts $note
}
foreach {interface result ports served} $results {
  if {$result eq {}} {
    check 0 "$interface: no port register found behind its $ports ports"
    continue
  }
  lassign $result count clocks spread offset register
  # The sign-off command holds these registers to the mean itself, so the figures are reported here only.
  puts [format "info  %s: %d port registers on %s behind %d of %d ports, spread %.3f ns, worst %+.3f ns from the mean (%s)" \
    $interface $count [join $clocks ,] $served $ports $spread $offset $register]
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
  puts "clock_report: $failures failed"
  exit 1
}
puts "clock_report: all met"
