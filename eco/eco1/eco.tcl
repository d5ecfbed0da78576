# Release 1.1: the detections-dropped event inserted into the signed-off 1.0 database
source $::env(SCRIPTS_DIR)/util.tcl

# Inputs
foreach name {ECO1_ODB ECO1_SPEF ECO1_LOGIC FUNC_SDC RESULTS_DIR REPORTS_DIR CORNERS FILL_CELLS RCX_RULES
              HOLD_SLACK_MARGIN DETAILED_ROUTE_END_ITERATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco1: $name is not set"
  }
}
foreach path [list $::env(ECO1_ODB) $::env(ECO1_SPEF) $::env(ECO1_LOGIC) $::env(FUNC_SDC) $::env(RCX_RULES)] {
  if {![file readable $path]} {
    error "eco1: cannot read $path"
  }
}
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  error "eco1: SDC_TEST_PINS must be free, as in the flow"
}
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set started [clock seconds]
proc minutes {} {
  format %.1f [expr {([clock seconds] - $::started) / 60.0}]
}

read_db $::env(ECO1_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
  error "eco1: $::env(ECO1_ODB) is not routed"
}

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Parasitics by corner, scaled as sign-off does (see flow/eco.tcl)
set wire_cap_scale {slow 1.12 fast 0.88}
proc read_corner_spefs {spef stem} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $::env(CORNERS) {
    set scale [dict get $::wire_cap_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text] != 1} {
      error "eco1: no capacitance unit of 1 PF in $spef"
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
read_corner_spefs $::env(ECO1_SPEF) $::env(RESULTS_DIR)/eco1_before

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

proc count_violations {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}

proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures $corner [list \
      [format %.3f [sta::worst_slack -corner $corner -max]] \
      [format %.3f [total_negative_slack -corner $corner -max]] \
      [count_violations -scenes $corner -max_delay -format end] \
      [format %.3f [sta::worst_slack -corner $corner -min]] \
      [format %.3f [total_negative_slack -corner $corner -min]] \
      [count_violations -scenes $corner -min_delay -format end] \
      [count_violations -scenes $corner -max_slew] \
      [count_violations -scenes $corner -max_capacitance] \
      [count_violations -scenes $corner -max_fanout]]
  }
  return $figures
}
set before [timing_figures]

# Cells and connections of the released database
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc terminals {net} {
  set names [lmap term [$net getBTerms] { $term getName }]
  foreach term [$net getITerms] {
    lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  lsort $names
}
set connected {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [terminals $net]
  }
}

