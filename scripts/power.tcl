# Standard-cell power at full load, 16 beams and idle, and the gated-flop share (openroad; POWER_* name the inputs)

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc check {ok message} {
  if {$ok} {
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
  puts "power: cannot run"
  exit 1
}

# Targets of the specification
set idle_ratio_max 0.15
set partial_ratio_max 0.60
set gated_share_min 0.85
# Release 1.2 goals: full load 5% under release 1.1's 12.548 mW, and neither 16 beams nor idle above 1.1's
set full_load_max 11.92
set partial_max 7.27
set idle_max 1.085
# A pin left out of the VCD gets the default activity, which would then make up part of the figure, so the bound
# is tight.
set unannotated_max 0.02
set clock_period 8.695
set window_cycles_min 1000
set gate_cell sg13g2_slgcp_1

# Inputs
# The database is placed or routed, and a routed one needs its SPEF. Each run's VCD comes from scripts/power_sim.sh.
set odb_file [setting POWER_ODB]
set spef_file [setting POWER_SPEF]
set scope [setting POWER_SCOPE power_dump/tb/dut]
set runs {workload beams16 idle}
set vcd_files [dict create]
foreach run $runs {
  dict set vcd_files $run [setting POWER_[string toupper $run]]
}
if {$odb_file eq "" || ![file readable $odb_file]} {
  stop "database '$odb_file' (POWER_ODB) is missing"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  stop "parasitics '$spef_file' (POWER_SPEF) are missing"
}
foreach run $runs {
  set file [dict get $vcd_files $run]
  if {$file eq "" || ![file readable $file] || [file size $file] == 0} {
    stop "activity of run $run '$file' (POWER_[string toupper $run]) is missing or empty"
  }
}

# Design and typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
# The flow's and sign-off's copy of the cell library, which differs from the kit's own release
read_liberty [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_db $odb_file
set block [ord::get_db_block]
read_sdc $root/constraints/func.sdc

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Clocks are propagated first, since the placement estimate leaves out the wires of ideal clock nets (a third of
# the tree's power at full load on the head's tree-stage database).
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "from [file tail $spef_file]"
} elseif {$routed} {
  stop "the database is routed, and its parasitics (POWER_SPEF) were not given"
} else {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database   $odb_file"
puts "parasitics $parasitics"
puts "corner     $corner, standard cells, SRAM macros left out"

# Gated flops
# A flop counts as gated when its clock pin is driven by a clock gate's output through buffers alone.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set flops 0
set gated 0
set ungated_by_source [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^sg13g2_s?df} [$master getName]]} {
    continue
  }
  incr flops
  set net [$clock_pin getNet]
  set source "unconnected"
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source "port [$net getName]"
      break
    }
    set cell [[$driver getInst] getMaster]
    if {[$cell getName] eq $gate_cell} {
      set source "gate"
      break
    }
    if {![regexp {^sg13g2_buf_} [$cell getName]]} {
      set source "[$cell getName] [[$driver getInst] getName]"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq "gate"} {
    incr gated
  } else {
    dict incr ungated_by_source [lindex $source 0]
  }
}
if {$flops == 0} {
  stop "no flops found in $odb_file"
}
set gated_share [expr {double($gated) / $flops}]
puts [format "flops      %d, %d behind %s (%.1f%%)" $flops $gated $gate_cell [expr {100.0 * $gated_share}]]
dict for {source count} $ungated_by_source {
  puts [format "           %d ungated, clock from %s" $count $source]
}

# Clock tree branches
# Each clock cell is put under the root that drives it: the clk or aclk port (always on) or the clock gate above it.
proc clock_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc unit_of {name} {
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return other
}

set branch_of [dict create]
set pending {}
foreach port {clk aclk} {
  lappend pending [list [$block findNet $port] "$port trunk"]
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net branch
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $branch_of $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getName] eq $gate_cell} {
      if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
        continue
      }
      if {[string match "* trunk" $branch]} {
        dict set branch_of $name "[lindex $branch 0] gates"
      } else {
        dict set branch_of $name "$branch gates"
      }
      lappend pending [list [[$inst findITerm GCLK] getNet] "gated [unit_of $name]"]
    } elseif {[clock_cell $master]} {
      dict set branch_of $name $branch
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $branch]
        }
      }
    }
  }
}

# Every other cell goes under its unit, as a flop (with its clock pin) or as logic.
proc power_breakdown {run} {
  set scene [sta::parse_scene {}]
  set sums [dict create]
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match RM_* [get_property $inst ref_name]]} {
      continue
    }
    if {[dict exists $::branch_of $name]} {
      set group [dict get $::branch_of $name]
    } elseif {[regexp {^sg13g2_(s?df|s?dl)} [get_property $inst ref_name]]} {
      set group "flops [unit_of $name]"
    } else {
      set group "logic [unit_of $name]"
    }
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  set always 0.0
  set gated 0.0
  foreach group [lsort [dict keys $sums]] {
    set value [dict get $sums $group]
    puts [format "  %-8s %-28s %7.3f mW" $run $group [expr {$value * 1e3}]]
    if {[regexp {^a?clk (trunk|gates)$} $group]} {
      set always [expr {$always + $value}]
    } elseif {[string match "gated *" $group]} {
      # Branches and gates below a gate
      set gated [expr {$gated + $value}]
    }
  }
  puts [format "run %-8s clock tree %.3f mW always on (trunks and gates), %.3f mW below the gates" \
    $run [expr {$always * 1e3}] [expr {$gated * 1e3}]]
}

