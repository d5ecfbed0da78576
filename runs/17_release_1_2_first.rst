Run 17: release 1.2, first full run (SIGNOFF FAIL on clock slew)
================================================================

Run 17 was the first whole ``make signoff SIGNOFF_FLAGS=--record`` of release 1.2's recovery flow, from a clean
clone of 8e8d90f with an empty build folder, beside the specification's lock (``signoff lock``: LOCK PASS), at
8 threads. It carried the three fixes of run 16's plan that were judged at placement and after the tree: shared
tie cells, hold repaired to 0 ns after the tree and 0.03 ns later, and the clock tree with ``sg13g2_buf_2`` leaves
sized up only where the slew needs it, a ``sg13g2_buf_8`` root and no balancing loads. Synthesis to the signed
database took 73 minutes, views and sign-off 35 minutes more (DRC 2,098 s); 108 minutes in all. The closure check
found a miss on the routed database, so the signed database is the ECO's (MD5 60f073aa).

Result: **SIGNOFF FAIL**, 28 checks passed, ``clocks`` failed, ``rebuilt`` open (its pending row), and the project's
own checks status 0. Every release 1.2 goal was met. The run is not a release: the flow has changed since (below),
so its views and ``runs/signoff.csv`` were not committed.

Figures
-------

Sign-off figures come from the sign-off command's report of this run, standard-cell power from ``make power`` on
the signed netlist with the flow's SPEF, and the classes from ``make breakdown`` on the same database and
activity. The SRAMs' share of ``power_mw`` rests on their typical-only model and is an estimate, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 13, 14, 16)
     - run 17
     - goal or bar
   * - ``cell_area_um2``
     - 794,379
     - 732,524 (-7.8%)
     - at most 755,000
   * - ``power_mw``, sign-off workload
     - 15.174
     - 14.289 (SRAMs 4.460, an estimate)
     - at most 14.65
   * - standard cells, full load
     - 12.548 mW
     - 11.518 mW (-8.2%)
     - at most 11.92 mW
   * - 16 beams
     - 7.266 mW, 57.9%
     - 6.704 mW, 58.2%
     - at most 7.27 mW and 60%
   * - idle
     - 1.085 mW, 8.6%
     - 1.053 mW, 9.1%
     - at most 1.085 mW and 15%
   * - worst setup, hold (slow, fast; both modes)
     - +0.019, +0.072 ns
     - +0.046, +0.032 ns
     - 0
   * - IR drop, worst rail
     - 0.374 mV (0.031%)
     - 0.438 mV (0.037%), VSS
     - 3%; the plan holds the block to 1.5%
   * - clock slew at the typical corner
     - within 150 ps
     - **204.8 ps**, 4 of 5,651 clock pins over
     - 150 ps
   * - DRC, LVS, routing
     - clean
     - clean (DRC 3 of 3, LVS 11 of 11, 0 router violations)
     - clean
   * - flops behind clock gates, scan chains
     - 98.7%, 8
     - 98.7% (5,576 of 5,651), 8 (764 to 763, and 306 on aclk)
     - 85%, 8
   * - LEF against release 1.1's
     - 
     - equal (the ``rebuilt`` item of ``views/jute_rsp.lef`` passed)
     - equal

.. list-table:: Area and power by class (breakdown of run 16 against run 17)
   :header-rows: 1

   * - class
     - 1.1 area (um2)
     - run 17 area (um2)
     - run 17 cells
     - run 17 full, 16 beams, idle (mW)
   * - sequential
     - 358,867
     - 358,868
     - 5,651
     - 4.817, 2.788, 0.322
   * - combinational
     - 284,010
     - 284,932
     - 31,879
     - 2.731, 1.387, 0.004
   * - clock tree
     - 40,597
     - 24,008
     - 1,639
     - 3.167, 2.103, 0.725
   * - tie
     - 41,223 (5,680 cells)
     - 5,675
     - 782
     - 0, 0, 0
   * - hold
     - 26,144 (1,611 cells)
     - 16,917
     - 1,036
     - 0.036, 0.028, 0.000
   * - repair
     - 43,310
     - 41,965
     - 5,072
     - 0.765, 0.398, 0.001

The clock tree drew 0.777 mW in its always-on part at full load (trunks and gates) and 2.326 mW below the gates.
At idle the clk trunk is 0.580 mW and the aclk trunk 0.124 mW, so idle's margin of 0.032 mW to its goal rests on
the always-on tree, which run 17 did not change.

What failed
-----------

``clocks`` failed the slew at the typical corner (150 ps) on four register clock pins, in both modes::

   u_clutter.cr_sof$_DFF_PN0_/CLK        204.8 ps  clkbuf_2_3_0_u_clutter.output_clk (sg13g2_buf_8, 8 pins)
   u_tracker.track_address[4]$_DFFE_PN0P_/CLK  158.9 ps  clkbuf_2_1_0_search_clk_regs (sg13g2_buf_8, 5 pins)
   u_records.active$_DFF_PN0_/CLK        154.9 ps  same driver
   u_tracker.tracker_done$_DFF_PN0_/CLK  153.7 ps  same driver

Both drivers are branch buffers of the tree builder, already ``sg13g2_buf_8``, so the leaf sizing of run 16's
plan does not reach them. Their sinks lie far apart: ``cr_sof`` 870 um from its driver while the six other
clutter port registers on that net sit within 250 um of it, and three of the search-clock registers 560 to 700 um
away. The slew came from the wire, not the drive.

Changes after run 17
--------------------

- ``flow/cts_repairs.tcl`` and ``flow/cts.tcl``, far clock sinks: after the leaf sizing, a register clock pin more
  than 300 um from its branch buffer goes with its neighbours to a copy of that buffer placed among them and fed
  from the buffer's own input net, so that the branch keeps its level; the fanout limit of 8 is kept, and a driver
  whose input net has no room is listed. On the head's placement (6 threads) this moved 21 registers to 13 copies.
- ``flow/clock_balance.tcl``: the aclk chain, whose stages are stacked on one point and then legalized, came out
  0.08 ns (run 17) and 0.25 ns (the head's placement with the change above) over the clk mean. Stages are now
  taken off after legalization until the aclk registers are within half a step (0.115 ns) of the mean; on the
  head's placement 2 of 22 stages came off and aclk came to 3.700 against 3.666 ns.

These were checked only through the tree stage (``make cts`` on the head's placement: 743 hold cells, setup
+0.084 ns before hold repair, every clock net within fanout 8). The next whole run carries them.
