# Hand-off LEF and Liberty models read into a small SoC top, timed with the SoC's side of the constraints (openroad)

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
  puts "views_check: cannot run"
  exit 1
}

# Inputs
# Without VIEWS_CORNER the models of all corners are compared side by side. With it, the SoC's clocks are timed at
# that corner alone, because a generated clock's latency mixes the corners of a session. VIEWS_SOC set to unbalanced
# moves the delay cell that matches the SoC's clk branch to its divider onto the aclk branch.
set out [setting VIEWS_OUT]
set balance [setting VIEWS_SOC balanced]
set all_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set corners [setting VIEWS_CORNER $all_corners]
if {$corners ne $all_corners && $corners ni $all_corners} {
  stop "corner '$corners' (VIEWS_CORNER) is not one of $all_corners"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef_file $out/jute_rsp.lef
set files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $lef_file \
  $out/jute_rsp_soc_func.sdc $out/jute_rsp_soc_shift.sdc]
foreach corner $corners {
  lappend files $platform/lib/sg13g2_stdcell_$corner.lib $out/jute_rsp_$corner.lib
}
foreach file $files {
  if {![file readable $file]} {
    stop "'$file' is missing"
  }
}
if {$balance ni {balanced unbalanced}} {
  stop "VIEWS_SOC is '$balance', not balanced or unbalanced"
}
puts "views $out"

# Block ports the models leave without arcs
set unread_inputs {s_axi_awprot[0] s_axi_awprot[1] s_axi_awprot[2] s_axi_arprot[0] s_axi_arprot[1] s_axi_arprot[2]
  s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}
set constant_outputs {s_axi_bresp[0] s_axi_rresp[0] rec_data[62] rec_data[63]}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef_file
set master [[ord::get_db] findMaster jute_rsp]
if {$master eq "NULL"} {
  stop "no macro jute_rsp in $lef_file"
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner $out/jute_rsp_$corner.lib
}

