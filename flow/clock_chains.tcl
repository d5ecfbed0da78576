# Balancing chains moved behind the clock gates they feed

# A chain that ends at a clock gate's CLK pin and drives nothing else is moved between the gate's output and its
# branch. The gate then passes the clock into the chain, and the chain's last stage drives the branch, so the chain
# toggles only while the gate is open and the branch keeps about the same delay.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    return [lindex $loads 0]
  }
  return {}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc move_chains_behind_gates {gate_cell} {
  set block [ord::get_db_block]
  set moved 0
  set stages 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_cell} {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set last [net_driver [$gate_clock getNet]]
    if {$last eq {} || ![string match delaybuf_* [$last getName]]
        || [single_load [$gate_clock getNet]] eq {}} {
      continue
    }

    # Walk back to the chain's first stage
    set chain [list $last]
    while {1} {
      set input_net [[[lindex $chain 0] findITerm A] getNet]
      set previous [net_driver $input_net]
      if {$previous eq {} || ![string match delaybuf_* [$previous getName]] || [single_load $input_net] eq {}} {
        break
      }
      set chain [linsert $chain 0 $previous]
    }
    set first [lindex $chain 0]
    set chain_input [[$first findITerm A] getNet]
    set chain_output [$gate_clock getNet]
    set gate_output [$gate findITerm GCLK]
    set branch [$gate_output getNet]
    if {$branch eq "NULL"} {
      continue
    }

    # Gate on the chain's input net, chain on the gate's output
    $gate_clock disconnect
    $gate_clock connect $chain_input
    set head [odb::dbNet_create $block "[$branch getName]_chain"]
    $head setSigType CLOCK
    $gate_output disconnect
    $gate_output connect $head
    [$first findITerm A] disconnect
    [$first findITerm A] connect $head
    [$last findITerm X] disconnect
    [$last findITerm X] connect $branch
    odb::dbNet_destroy $chain_output
    incr moved
    incr stages [llength $chain]
  }
  puts "Delay chains: $moved moved behind their clock gates, $stages stages"
}