# The database keeps the brackets of bus bits in names escaped
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $name/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  llength [lsearch -all -inline -not [lmap term [$net getITerms] { $term isOutputSignal }] 1]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Copies of a signal: the net at the root of its buffer tree and every net behind plain buffers from there, none of
# them behind a hold delay cell. A new load goes on the nearest copy with fewer than eight loads.
proc copies {net} {
  while {1} {
    set source [driver $net]
    if {$source eq {} || ![string match sg13g2_buf_* [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach term [[lindex $found $i] getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc nearest_copy {net place} {
  set best {}
  foreach copy [copies $net] {
    # a port's own net is left to the port's buffer
    set source [driver $copy]
    if {[loads $copy] >= 8 || $source eq {}} continue
    set span [distance [center $source] $place]
    if {$best eq {} || $span < [lindex $best 1]} {
      set best [list $copy $span]
    }
  }
  if {$best eq {}} {
    return [split_copy $net $place]
  }
  return [lindex $best 0]
}

# Where every copy is full, a new buffer takes over a scan data input (or a hold delay cell) from the nearest copy,
# and the new load goes behind it. Those paths are short, so the buffer's delay costs only margin that they have.
set copy_buffers {}
proc split_copy {net place} {
  global copy_buffers target
  set block [ord::get_db_block]
  set best {}
  foreach copy [copies $net] {
    if {[driver $copy] eq {}} continue
    foreach term [$copy getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set rank [expr {[[$term getMTerm] getName] eq "SCD" ? 0 :
                      [string match sg13g2_dlygate* [[$inst getMaster] getName]] ? 1 : 2}]
      if {$rank == 2} continue
      set key [list $rank [distance [center $inst] $place]]
      if {$best eq {} || [lindex $best 0] > $key} {
        set best [list $key $term]
      }
    }
  }
  if {$best eq {}} {
    error "eco1: every copy of [$net getName] already has eight loads, none of them a scan or hold load"
  }
  set term [lindex $best 1]
  set number [llength $copy_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco1_copy_buffer_$number]
  set behind [odb::dbNet_create $block eco1_copy_$number]
  set copy [$term getNet]
  $term disconnect
  [$buffer findITerm A] connect $copy
  [$buffer findITerm X] connect $behind
  $term connect $behind
  lappend copy_buffers [$buffer getName]
  dict set target [$buffer getName] [center [$term getInst]]
  puts "eco1: [$buffer getName] on [$copy getName] takes over [[$term getInst] getName]/[[$term getMTerm] getName]"
  return $behind
}

# Clock source of a clock net, through the tree's buffers: a clock port or a clock gate
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq {}} {
      error "eco1: clock net [$net getName] has no driver"
    }
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Leaf nets of each clock source, with their sink counts
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}
set leaf_source {}
dict for {name net} $leaves {
  dict set leaf_source $name [clock_source $net]
}

# The change's logic, as synthesized
set file [open $::env(ECO1_LOGIC)]
set netlist [read $file]
close $file
set logic {}
foreach {match master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend logic [list $master $name $connections]
}
if {[llength $logic] == 0} {
  error "eco1: no cells in $::env(ECO1_LOGIC)"
}
puts "eco1: [llength $logic] cells of logic"

# New flops, each with the released flop beside which it goes: same clock source, reset and scan enable, and it is
# stitched into the chain just ahead of that flop.
set flops {
  {u_detlist.dropped$_DFFE_PN0P_ u_detlist.dropped u_detlist.list_count[4]$_DFFE_PN0P_ reset}
  {u_frame_ctrl.dropped_hold$_DFF_PN0_ u_frame_ctrl.dropped_hold u_frame_ctrl.overrun_hold$_DFF_PN0_ reset}
  {u_frame_ctrl.event_detections_dropped$_DFF_PN0_ event_detections_dropped u_frame_ctrl.event_overrun$_DFF_PN0_
   reset}
  {u_regs.irq_status[3]$_DFF_PN0_ u_regs.irq_status[3] u_regs.irq_status[2]$_DFF_PN0_ reset}
  {u_regs.irq_enable[3]$_SDFF_PN0_ u_regs.irq_enable[3] u_regs.irq_enable[2]$_SDFF_PN0_ tie}
}

# Taps of the logic's inputs on the released netlist, by flop and pin, and the flop inputs that its outputs drive
set taps {
  insert_valid {u_detlist.insert_valid$_DFF_PN0_ Q}
  pass_start {u_frame_ctrl.pass_start$_DFF_PN0_ Q}
  register_write {u_axi_slave.register_write$_DFF_PN0_ Q}
  register_write_strobe {u_axi_slave.register_write_strobe[0]$_DFF_PN0_ Q}
  register_write_data {u_axi_slave.register_write_data[3]$_DFF_PN0_ Q}
  bus_rst_n {u_regs.irq_status[2]$_DFF_PN0_ RESET_B}
}
foreach bit {0 1 2 3 4} {
  dict set taps list_count\[$bit\] [list u_detlist.list_count\[$bit\]\$_DFFE_PN0P_ Q]
}
for {set bit 2} {$bit <= 15} {incr bit} {
  dict set taps register_write_address\[$bit\] [list u_axi_slave.register_write_address\[$bit\]\$_DFF_PN0_ Q]
  dict set taps register_read_address\[$bit\] [list u_axi_slave.register_read_address\[$bit\]\$_DFF_PN0_ Q]
}
set redirected {
  irq_before irq_next {u_regs.irq$_DFF_PN0_ D}
  read_data_3_before read_data_3 {u_axi_slave.s_axi_rdata[3]$_DFF_PN0_ D}
  read_data_8_before read_data_8 {u_axi_slave.s_axi_rdata[8]$_DFF_PN0_ D}
  read_data_9_before read_data_9 {u_axi_slave.s_axi_rdata[9]$_DFF_PN0_ D}
}
set flop_inputs {
  dropped_next u_detlist.dropped$_DFFE_PN0P_
  list_dropped u_frame_ctrl.dropped_hold$_DFF_PN0_
  event_next u_frame_ctrl.event_detections_dropped$_DFF_PN0_
  irq_status_next u_regs.irq_status[3]$_DFF_PN0_
  irq_enable_d u_regs.irq_enable[3]$_SDFF_PN0_
}
set flop_outputs {
  dropped u_detlist.dropped
  dropped_hold u_frame_ctrl.dropped_hold
  event_detections_dropped event_detections_dropped
  irq_status u_regs.irq_status[3]
  irq_enable u_regs.irq_enable[3]
}

# Routing of the changed nets is incremental from here on
global_route -start_incremental

# New flops, on the released flop's place for now
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set tie [$db findMaster sg13g2_tiehi]
set target {}
foreach entry $flops {
  lassign $entry name output reference reset
  set beside [find_inst $reference]
  set inst [odb::dbInst_create $block $scan_flop [odb_name $name]]
  set net [odb::dbNet_create $block [odb_name $output]]
  [$inst findITerm Q] connect $net
  dict set target [odb_name $name] [center $beside]
  if {$reset eq "reset"} {
    set reset_net [nearest_copy [pin_net $reference RESET_B] [center $beside]]
  } else {
    set tie_inst [odb::dbInst_create $block $tie [odb_name ${name}_tie]]
    set reset_net [odb::dbNet_create $block [odb_name ${name}_reset]]
    [$tie_inst findITerm L_HI] connect $reset_net
    dict set target [odb_name ${name}_tie] [center $beside]
  }
  [$inst findITerm RESET_B] connect $reset_net
  [$inst findITerm SCE] connect [nearest_copy [pin_net $reference SCE] [center $beside]]
}

# Logic cells and their nets
set nets {}
dict for {port tap} $taps {
  dict set nets $port [pin_net {*}$tap]
}
foreach {old_input new_input flop_pin} $redirected {
  set flop [find_inst [lindex $flop_pin 0]]
  set pin [$flop findITerm [lindex $flop_pin 1]]
  dict set nets $old_input [$pin getNet]
  $pin disconnect
  set net [odb::dbNet_create $block eco1_$new_input]
  $pin connect $net
  dict set nets $new_input $net
}
dict for {port flop} $flop_inputs {
  set net [odb::dbNet_create $block eco1_$port]
  [[find_inst $flop] findITerm D] connect $net
  dict set nets $port $net
}
dict for {port output} $flop_outputs {
  dict set nets $port [$block findNet [odb_name $output]]
}
set logic_cells {}
foreach cell $logic {
  lassign $cell master name connections
  set master [$db findMaster $master]
  if {$master eq "NULL"} {
    error "eco1: no master [lindex $cell 0]"
  }
  regsub -all {[^A-Za-z0-9]} $name {} number
  set inst [odb::dbInst_create $block $master eco1_logic_$number]
  lappend logic_cells $inst
  foreach {pin signal} $connections {
    if {![dict exists $nets $signal]} {
      regsub -all {[^A-Za-z0-9]} $signal {} base
      dict set nets $signal [odb::dbNet_create $block eco1_n$base]
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco1: [$master getName] has no pin $pin"
    }
    $term connect [dict get $nets $signal]
  }
}

# Wide taps get their load on the nearest copy with room
foreach inst $logic_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isOutputSignal] || [loads $net] <= 8} continue
    $term disconnect
    set driver_place [center [driver $net]]
    $term connect [nearest_copy $net $driver_place]
  }
}

