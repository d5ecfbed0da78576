# Timing ECO on the routed database, written as 6_1_fill of its own flow variant

# Inputs
foreach name {ECO_ODB FUNC_SDC RESULTS_DIR NUM_CORES CORNERS FILL_CELLS HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
foreach path [list $::env(ECO_ODB) $::env(FUNC_SDC)] {
  if {![file readable $path]} {
    error "eco: cannot read $path"
  }
}
# The flow repairs with the test pins free, so shift paths keep their hold repair here too.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  error "eco: SDC_TEST_PINS must be free, as in the flow"
}
set_thread_count $::env(NUM_CORES)
file mkdir $::env(RESULTS_DIR)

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

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Extraction as at sign-off
# We give the vias sign-off's resistances only for extraction, and put the LEF values back before the database is
# written, so that the final report of the variant extracts as the base run did.
set tech [ord::get_db_tech]
set lef_via_ohms {}
foreach {name ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set layer [$tech findLayer $name]
  dict set lef_via_ohms $name [$layer getResistance]
  $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off times the slow corner with 12% more wire capacitance and the fast corner with 12% less. One extraction
# serves both, since SPEF's capacitance unit scales every value in its file.
set wire_cap_scale {slow 1.12 fast 0.88}
proc read_wires {stem} {
  global rcx_rules wire_cap_scale
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $stem.spef
  set file [open $stem.spef]
  set text [read $file]
  close $file
  foreach corner $::env(CORNERS) {
    set scale [dict get $wire_cap_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text] != 1} {
      error "eco: no capacitance unit of 1 PF in $stem.spef"
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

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
      [count_violations -scenes $corner -max_capacitance]]
  }
  return $figures
}

read_wires $::env(RESULTS_DIR)/eco_before
set before [timing_figures]
report_checks -corner slow -path_delay max -fields {slew cap fanout} -format full_clock_expanded

# Cells before repair
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair with extracted wires
# Nets that the resizer changes are estimated from placement, and all others keep their extracted values.
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
repair_timing -setup -match_cell_footprint -verbose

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

# Routing
# Global routes change only for the nets that the repair touched. On run 05 the router turned the old wires of
# untouched nets into over 300,000 violations (shorts and minimum area, with the access points that it builds
# afresh), so every signal wire is dropped here and routed again along its global route.
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas after the reroute
for {set round 1} {[check_antennas] && $round <= 5} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $::env(RESULTS_DIR)/eco_antennas.log]
set route_violations [drt::detailed_route_num_drvs]
if {$route_violations > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "eco: $route_violations routing violations, $antenna_nets antenna nets, routed [design_is_routed]"
}

# Fill without decap
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_wires $::env(RESULTS_DIR)/eco_after
set after [timing_figures]
report_checks -corner slow -path_delay max -fields {slew cap fanout} -format full_clock_expanded

foreach {name ohms} $lef_via_ohms {
  [$tech findLayer $name] setResistance $ohms
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Before and after
puts ""
puts [format "%-6s %-7s %9s %10s %6s %9s %10s %6s %5s %4s" \
  corner state "setup WS" "setup TNS" fails "hold WS" "hold TNS" fails slew cap]
foreach corner $::env(CORNERS) {
  foreach state {before after} {
    puts [format "%-6s %-7s %9s %10s %6s %9s %10s %6s %5s %4s" $corner $state {*}[dict get [set $state] $corner]]
  }
}
