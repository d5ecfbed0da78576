# Timing ECO on the routed database, written as 6_1_fill of its own flow variant
source $::env(SCRIPTS_DIR)/util.tcl

# Inputs
foreach name {ECO_ODB ECO_SPEF FUNC_SDC RESULTS_DIR REPORTS_DIR CORNERS FILL_CELLS RCX_RULES
              HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN DETAILED_ROUTE_END_ITERATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
foreach path [list $::env(ECO_ODB) $::env(ECO_SPEF) $::env(FUNC_SDC) $::env(RCX_RULES)] {
  if {![file readable $path]} {
    error "eco: cannot read $path"
  }
}
# The flow repairs with the test pins free, so shift paths keep their hold repair here too.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  error "eco: SDC_TEST_PINS must be free, as in the flow"
}
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set started [clock seconds]
proc minutes {} {
  format %.1f [expr {([clock seconds] - $::started) / 60.0}]
}

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "eco: $::env(ECO_ODB) is not routed"
}

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Parasitics by corner
# The flow's final report extracts as sign-off does at the typical corner. Sign-off then times the slow corner
# with 12% more wire capacitance and the fast corner with 12% less, and SPEF's capacitance unit scales every value
# in its file, so each corner reads a copy of the one SPEF with its own unit.
set wire_cap_scale {slow 1.12 fast 0.88}
proc read_corner_spefs {spef stem} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $::env(CORNERS) {
    set scale [dict get $::wire_cap_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text] != 1} {
      error "eco: no capacitance unit of 1 PF in $spef"
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
read_corner_spefs $::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_before

# Constraints of the built tree
# The SDC comes after the parasitics, as at sign-off, because it places the port budgets at the mean clock arrival.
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
report_checks -corner slow -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check alone: are the timing and electrical bars met on the routed design?
# Fanout is reported but not judged here: the timer counts antenna diodes among a net's loads and sign-off does
# not (run 08: 3 such nets), and the flow already stops on a clock net over 8.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) ne ""} {
  set verdict met
  dict for {corner figures} $before {
    lassign $figures setup setup_tns setup_count hold hold_tns hold_count slew capacitance fanout
    puts "eco check $corner: setup $setup ns ($setup_count), hold $hold ns ($hold_count), slew $slew,\
      capacitance $capacitance, fanout $fanout"
    if {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0} {
      set verdict missed
    }
  }
  set file [open $::env(ECO_CHECK) w]
  puts $file $verdict
  close $file
  puts "eco check: bars $verdict"
  exit 0
}

# Cells and connections before repair
remove_fillers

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

# Repair
# Only sizing and buffering are allowed, so every change stays local to the nets that it touches. Nets that the
# resizer changes are estimated from placement, and all others keep their extracted values.
# Hold misses on the routed parasitics, second round only
# Repair estimates nets from placement, and a short input net read 0.07 ns slower there than routed (rx_valid to
# u_rx.pin_valid in run 22), so its repair did not survive routing. Each fast-corner hold miss on the routed SPEF
# with setup to spare gets a delay cell ahead of its pin, inserted inside the incremental route before the repair.
set hold_pins {}
if {[info exists ::env(ECO_HOLD_MEND)] && $::env(ECO_HOLD_MEND) eq "1"} {
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 1.0} {
      puts "eco: hold miss at [get_full_name $pin] left to repair, [get_property $pin slack_max] ns of setup"
    } else {
      lappend hold_pins $pin
    }
  }
}

set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
est::set_parasitics_src placement
global_route -start_incremental
set index 0
foreach pin $hold_pins {
  # An SRAM input net from its buffer at the keep-out edge is dont-touch, so the delay cell goes ahead of that buffer
  set load $pin
  set net [get_nets -of_objects $pin]
  if {[[$block findNet [get_full_name $net]] isDoNotTouch]} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $load] != 1} {
      error "eco: the dont-touch net at [get_full_name $pin] is not driven by a buffer"
    }
    set net [get_nets -of_objects $load]
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells sg13g2_dlygate4sd1_1] 0] -net $net \
    -load_pins [list $load] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
puts "eco: $index hold misses on routed parasitics given a delay cell:\
  [join [lmap pin $hold_pins {get_full_name $pin}] {, }]"

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
set repaired_at [minutes]

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and nets
set added 0
set resized 0
set moved 0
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
puts "eco: $added cells added, $resized resized, $moved moved; [dict size $dirty] nets to route, $new_nets of them new"

# Routing of the changed nets
# Every other net keeps its wires and min-area patches. The router still reroutes pieces of neighbouring nets,
# clock trunks among them, where a new wire or cell conflicts with them, so the timing below is taken afresh.
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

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
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $route_args]
log_cmd detailed_route {*}$route_args
set routed_at [minutes]

# Antennas, as after the base route
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set round 0
  while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr round
  }
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "eco: $route_violations routing violations, $antenna_nets antenna nets, routed [design_is_routed]"
}

# Fill without decap
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set written_at [minutes]

# Timing after the ECO
# This extraction must stay behind write_db. extract_parasitics rewrites every wire in path order and drops the
# router's min-area patches, and a database written after it fails Min_Area wherever a patch was (8,780 times on
# Metal2 in run 06's ECO).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
read_corner_spefs $::env(RESULTS_DIR)/eco_after.spef $::env(RESULTS_DIR)/eco_after
set after [timing_figures]
report_checks -corner slow -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Before and after
puts ""
puts [format "%-6s %-7s %9s %10s %6s %9s %10s %6s %5s %4s %7s" \
  corner state "setup WS" "setup TNS" fails "hold WS" "hold TNS" fails slew cap fanout]
foreach corner $::env(CORNERS) {
  foreach state {before after} {
    puts [format "%-6s %-7s %9s %10s %6s %9s %10s %6s %5s %4s %7s" $corner $state {*}[dict get [set $state] $corner]]
  }
}
puts "eco: $added cells added, $resized resized, $moved moved; [dict size $dirty] nets routed, $new_nets of them new"
puts "eco: repaired at $repaired_at min, routed at $routed_at, written at $written_at, done at [minutes]"
