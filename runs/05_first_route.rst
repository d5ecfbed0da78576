Run 05: first routed design
===========================

The placed design of run 04 (commit f78d518) was taken through the clock tree, routing, fill and GDS with the
flow's defaults for those stages (8 threads: tree 3.5 minutes, global route 10.5, detailed route 41). Global routing
ended with no overflow (Metal2 54%, Metal3 53%, Metal4 13%, Metal5 14%, TopMetal1 0.1%) and detailed routing with no
violation after six passes. 1,485 hold buffers went in after the tree. We then ran parts of the sign-off command
on the result, each in its own folder: timing, layout, and the decks. This is not a full sign-off run: gate-level
simulation of the final netlist, equivalence, structure and crossings were not run.

What passed: placement, macros, grid (both nets fed and connected), antennas, routing (no open, short or rule
violation; 2,418,070 um of wire, 327,754 vias, nothing above TopMetal1), clocks (clock-pin slew 131 ps at typical,
port-register skew 0.23 ns on ``clk`` and 0.04 ns on ``aclk`` at the slow corner), corners, sdc, constrained and
exceptions. Setup in ``shift`` has 26 ns to spare. Our own netlist simulations pass on the final netlist: scan shift
through all eight chains (5,539 flops), no unknown control output after reset, and every ``cr_`` bit at 6 cycles.

What failed, with the tool's own lines::

   fail setup/func/slow_1p08V_125C: -0.64712 ns (at least 0), u_cfar.power[9][1]$_DFF_P_/Q to
        u_detlist.power[7][12]$_DFFE_PP_/D; 91 of 11561 endpoints miss, by 40.34 ns in all
   fail hold/func/fast_1p32V_m40C: -0.082264 ns (at least 0), scan_in[2] to
        u_beamformer.g_half[1].g_antenna[0].entry[9]$_DFF_P_/SCD; 36 of 11567 endpoints miss, by 0.7068 ns in all
   fail removal/shift/slow_1p08V_125C: -0.1069 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESET_B
   fail slow_1p08V_125C: 16 of 50463 loaded nets have no or partial parasitics (unrouted or open?):
        scan_in[6]_buffered, net17758, scan_in[0]_buffered, scan_in[3]_buffered, scan_in[1]_buffered and 11 more
   fail slew/func/slow_1p08V_125C: 9 pins over; worst place13810/A 2.571 ns (at most 2.507),
        u_map_ram2.u_sram/A_ADDR[1] 0.6568 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_map_ram2.u_sram/A_DOUT[20] 68.53 fF (at most 64)
   error run: the parasitics do not fit the layout (instance scan_in\[6\]_buffer:X not found)

Diagnosis, for the next run:

- The setup misses are all on the detection list's insert, fed from the CFAR's result register. At placement this
  path had 0.9 ns to spare; after routing the CFAR sits in the south-east and the detection list in the middle
  of the die (see the placement picture), and the compare-and-shift of 16 entries plus the wire does not fit one
  cycle. The insert needs a register stage at the list's side, or the list placed next to the CFAR.
- The stitcher names the buffers it puts behind ``scan_in`` after the port (``scan_in[6]_buffer``). Brackets in a
  plain instance name do not survive the parasitics round trip, so those nets read as unrouted, power could not be
  annotated and IR drop was not measured. The names must carry no brackets.
- The hold misses start at ``scan_in``, on those same nets, whose delay the back end estimated without parasitics.
- The removal miss at the reset synchronizer's first flop appears only in ``shift``, where ``test_mode`` routes
  ``rst_n`` past the synchronizer. Its input comes straight from the pin with no buffer.
- The slew and load misses are on long nets into map bank 2 and on one repair buffer.

The flow's own final report, which reads the same SDC with the test pins free, gave setup -0.17 ns and hold -0.10 ns;
the sign-off figures above are the ones that count. LVS passed on the same GDS (11 of 11 items, the kit's SRAMs as
black boxes, 13 minutes). DRC had not finished when the session ended: the marker databases of the kit's main
rules (front end, back end, wells) and of three of the six parts of the extra rules held no marker, and the other
three parts were still running. DRC is therefore not passed.
