Run 19: release 1.2, record run (SIGNOFF OPEN on rebuilt alone)
================================================================

Run 19 was the whole ``make signoff SIGNOFF_FLAGS=--record`` of 87533cb, from a clean clone with an empty build
folder, beside the specification's lock (``lock`` passed), at 8 threads. It carried run 18's flow with the far-sink
step's change: where every register of a branch is far, the branch buffer moves to them instead of being copied. The
step moved 21 registers to 12 copies and moved 1 buffer. Synthesis to the signed database took about 60 minutes,
views, sign-off (DRC 2,331 s) and the project's own checks about 64 more; 124 minutes in all, the last 10 beside
the release run's start.

The closure check found a miss on the routed database: setup -0.230 ns on 5 endpoints and hold -0.193 ns on 48 at
the slow corner, hold -0.134 ns on 65 at the fast corner. The ECO repaired them (191 cells added, 2 resized, 378
nets routed, 8.7 minutes), so the signed database is the ECO's.

Result: **SIGNOFF OPEN**, 29 checks passed, ``rebuilt`` open and nothing else failed (its three Liberty items held
run 19's new models against release 1.1's, under the pending row of that time; the LEF item passed, byte-equal);
frozen, levels, faults and record not applicable (record wrote 18 figures to ``runs/signoff.csv``). The project's own
checks gave **status 0**. Its Liberty models, ``runs/signoff.csv`` and the layout picture of its database were
committed in a42f4a1, with the pending row removed; a42f4a1 is the commit of release 1.2's release run.

Figures
-------

Sign-off figures come from the sign-off command's report of this run; standard-cell power from ``make power`` on the
signed netlist with the flow's SPEF (own checks); classes from ``make breakdown`` on the same database and activity.
The SRAMs' share of ``power_mw`` rests on their typical-only model and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 13, 14)
     - run 19
     - goal or bar
   * - ``cell_area_um2``
     - 794,379
     - 733,342 (-7.7%)
     - at most 755,000
   * - ``power_mw``, sign-off workload
     - 15.174
     - 14.318 (SRAMs 4.460, an estimate)
     - at most 14.65
   * - standard cells, full load
     - 12.548 mW
     - 11.548 mW (-8.0%)
     - at most 11.92 mW
   * - 16 beams
     - 7.266 mW, 57.9%
     - 6.729 mW, 58.3%
     - at most 7.27 mW and 60%
   * - idle
     - 1.085 mW, 8.6%
     - 1.071 mW, 9.3%
     - at most 1.085 mW and 15%
   * - worst setup, hold (both modes, every corner)
     - +0.019, +0.072 ns
     - +0.094, +0.024 ns
     - 0
   * - clock slew at the typical corner
     - within 150 ps
     - 105.5 ps, none over
     - 150 ps
   * - port-register skew, slow corner, func (clk, aclk)
     - 
     - 0.276, 0.141 ns
     - 0.5, 0.52 ns
   * - mean register arrival, slow corner (clk, aclk)
     - 3.004 ns
     - 3.118, 3.562 ns
     - 4.0 ns
   * - IR drop, worst rail
     - 0.374 mV (0.031%)
     - 0.440 mV (0.037%), VSS; VDD 0.366 mV
     - 3%; the plan holds the block to 1.5%
   * - placed cells, utilization less SRAMs and keep-outs
     - 51,918, 56.46%
     - 46,140, 52.13%
     - 70%
   * - DRC, LVS, routing
     - clean
     - clean (862 rules; LVS 11 of 11, 236,793 instances; 0 router violations)
     - clean
   * - flops behind clock gates, scan chains
     - 98.7%, 8
     - 98.7% (5,576 of 5,651), 8
     - 85%, 8
   * - coverage (lines, branches), mutants (all, control)
     - 100%, 98.7%; 28/30, 18/20
     - 100%, 98.7%; 28/30, 18/20
     - 90%, 90%; 85%, 70%

.. list-table:: Area and power by class (``make breakdown``)
   :header-rows: 1

   * - class
     - 1.1 area (um2)
     - run 19 area (um2)
     - run 19 cells
     - run 19 full, 16 beams, idle (mW)
   * - sequential
     - 358,867
     - 358,868
     - 5,651
     - 4.823, 2.791, 0.323
   * - combinational
     - 284,010
     - 284,930
     - 31,879
     - 2.729, 1.386, 0.004
   * - clock tree
     - 40,597
     - 24,260
     - 1,648
     - 3.202, 2.130, 0.743
   * - tie
     - 41,223 (5,680 cells)
     - 5,675
     - 782
     - 0, 0, 0
   * - hold
     - 26,144 (1,611 cells)
     - 17,391
     - 1,065
     - 0.034, 0.026, 0.000
   * - repair
     - 43,310
     - 41,994
     - 5,074
     - 0.761, 0.396, 0.001

The always-on part of the tree (trunks and gates) drew 0.793 mW at full load and 0.743 mW at idle, where the clk
trunk is the largest share; idle's margin to its goal is 0.014 mW.

What stays open
---------------

Release 1.2 is signed off only by ``make signoff SIGNOFF_FLAGS=--release`` on a42f4a1 from a clean clone with an
empty build folder. Run 19 leaves no pending row.
