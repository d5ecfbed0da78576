# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, which the SDC can find only once the tree
# is built, so it is read again here before repair. SDC_FILE is gone by this stage, hence FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock fanout and SRAM inputs
# Liberty's fanout limit of 8 binds clock nets too.
source $::env(CTS_REPAIRS_TCL)
set max_fanout 8
cts_repair::repair_clock_fanout $max_fanout sg13g2_buf_8
cts_repair::buffer_macro_inputs sg13g2_buf_4
estimate_parasitics -placement

# Delay chains of the tree
# The tree builder balances shallow gated branches against deep ones with chains of sg13g2_buf_8 ahead of the
# clock gates, where they toggle even while every gate is shut (1.5 mW of run 05's idle power). Every stage but
# the last, which drives the branch, becomes sg13g2_buf_1, and each chain is then shortened to the delay it had.
set block [ord::get_db_block]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc is_delay_buffer {inst} {
  expr {$inst ne {} && [string match delaybuf_* [$inst getName]]}
}

proc chain_delay {chain} {
  set input [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
  set output [get_property [get_pins [[lindex $chain end] getName]/X] arrival_max_rise]
  expr {$output - $input}
}

set chains {}
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[is_delay_buffer [chain_driver $input_net]] && [llength [$input_net getITerms]] == 2} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set output [[lindex $chain end] findITerm X]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  if {[llength $chain] > 1} {
    lappend chains $chain
  }
}
set targets [lmap chain $chains {chain_delay $chain}]

foreach chain $chains {
  foreach inst [lrange $chain 0 end-1] {
    replace_cell [$inst getName] sg13g2_buf_1
  }
}
estimate_parasitics -placement

set removed {}
set kept {}
foreach chain $chains target $targets {
  set stage [expr {([get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
    - [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]) / ([llength $chain] - 1)}]
  set extra [expr {int(floor(([chain_delay $chain] - $target) / $stage + 0.5))}]
  set extra [expr {max(0, min($extra, [llength $chain] - 1))}]
  lappend removed {*}[lmap inst [lrange $chain 0 [expr {$extra - 1}]] {$inst getName}]
  lappend kept [lrange $chain $extra end]
}
# remove_buffers with no names would strip every buffer, the tree's too.
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
estimate_parasitics -placement

set worst 0.0
foreach chain $kept target $targets {
  set error [expr {[chain_delay $chain] - $target}]
  if {abs($error) > abs($worst)} {
    set worst $error
  }
}
puts [format "Delay chains: %d rebuilt, %d stages removed, worst change %.3f ns" \
  [llength $chains] [llength $removed] $worst]

# Chains that end at a clock gate go behind it, so that they run only while the gate is open.
source $::env(PROJECT_DIR)/flow/clock_chains.tcl
move_chains_behind_gates sg13g2_slgcp_1
estimate_parasitics -placement

# Leaf buffer sizes
# The tree builder puts sg13g2_buf_2 at every leaf. A leaf whose slew comes out above 0.15 ns at the slow corner is
# sized up a step at a time, to sg13g2_buf_8 at most. The timer does not bring slews up to date by itself after a
# resize, so the delays are found again after each round.
# Buffers higher up keep sg13g2_buf_8. In a trial with smaller ones there, the ungated registers came 0.45 ns late,
# which the chains did not take back, and the clock gate enables launched from those registers lost their setup
# slack.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew_max 0.15

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A leaf drives register clock pins only.
proc is_leaf {inst} {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]]
      || [string match aclk_delay_* [$inst getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
    return 0
  }
  set loads [leaf_loads [[$inst findITerm X] getNet]]
  foreach iterm $loads {
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  expr {[llength $loads] > 0}
}

proc output_slew {name} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name/X]]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set leaves {}
foreach inst [$block getInsts] {
  if {[is_leaf $inst]} {
    lappend leaves [$inst getName]
  }
}
set pending $leaves
for {set step 0} {$step < [llength $leaf_sizes] && [llength $pending] > 0} {incr step} {
  foreach name $pending {
    replace_cell $name [lindex $leaf_sizes $step]
  }
  estimate_parasitics -placement
  sta::find_delays
  set pending [lmap name $pending {expr {[output_slew $name] > $leaf_slew_max ? $name : [continue]}}]
}
set counts [dict create]
foreach name $leaves {
  dict incr counts [[[$block findInst $name] getMaster] getName]
}
puts "Leaf buffer sizes: [llength $leaves] leaves, [join [lmap {master count} $counts {list $count $master}] {, }],\
  [llength $pending] over [format %.2f $leaf_slew_max] ns"

# Far clock sinks
# A buf_8 that drives eight clock pins stays within the typical corner's 0.15 ns of slew up to about 500 um of
# wire on the sign-off extraction (run 17: 0.127 ns at 250 um, 0.155 ns at 560 um). Registers more than 300 um
# from their driver get a copy of it beside them.
cts_repair::split_far_sinks 300 $max_fanout
estimate_parasitics -placement

# Chains cut back to the mean clk arrival, and aclk brought to it
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
balance_clocks

# Hold after the tree is repaired to 0 ns only. Placement parasitics read the clock-gate nets up to 0.32 ns slow
# here, and hold cells added now are never taken out again, while global route and the ECO repair what is left.
set ::env(HOLD_SLACK_MARGIN) 0
repair_timing_helper
detailed_placement
check_placement -verbose
cts_repair::check_clock_fanout $max_fanout
global_connect