# Power of each run
# Time from the first to the last change of a VCD, in ns
proc vcd_span {file} {
  set scale {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
  set channel [open $file]
  set header ""
  while {[gets $channel line] >= 0} {
    append header " " $line
    if {[string match {*$enddefinitions*} $line]} {
      break
    }
  }
  set first ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^#(\d+)} $line -> first]} {
      break
    }
  }
  seek $channel [expr {max(0, [file size $file] - 65536)}]
  set last ""
  foreach line [split [read $channel] \n] {
    regexp {^#(\d+)} $line -> last
  }
  close $channel
  if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end} $header -> number unit] || $first eq "" || $last eq ""} {
    return -1
  }
  return [expr {($last - $first) * $number * [dict get $scale $unit]}]
}

set all_pins [get_pins -hierarchical *]
set port_pins {}
foreach port [get_ports *] {
  lappend port_pins [sta::get_port_pin $port]
}
set power [dict create]
foreach run $runs {
  set file [dict get $vcd_files $run]

  set span [vcd_span $file]
  if {$span < 0} {
    stop "activity of run $run has no timescale or no time steps"
  }
  set cycles [expr {$span / $clock_period}]
  check [expr {$cycles >= $window_cycles_min}] [format "run %-8s window of %.0f ns, %.0f cycles of clk, at least %d" \
    $run $span $cycles $window_cycles_min]

  # A pin that this run's VCD leaves out would otherwise keep the activity of the run before.
  unset_power_activity -pins $all_pins
  foreach pin $port_pins {
    sta::unset_power_pin_activity $pin
  }
  if {[catch {read_vcd -scope $scope $file} message]} {
    stop "activity of run $run does not read: $message"
  }
  set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
  if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    stop "activity annotation of run $run not understood:\n$annotation"
  }
  set unannotated_share [expr {double($unannotated) / ($annotated + $unannotated)}]
  check [expr {$unannotated_share <= $unannotated_max}] [format \
    "run %-8s activity on %d pins, %d (%.2f%%) without, bound %.0f%%" \
    $run $annotated $unannotated [expr {100.0 * $unannotated_share}] [expr {100.0 * $unannotated_max}]]

  set result [sta::design_power [sta::parse_scene {}]]
  if {[llength $result] < 24} {
    stop "power of run $run not understood: $result"
  }
  set total [lindex $result 3]
  set macro [lindex $result 19]
  set pad [lindex $result 23]
  set cells [expr {$total - $macro - $pad}]
  dict set power $run $cells
  puts [format "run %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    $run [expr {$cells * 1e3}] [expr {[lindex $result 7] * 1e3}] [expr {[lindex $result 11] * 1e3}] \
    [expr {[lindex $result 15] * 1e3}] [expr {$macro * 1e3}]]
  power_breakdown $run
}

# Ratios
set full [dict get $power workload]
if {$full <= 0.0} {
  stop "full-load power is not positive"
}
set idle_ratio [expr {[dict get $power idle] / $full}]
set partial_ratio [expr {[dict get $power beams16] / $full}]
check [expr {$idle_ratio <= $idle_ratio_max}] [format "idle is %.1f%% of full load, at most %.0f%%" \
  [expr {100.0 * $idle_ratio}] [expr {100.0 * $idle_ratio_max}]]
check [expr {$partial_ratio <= $partial_ratio_max}] [format "16 beams is %.1f%% of full load, at most %.0f%%" \
  [expr {100.0 * $partial_ratio}] [expr {100.0 * $partial_ratio_max}]]
check [expr {$full * 1e3 <= $full_load_max}] [format "full load %.3f mW, at most %.2f mW" [expr {$full * 1e3}] \
  $full_load_max]
check [expr {[dict get $power beams16] * 1e3 <= $partial_max}] [format "16 beams %.3f mW, at most %.2f mW" \
  [expr {[dict get $power beams16] * 1e3}] $partial_max]
check [expr {[dict get $power idle] * 1e3 <= $idle_max}] [format "idle %.3f mW, at most %.3f mW" \
  [expr {[dict get $power idle] * 1e3}] $idle_max]
check [expr {$gated_share >= $gated_share_min}] [format "%.1f%% of flops are gated, at least %.0f%%" \
  [expr {100.0 * $gated_share}] [expr {100.0 * $gated_share_min}]]

if {$failures > 0} {
  puts "power: $failures failed"
  exit 1
}
puts "power: all met"
