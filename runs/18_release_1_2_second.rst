Run 18: release 1.2, second full run (SIGNOFF OPEN; own clock report failed)
============================================================================

Run 18 was a whole ``make signoff SIGNOFF_FLAGS=--record`` of 1adf6e9, from a clean clone with an empty build
folder, beside the specification's lock, at 8 threads. It carried run 17's fixes and the two clock changes made
after run 17: far clock sinks get a copy of their branch buffer, and the aclk chain is trimmed after legalization.
Synthesis to the signed database took about 50 minutes, views, sign-off (DRC 2,336 s) and the project's own checks
about 57 more; 107 minutes in all. The closure check found a miss on the routed database (setup -0.137 ns on one
tracker endpoint, hold -0.097 ns on 32 endpoints at the slow corner and -0.092 ns on 55 at the fast corner), so the
signed database is the ECO's: 177 cells added (170 hold buffers and 7 from the electrical repair), 1 resized, 346
nets routed, 9.6 minutes.

Result: **SIGNOFF OPEN**, 29 checks passed, ``rebuilt`` open (its pending row: ``views/`` still holds release 1.1's
Liberty models), frozen, levels, faults and record not applicable (record wrote 18 figures to ``runs/signoff.csv``).
``clocks`` passed: the worst clock-pin slew at the typical corner is 103.6 ps (run 17: 204.8 ps). The project's own
checks gave **status 1**: the clock report failed. Since ``make signoff`` fails on it, run 18 is not a release and
its views and ``runs/signoff.csv`` were not committed.

Figures
-------

Sign-off figures come from the sign-off command's report of this run; standard-cell power from ``make power`` on the
signed netlist with the flow's SPEF. The SRAMs' share of ``power_mw`` rests on their typical-only model and is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
     - goal or bar
   * - ``cell_area_um2``
     - 732,524
     - 733,141
     - at most 755,000
   * - ``power_mw``, sign-off workload
     - 14.289
     - 14.323 (SRAMs 4.460, an estimate)
     - at most 14.65
   * - standard cells, full load
     - 11.518 mW
     - 11.554 mW
     - at most 11.92 mW
   * - 16 beams
     - 6.704 mW, 58.2%
     - 6.733 mW, 58.3%
     - at most 7.27 mW and 60%
   * - idle
     - 1.053 mW, 9.1%
     - 1.073 mW, 9.3% (clk trunk 0.603, aclk trunk 0.120)
     - at most 1.085 mW and 15%
   * - worst setup, hold (both modes, every corner)
     - +0.046, +0.032 ns
     - +0.066, +0.011 ns
     - 0
   * - clock slew at the typical corner
     - 204.8 ps, 4 pins over
     - 103.6 ps, none over
     - 150 ps
   * - port-register skew, slow corner (clk, aclk)
     - 
     - 0.279, 0.139 ns
     - 0.5, 0.52 ns
   * - IR drop, worst rail
     - 0.438 mV (0.037%)
     - 0.440 mV (0.037%), VSS
     - 3%
   * - DRC, LVS, routing
     - clean
     - clean (862 rules; LVS 11 of 11; 0 router violations)
     - clean
   * - LEF against release 1.1's
     - equal
     - equal (``rebuilt`` item of ``views/jute_rsp.lef`` passed)
     - equal

The idle figure rose by 0.020 mW over run 17: the 13 copies of branch buffers that the far-sink change added
run in every cycle (clk trunk 0.603 against 0.580 mW).

What failed
-----------

The clock report (``make clock_report``) holds every clock net to carrying parasitics, and failed at all three
corners::

   FAIL  1651 clock nets carry parasitics, except at clkbuf_2_3_0_search_clk_regs/X

The branch buffer ``clkbuf_2_3_0_search_clk_regs`` drove nothing in the signed database. Every register on its net
lay more than 300 um from it, so the far-sink step moved all of them to copies beside them and left the buffer
itself without a load and its output net without a wire. It was the only loadless driver in the database. Sign-off
does not judge a loadless buffer; it cost one ``sg13g2_buf_8`` of area and its share of the trunk's power.

Antenna diodes: the timer of the flow's ECO counts diodes among a net's loads and listed one net over the fanout of
8 (``load_slew18579``, 5 clock-gate ``SCE`` pins and 8 diodes). Sign-off's fanout, which does not count diodes,
passed on every net, as in run 08.

Change after run 18
-------------------

``flow/cts_repairs.tcl``, far clock sinks: where every register of a branch is far, the branch buffer itself moves
to the largest group, and only the other groups get copies. On run 18's placement (``make cts``, 6 threads) the step
moved 21 registers to 12 copies and moved 1 driver, and the tree database had no loadless driver. The next whole
run carries it.
