Run 06: first whole sign-off run
================================

Run 06 is the first ``make signoff`` from a clean checkout (commit 830ff44, after a restart at global placement
for the fault below): synthesis to GDS with 8 threads in 1 hour 36 minutes, then ``signoff run`` with every check
in both modes at the three corners, then our own scripts. Against run 05 it carries the detection list's input
register, delay cells at ``scan_in`` and at the synchronizers' reset pins, a tree of ``sg13g2_buf_8`` with its
balancing chains rebuilt of ``sg13g2_buf_1``, a hold margin of 0.1 ns and slew and load margins of 20%.

The first start stopped in the scan stitcher, because timing-driven global placement now keeps buffers on
``rst_n``::

   [ERROR FLW-0915] rst_n drives 0 reset pins directly, not the two of its synchronizer.

The stitcher now finds the reset pins through buffers (6d075da), and the flow went on from global placement.

Flow figures: placement WNS +0.05 ns at the slow corner; after the tree 21 balancing chains rebuilt with 15 stages
removed (worst change 0.117 ns) and 1,632 hold buffers; global routing without overflow (Metal2 54%, Metal3 51%,
Metal4 12%, Metal5 14%) and WNS -0.04 ns; detailed routing clean after four passes (45 minutes); 2,375,823 um of
wire. The flow's final report gave WNS +0.25 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, bench, coverage, mutants, gatesim (synthesized and final netlists), equiv, placement,
       macros, antenna, routing, corners, sdc, constrained, exceptions, goals, LVS, DRC
   * - fail, with its cause
     - slack, electrical, clocks, rtl, structure, crossings, grid, ir; parasitics and power only because their
       pending rows from run 05 now pass; record, since ``runs/signoff.csv`` holds no figures yet
   * - DRC
     - pass: the kit's decks on the merged GDS found no marker (82 minutes; the SRAMs as black boxes, density not
       checked by the command)

The verdict was ``SIGNOFF FAIL``. Setup misses only in ``func`` at the slow corner, on eight endpoints. Hold, recovery and removal pass in both modes
at every corner, so the delay cells cured run 05's misses at ``scan_in`` and ``rst_n``::

   fail setup/func/slow_1p08V_125C: -0.27297 ns (at least 0), u_map.update2_bank[1]$_DFF_P_/Q to
        u_map_ram2.u_sram/A_DIN[30]; 8 of 11647 endpoints miss, by 0.7354 ns in all
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_map_ram2.u_sram/A_DIN[30] 0.7481 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place15969/X 317.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 173.39 ps (at most 150), u_clutter.relay3_valid$_DFF_PN0_/CLK; 2 of 5582 pins over

The detection list's insert, -0.65 ns in run 05, now misses by 0.10 ns at worst. The worst path is the map's
read-modify-write into banks 0 and 2: the bank select fans out to a 1-drive AND-OR gate that drives 111 fF with a
1.45 ns slew, and the sum then travels across the map channel to both banks (0.75 ns slew at the macro pin). The
clock-pin slew is on a leaf of the ungated register tree whose two flops lie far apart, now that the leaf driver
is a ``buf_8``.

The other failures are faults of the project's own files, not of the layout:

- ``rtl``: 372 registers' next states differed from the RTL. Synthesis had folded the CFAR's eight-stage
  ``quad_high`` array into two 72-bit words, renumbered the tracker's ``work`` words, and recoded ``add_word`` as a
  state machine, so no register paired with its RTL name. Fixed in 4615570 (packed arrays, ``fsm_encoding``): on a
  fresh synthesis 12 registers still differ, all through four carry-save sign bits that synthesis merges.
- ``structure``: the record type's top bits ``rec_data[63:62]`` are constant, and the unread address bits were
  listed as ``[1:0]`` where the check wants single bits. ``crossings``: 645 paths from ``clk`` to ``aclk`` were
  taken as crossings, since the configuration did not say that the two clocks keep a fixed phase. Both fixed in
  93c2a59.
- ``grid`` and ``ir``: the supply pins of the ten delay cells were on no net, because ``global_connect`` passes over
  dont_touch cells, so their current could not be counted. The stitcher ties them itself since 93c2a59.

Our own scripts
---------------

The floorplan check passed 46 of 47 items and failed on the same loose supply pins as the grid check::

   FAIL  every supply pin on its net (20 loose)

The netlist simulations passed on the final netlist (scan shift through all eight chains of 5,582 flops, no
unknown control output after reset, every ``cr_`` output 6 cycles after ``rx_``), and each failed on its broken
netlist. The clock report (from f71700a, run by hand on this database) met its bars: standard cells fill 55.6% of
the core less the SRAMs and keep-outs, and the mean ``clk`` arrival at the slow corner is 2.371 ns (``aclk``
0.984 ns), with the port registers within 0.21 ns of the mean.

Power, on the routed netlist with its SPEF at the typical corner: full load 14.457 mW, 16 beams 9.323 mW (64.5%),
idle 3.689 mW (25.5%), 97.6% of flops gated (5,450 of 5,582). The clock tree is 2.795 of the 3.689 mW in idle.
Against run 05's tree (run 04's placement, placement parasitics) the buf_8 tree and the configuration-copy gate
brought idle from 39.7% to 25.5% and 16 beams from 71.3% to 64.5%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - setup WNS, func, slow (ns)
     - -0.647 (91 endpoints)
     - -0.273 (8 endpoints)
   * - worst hold and removal (ns)
     - -0.114
     - met
   * - slew and load misses (slow)
     - 9 and 1
     - 5 and 1
   * - clock-pin slew at typical (ps)
     - 131
     - 173
   * - idle / full, 16 beams / full
     - 39.7%, 71.3% (placed, with tree)
     - 25.5%, 64.5% (routed)
   * - standard-cell area (um2)
     - 807,909
     - 782,391
