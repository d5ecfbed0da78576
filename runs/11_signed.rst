Run 11: first whole run through the ECO stage
=============================================

Run 11 is ``make signoff`` on a clean clone of commit 40dfe02 (the balance fix of run 10 and the clock-net name of
commit d7d51dd), 8 threads, in a build folder of its own. It is the first whole run in which ``make signed`` found a
miss on the routed design and signed off the ECO's database.

Flow
----

Synthesis and placement were identical to run 08's and run 10's: the synthesized netlist ``1_2_yosys.v`` and the
placed database ``3_place.odb`` had the same MD5 sums as run 08's. The flow is deterministic at a fixed thread count.
The flow took 1 h 25 min to ``6_final``.

The ECO check of ``make signed`` read the routed database with the flow's SPEF, scaled for each corner as at
sign-off, and gave:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (``6_final``)
   * - setup, slow (ns)
     - +0.022
   * - hold, slow (ns)
     - +0.017
   * - hold, fast (ns)
     - -0.055 on 9 endpoints
   * - verdict
     - ``missed``

The ECO then added 135 ``sg13g2_dlygate4sd3_1`` for hold and 5 ``sg13g2_buf_1`` for data-net fanout, sized one
cell: 140 cells in all. Its antenna round added one diode. It routed 281 nets again; detailed routing ended
with no violation. The ECO took 24.4 minutes, and the ECO's database was copied to ``signed`` (source ``eco``).
``make views`` on it took about 7.5 minutes and ``make views_cases`` under one minute; every bad case failed as it
must.

Sign-off
--------

Commit 40dfe02's ``make signoff`` still ran the sign-off command beside stale Liberty views (run 07's) and with the
pending rows for slack, clocks and electrical. Before it was stopped after 25 minutes, with DRC unfinished, it had
passed design, size, structure, placement, bench, crossings, antenna, grid, parasitics, corners, equiv, coverage,
macros, constrained, exceptions, sdc, gatesim (20 of 20), power, mutants, routing, ir, rtl and LVS (891 s). The
checks slack, clocks and electrical failed only with::

   nothing fails under the pending row: remove the row

and the rebuilt check failed on the three Liberty models, which differ from run 07's (the LEF was equal).
A run of the sign-off command with ``--only slack,clocks,electrical,parasitics`` on the same database then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (sign-off extraction)
   * - worst setup slack, both modes, every corner (ns)
     - +0.021
   * - worst hold slack, both modes, every corner (ns)
     - +0.072
   * - slack, clocks, electrical, parasitics
     - passed

What it decided
---------------

- The ECO stage takes the fast-corner hold misses of the balanced tree to zero with the router clean.
- The Liberty models of ``views/`` were copied from run 11's ``make views`` and the pending rows were removed
  (commit ae1c96e). The flow being deterministic, a clean run of a later commit with the same flow inputs rebuilds
  the same database and the same views.
- A recording run (``--record``) on run 11's database was started and lost when the machine was restarted; run 12
  records instead.

Views of run 11
---------------

Clock insertion delay in the Liberty models (min to max over the register clock pins, ns):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``aclk``
   * - slow 1.08 V, 125 C
     - 2.57 to 3.43
     - 3.41 to 3.67
   * - typical 1.20 V, 25 C
     - 1.58 to 2.13
     - 2.11 to 2.25
   * - fast 1.32 V, -40 C
     - 1.03 to 1.41
     - 1.39 to 1.47

The written constraints, read back on the netlist and each corner's SPEF, gave worst setup and hold slack (ns):
``func`` slow 0.021 and 0.104, typical 2.955 and 0.111, fast 3.554 and 0.072; ``shift`` slow 26.279 and 0.104,
typical 28.177 and 0.111, fast 29.268 and 0.072. At the SoC's top with a balanced ``aclk`` branch, ``aclk`` reached
the pins 0.040 (slow), 0.031 (typical) and 0.022 ns (fast) after ``clk``; the unbalanced bad case gave 0.475 ns and
failed as it must.