# Logic cells go to the middle of what they connect, taken over three rounds
proc placed_center {inst} {
  global target
  if {[dict exists $target [$inst getName]]} {
    return [dict get $target [$inst getName]]
  }
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
    return [center $inst]
  }
  return {}
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $logic_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set place [placed_center $peer]
        if {$place ne {}} {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Clocks: each new flop joins the nearest leaf net of its reference's clock source that has fewer than eight sinks
foreach entry $flops {
  lassign $entry name output reference
  set source [clock_source [pin_net $reference CLK]]
  set place [dict get $target [odb_name $name]]
  set best {}
  dict for {leaf_name net} $leaves {
    if {[dict get $leaf_source $leaf_name] ne $source || [loads $net] >= 8} continue
    set span [distance [center [driver $net]] $place]
    if {$best eq {} || $span < [lindex $best 1]} {
      set best [list $net $span]
    }
  }
  if {$best eq {}} {
    error "eco1: no leaf of $source with room for $name"
  }
  [[find_inst $name] findITerm CLK] connect [lindex $best 0]
  puts "eco1: $name on [[lindex $best 0] getName] ($source)"
}

# Scan: each new flop goes into the chain just ahead of its reference flop
foreach entry $flops {
  lassign $entry name output reference
  set chain_in [[find_inst $reference] findITerm SCD]
  set net [$chain_in getNet]
  $chain_in disconnect
  [[find_inst $name] findITerm SCD] connect $net
  $chain_in connect [$block findNet [odb_name $output]]
}

# Fill cells by row, for legal places of the new cells
set fill_masters $::env(FILL_CELLS)
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    dict lappend fill_rows [lindex [$inst getLocation] 1] $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# A new cell replaces the nearest run of abutting fill cells that is wide enough, within 20 rows, and what is left
# of the run gets fill of its own.
set removed_fill {}
set added_fill 0
proc place_in_fill {inst place} {
  global fill_rows row_height row_orient removed_fill added_fill block site_width db
  set width [[$inst getMaster] getWidth]
  lassign $place x y
  set best {}
  dict for {row_y cells} $fill_rows {
    if {abs($row_y + $row_height / 2 - $y) > 20 * $row_height} continue
    set cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells]
    set run {}
    set run_end {}
    foreach cell $cells {
      set cell_x [lindex [$cell getLocation] 0]
      if {$run eq {} || $cell_x != $run_end} {
        set run [list $cell]
      } else {
        lappend run $cell
      }
      set run_end [expr {$cell_x + [[$cell getMaster] getWidth]}]
      # the shortest tail of the run that holds the cell
      set start [lindex [[lindex $run 0] getLocation] 0]
      while {[llength $run] > 1 && $run_end - [lindex [[lindex $run 1] getLocation] 0] >= $width} {
        set run [lrange $run 1 end]
        set start [lindex [[lindex $run 0] getLocation] 0]
      }
      if {$run_end - $start < $width} continue
      set span [expr {abs($start + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
      if {$best eq {} || $span < [lindex $best 0]} {
        set best [list $span $row_y $start $run $run_end]
      }
    }
  }
  if {$best eq {}} {
    error "eco1: no room in the fill for [$inst getName]"
  }
  lassign $best span row_y start run run_end
  foreach cell $run {
    lappend removed_fill [$cell getName]
    dict set fill_rows $row_y [lsearch -all -inline -not -exact [dict get $fill_rows $row_y] $cell]
    odb::dbInst_destroy $cell
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $start $row_y
  set x [expr {$start + $width}]
  while {$x < $run_end} {
    set sites [expr {min(2, ($run_end - $x) / $site_width)}]
    set fill [odb::dbInst_create $block [$db findMaster sg13g2_fill_$sites] eco1_fill_$added_fill]
    incr added_fill
    $fill setOrient [dict get $row_orient $row_y]
    $fill setLocation $x $row_y
    $fill setPlacementStatus PLACED
    dict lappend fill_rows $row_y $fill
    set x [expr {$x + $sites * $site_width}]
  }
  return $span
}

set new_cells {}
foreach entry $flops {
  lappend new_cells [lindex $entry 0]
  if {[lindex $entry 3] eq "tie"} {
    lappend new_cells [lindex $entry 0]_tie
  }
}
foreach inst $logic_cells {
  lappend new_cells [$inst getName]
}
lappend new_cells {*}$copy_buffers
foreach name $new_cells {
  set span [place_in_fill [find_inst $name] [dict get $target [odb_name $name]]]
  puts [format "eco1: %s placed %.1f um from its target" $name [expr {double($span) / $micron}]]
}
puts "eco1: [llength $removed_fill] fill cells removed under [llength $new_cells] new cells, $added_fill put back beside them"
check_placement -verbose

# Hold of the new paths
# The released paths meet every bar, so the resizer finds only the new ones. Hold repair only adds delay cells, and
# setup is left to the check after routing.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
est::set_parasitics_src placement
set inserted [timing_figures]
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
# The margin stays under the released design's worst hold slack at sign-off (0.072 ns), so that only new paths are
# repaired.
set ::env(HOLD_SLACK_MARGIN) 0.05
repair_timing_helper -hold
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    lappend repair_cells $inst
  }
}
foreach inst $repair_cells {
  set name [$inst getName]
  set net [[$inst findITerm X] getNet]
  set span [place_in_fill $inst [center $inst]]
  puts [format "eco1: repair cell %s (%s) on %s placed %.1f um from the resizer's place" $name \
    [[$inst getMaster] getName] [$net getName] [expr {double($span) / $micron}]]
}
check_placement -verbose
set repaired_at [minutes]

# Changed cells and nets
set added 0
set resized 0
set moved 0
set removed 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[lindex [dict get $placed $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $placed $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name value} $placed {
  if {[$block findInst $name] eq "NULL" && $name ni $removed_fill} {
    incr removed
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connected $name]} {
    incr new_nets
    dict set dirty $name $net
  } elseif {[dict get $connected $name] ne [terminals $net]} {
    dict set dirty $name $net
  }
}
puts "eco1: $added cells added, $resized resized, $moved moved, [llength $removed_fill] fill and $removed other cells\
  removed; [dict size $dirty] nets to route, $new_nets of them new"
if {$resized > 0 || $moved > 0 || $removed > 0} {
  error "eco1: a released cell was resized, moved or removed"
}

# Routing of the changed nets
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt] $route_args]
log_cmd detailed_route {*}$route_args
set routed_at [minutes]

