Run 07: the frozen RTL through make signoff
===========================================

Run 07 is ``make signoff`` from a clean checkout of commit 4615570, the frozen RTL. Against run 06 it has the
packed register arrays that let the RTL check pair registers, delay cells tied to the supplies, and a sign-off
configuration that knows ``clk`` and ``aclk`` keep a fixed phase and lists the constant record-type bits. Synthesis to
GDS took 1 hour 30 minutes with 8 threads: global placement 5 minutes, tree 4, global route 14, detailed route 56
(three antenna rounds).

The synthesis of the frozen RTL set the outline (1883.04 by 1179.36 um, 52.9% at the start), which is fixed in the
flow from here on. Flow figures: placement WNS +0.14 ns; 27 balancing chains rebuilt with 22 stages removed and
1,612 hold buffers after the tree; global routing without overflow (Metal2 54%, Metal3 51%, Metal4 12%, Metal5
12%) at WNS 0.00 ns; detailed routing clean; 2,334,012 um of wire; 790,099 um2 of standard cells (51,626 cells).
The flow's final report gave WNS +0.33 ns.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 23 checks passed::

   SIGNOFF FAIL jute_rsp (not signed off): 23 passed; failed: rtl, power, ir, parasitics, record; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, bench, coverage, mutants, gatesim (synthesized and final netlists), equiv, structure,
       crossings, placement, macros, grid, antenna, routing, corners, clocks, sdc, constrained, exceptions,
       IR drop (0.03% on each rail, the block's own grid fed at its TopMetal1 pins), LVS (11 of 11, the SRAMs as
       black boxes), DRC (no marker, 82 minutes; density not checked by the command)
   * - open (listed in ``signoff/pending``)
     - slack, electrical
   * - fail
     - rtl; parasitics, power and ir only because their pending rows, written for run 05, now pass (the checkout
       predates the rows of run 06); record, since ``runs/signoff.csv`` holds no figures yet

The tool's own lines for what is still missed::

   fail setup/func/slow_1p08V_125C: -0.009054 ns (at least 0), u_tracker.half$_DFFE_PN0P_/Q to
        u_tracker.mac_b[9]$_DFFE_PP_/D; 1 of 11645 endpoints miss, by 0.009054 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef_ram.u_sram/A_DIN[14] 0.6003 ns (at most 0.5952),
        u_map_ram3.u_sram/A_DIN[2] 0.5979 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_u_records.gated_clk/X 16 (at most 8),
        clkbuf_1_1_0_u_records.gated_clk/X 16 (at most 8)
   fail registers: 12 of 5634 registers' next states differ from the RTL: u_cfar.detection_beam[0], ...
        note: 4 registers of the RTL have no partner: u_tracker.reduced[1], u_tracker.reduced[0],
        u_cfar.threshold_sum[45], u_cfar.threshold_sum[46]

Setup now misses by 9 ps on one endpoint, and hold, recovery and removal are met in both modes at every corner. The
map's read-modify-write, the worst path of run 06, placed differently this time and meets. The two slew misses are
1% over the SRAM's input limit. The fanout misses are the two first-level buffers of the records unit's gated tree: the
tree builder left out the tree's middle level this time (run 06 had eight buffers there), so each drives 16 leaf
buffers. Neither the cluster size nor the buffer distance bounds the fanout of a branching point, so the flow needs
a fanout repair of the clock nets after the tree. The RTL check's twelve registers all differ through four registers that synthesis drops. The diagnosis first
written here (bits merged into the bit below, rows named bit by bit) was wrong, as a SAT proof on the synthesized CFAR
showed afterwards: the two top bits of the CFAR's threshold sum have the constant 1 as their next state, and bits 1
and 0 of the tracker's ``reduced`` sum row can never change the carry they feed, so synthesis removes both as
constant or dead logic. Commit 9f7036a narrows the sum to 45 bits with the sign taken from the carry row and splits
``reduced`` into rows of bits 47 to 2. The random-cycle fallback cannot reach them, because a search
never starts in random cycles (a first try with those four listed under ``[[retimed]]`` stopped with "nothing
behind [[retimed]] changed in the random cycles").

Our own scripts
---------------

Run on run 07's databases and final netlist from the main checkout (f71700a and later scripts, the same as the
checkout's):

- floorplan and scan check: 47 of 47 (starting utilization 52.89%, placed 56.52%; chains 0 to 6 of 753 or 754
  ``clk`` flops and chain 7 of 304 ``aclk`` flops, supply pins all on their nets);
- netlist simulations: scan shift through all eight chains (5,581 flops), no unknown control output after reset,
  every ``cr_`` output 6 cycles after ``rx_``; each fails on its broken netlist;
- clock report: all bars met at every corner. Standard cells fill 56.2% of the core less the SRAMs and keep-outs
  (59.9% of the whole core with the SRAMs); mean ``clk`` arrival 2.532 ns at the slow corner, ``aclk`` 1.075 ns;
  port registers within 0.28 ns of the mean (``rec_`` the farthest);
- power: full load 14.529 mW, 16 beams 9.385 mW (64.6%), idle 3.738 mW (25.7%), both ratios missed; 97.6% of flops
  gated (5,449 of 5,581). The clock tree is 2.843 mW of the idle power.

ECO trial on run 06
-------------------

The ECO stage (``make eco``, 3e5c1ed) was run on run 06's routed database with 4 threads. Its own report, on its
own extraction at the sign-off corners:

.. code-block:: text

   corner state    setup WS  setup TNS  fails   hold WS   hold TNS  fails  slew  cap
   slow   before     -0.273     -0.735      8     0.015      0.000      0     5    2
   slow   after      -0.039     -0.139      8     0.212      0.000      0     2    0
   fast   before      3.338      0.000      0    -0.009     -0.009      1     0    0
   fast   after       3.348      0.000      0     0.092      0.000      0     0    0

The sign-off command agreed on the timing (setup -0.039 ns, 8 endpoints; slew 2 pins; no load miss; clock-pin slew
170 ps), but its routing check failed the ECO's database, which the router itself had passed with no violation::

   fail rules/Min_Area/Metal2: 8780 in .../routing/violations.txt: _00212_ at 279.840 352.380 um, ...
   fail rules/Metal_Spacing/Metal2: 13 in .../routing/violations.txt

The ECO deletes every signal wire and routes the design again along its global routes, and that second route
leaves short Metal2 to Metal4 pieces under the minimum area. Until that is found and fixed, the ECO stage stays out
of ``make signoff``.