# Liberty pins against the LEF
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend lef_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
}
set lef_pins [lsort $lef_pins]
foreach corner $corners {
  set names {}
  set lib_pins {}
  foreach pin [get_lib_pins jute_rsp_$corner/jute_rsp/*] {
    lappend names [get_property $pin name]
  }
  foreach pin [get_lib_pins jute_rsp_$corner/jute_rsp/*] {
    set name [get_property $pin name]
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend lib_pins [list $name [get_property $pin direction]]
    }
  }
  check [expr {[lsort $lib_pins] eq $lef_pins}] \
    "jute_rsp_$corner has the LEF's [llength $lef_pins] signal pins and directions ([llength $lib_pins] in the model)"
}

# SoC top
# clk reaches the block through a delay cell that stands for the divider's clock-to-output, and aclk comes from
# the divider, as the SoC's clocking is meant to be built.
set directions [dict create]
set bits [dict create]
foreach item $lef_pins {
  lassign $item name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set directions $base $direction
    dict lappend bits $base $bit
  } else {
    dict set directions $name $direction
  }
}
set ports {"  input clk_in" "  input soc_reset_n"}
set connections {}
dict for {name direction} $directions {
  if {$name in {clk aclk}} {
    continue
  }
  set range ""
  if {[dict exists $bits $name]} {
    set indexes [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indexes end]:[lindex $indexes 0]\] "
  }
  lappend ports "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
if {$balance eq "balanced"} {
  set clk_branch "  sg13g2_dlygate4sd1_1 u_clk_match (.A(clock_root), .X(clk_matched));\n"
  set aclk_branch "  assign aclk_late = divider_q;\n"
} else {
  set clk_branch "  assign clk_matched = clock_root;\n"
  set aclk_branch "  sg13g2_dlygate4sd1_1 u_aclk_late (.A(divider_q), .X(aclk_late));\n"
}
set verilog "module soc_top (\n[join $ports ",\n"]\n);\n"
append verilog "  wire clock_root, clk_matched, clk, aclk, divider_q, divider_qn, aclk_late;\n"
append verilog "  sg13g2_buf_8 u_clock_root (.A(clk_in), .X(clock_root));\n"
append verilog $clk_branch
append verilog "  sg13g2_buf_8 u_clk_driver (.A(clk_matched), .X(clk));\n"
append verilog "  sg13g2_dfrbp_1 u_divider (.CLK(clock_root), .D(divider_qn), .RESET_B(soc_reset_n), .Q(divider_q),\n"
append verilog "    .Q_N(divider_qn));\n"
append verilog $aclk_branch
append verilog "  sg13g2_buf_8 u_aclk_driver (.A(aclk_late), .X(aclk));\n"
append verilog "  jute_rsp u_rsp (\n    .clk(clk),\n    .aclk(aclk),\n[join $connections ",\n"]\n  );\nendmodule\n"
file mkdir $out/check
set file [open $out/check/soc_top_$balance.v w]
puts -nonewline $file $verilog
close $file
read_verilog $out/check/soc_top_$balance.v
link_design soc_top
puts "top   $out/check/soc_top_$balance.v"

if {[llength $corners] > 1} {
  # Models side by side
  # Clocks start at the block's pins, so the arrivals at the SoC's ports are the models' own arcs.
  create_clock -name clk -period 8.695 [get_pins u_clk_driver/X]
  create_clock -name aclk -period 17.39 [get_pins u_aclk_driver/X]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports -filter "direction == input" {rx_* rec_* s_axi_* rst_n aresetn test_mode scan_*}]
  set_output_delay 0 -clock clk [all_outputs]

  # Clock-to-output must fall from slow to typical to fast. Views written with several corners in one session carry
  # the slow delays at the fast corner too, which hides hold misses at the SoC level.
  set missing {}
  set unordered {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    set arrivals {}
    foreach corner $corners {
      set ends [sta::find_timing_paths -path_delay max -to [get_ports $name] -scenes $corner]
      if {$ends ne ""} {
        lappend arrivals [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
    if {[llength $arrivals] != [llength $corners]} {
      lappend missing $name
      continue
    }
    incr outputs
    lassign $arrivals slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
      lappend unordered [format "%s (%.3f, %.3f, %.3f ns)" $name $slow $typical $fast]
    }
  }
  set unexpected [lmap name $missing {if {$name in $constant_outputs} continue; set name}]
  set detail [expr {$unexpected eq {} ? "" : ": [join [lrange $unexpected 0 9] {, }]"}]
  check [expr {$unexpected eq {}}] \
    "every output but the constant ones has a clock-to-output arc ([llength $missing] without$detail)"
  set detail [expr {$unordered eq {} ? "" : ": [join [lrange $unordered 0 4] {, }]"}]
  check [expr {$outputs > 0 && $unordered eq {}}] \
    "$outputs outputs slower at slow than at typical, and at typical than at fast$detail"

  set missing {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $name in {clk aclk}} {
      continue
    }
    if {[sta::find_timing_paths -path_delay max -from [get_ports $name] -scenes [lindex $corners 0]] eq ""} {
      lappend missing $name
    }
  }
  set unexpected [lmap name $missing {if {$name in $unread_inputs} continue; set name}]
  set detail [expr {$unexpected eq {} ? "" : ": [join [lrange $unexpected 0 9] {, }]"}]
  check [expr {$unexpected eq {}}] "every input but the unread ones has a setup check ([llength $missing] without$detail)"
} else {
  # SoC clocks
  set corner [lindex $corners 0]
  create_clock -name clk -period 8.695 [get_ports clk_in]
  create_generated_clock -name aclk -source [get_ports clk_in] -divide_by 2 [get_pins u_divider/Q]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set ::jute_rsp_instance u_rsp
  read_sdc $out/jute_rsp_soc_func.sdc

  # Each data check bounds one side of the skew between the rising edges at the block's pins.
  set slacks {}
  foreach pin {aclk clk} {
    set ends [sta::find_timing_paths -path_delay max -to [get_pins u_rsp/$pin]]
    if {$ends ne ""} {
      lappend slacks [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
  }
  if {[llength $slacks] != 2} {
    check 0 "$corner: a data check on each clock pin"
  } else {
    lassign $slacks late early
    check [expr {$late >= 0 && $early >= 0}] [format \
      "%s: clk and aclk rising edges within 0.3 ns at the block's pins (aclk %+.3f ns from clk)" $corner [expr {0.3 - $late}]]
  }

  # Scan shift
  utl::redirectStringBegin
  set broken [catch {read_sdc $out/jute_rsp_soc_shift.sdc} message]
  set messages [utl::redirectStringEnd]
  set detail [expr {$broken ? ": $message" : ""}]
  check [expr {!$broken && ![regexp {not found|ERROR} $messages]}] "SoC side of mode shift read$detail"
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