# Antennas of the routed nets
# repair_antennas legalizes its diodes with the detailed placer, which finds no room among the fill. Each gate
# input of a net that breaks the rule gets a diode in the fill beside it instead, and the net is routed again.
proc antenna_violators {nets} {
  set found {}
  dict for {name net} $nets {
    if {[check_antennas -net $name] > 0} {
      lappend found $net
    }
  }
  return $found
}
set diodes 0
set antenna_rounds 0
set violators [antenna_violators $dirty]
while {[llength $violators] > 0 && $antenna_rounds < 3} {
  global_route -start_incremental
  foreach net $violators {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] eco1_antenna_$diodes]
      incr diodes
      [$diode findITerm A] connect $net
      place_in_fill $diode [center [$term getInst]]
    }
    puts "eco1: diodes on [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  log_cmd detailed_route {*}$route_args
  set violators [antenna_violators $dirty]
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "eco1: $route_violations routing violations, $antenna_nets antenna nets, routed [design_is_routed]"
}

check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set written_at [minutes]

# Timing after the ECO, behind write_db (see flow/eco.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1_after.spef
read_corner_spefs $::env(RESULTS_DIR)/eco1_after.spef $::env(RESULTS_DIR)/eco1_after
set after [timing_figures]
report_checks -corner slow -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_checks -corner fast -path_delay min -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Before and after
puts ""
puts [format "%-6s %-9s %9s %10s %6s %9s %10s %6s %5s %4s %7s" \
  corner state "setup WS" "setup TNS" fails "hold WS" "hold TNS" fails slew cap fanout]
foreach corner $::env(CORNERS) {
  foreach state {before inserted after} {
    puts [format "%-6s %-9s %9s %10s %6s %9s %10s %6s %5s %4s %7s" $corner $state {*}[dict get [set $state] $corner]]
  }
}
puts "eco1: $added cells added and $diodes diodes in $antenna_rounds antenna rounds, [llength $removed_fill] fill cells\
  removed; [dict size $dirty] nets routed, $new_nets of them new"
puts "eco1: repaired at $repaired_at min, routed at $routed_at, written at $written_at, done at [minutes]"
