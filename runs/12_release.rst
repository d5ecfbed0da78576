Run 12: the recorded run and release 1.0
========================================

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 43b1269 with an empty build folder,
8 threads, started at 12:22 and ended at 15:34 (3 h 12 min in all). Its database, views and figures are the ones
that release 1.0 hands over. The release run (below) then ran in the same checkout, moved to the release commit.

Flow and ECO
------------

The placed database had the same MD5 sum as the one that CI placed from the same commit beside it, and every step
repeated run 11: the flow wrote ``6_final.odb`` at 13:27, and ``make signed``'s check gave the same figures as in
run 11::

   eco check slow: setup 0.022 ns (0), hold 0.017 ns (0), slew 0, capacitance 0, fanout 5
   eco check fast: setup 3.557 ns (0), hold -0.055 ns (9), slew 0, capacitance 0, fanout 5
   eco check: bars missed

The five fanout items are data nets at 9 or 10 against the limit of 8. The ECO then made the same changes as in
run 11::

   eco: 140 cells added, 1 resized, 0 moved; 281 nets routed, 140 of them new
   eco: repaired at 0.9 min, routed at 13.7, written at 25.2, done at 26.1

Detailed routing of the changed nets ended with 0 violations, and antenna checking found 0 net and 0 pin
violations after the antenna round, which added one diode (34 against 33 before the ECO). The ECO's database was
signed at 14:03:53 (source ``eco``). Standard-cell area is 793,600 um2 in 51,860 cells after the ECO (791,352 um2
and 51,719 cells before), SRAMs and fill excluded.

Views
-----

``make views`` ran from 14:03:53 to 14:11:52 and ``make views_cases`` to 14:12:39. The LEF and the three Liberty
models came out byte for byte equal to the committed copies in ``views/`` (run 11's), and sign-off's ``rebuilt``
check passed all four. What was read, and by what:

- the LEF beside the routed database in OpenROAD (``views_abstract.tcl``): pins, edges, layers, obstructions,
  nothing above TopMetal1;
- the LEF and the three Liberty models in a small SoC top in OpenROAD (``views_check.tcl``): 265 signal pins in
  each model as in the LEF, a clock-to-output arc on every output but the four constant ones, a setup check on
  every input but ten unread ones, 140 outputs slower at slow than at typical and at typical than at fast, and
  ``aclk`` within 0.3 ns of ``clk`` at the pins behind the SoC top's divider: +0.040, +0.031 and +0.022 ns;
- the netlist, each corner's SPEF and each mode's written SDC in OpenROAD, twice (``views_sdc.tcl``): the same worst
  slacks as sign-off's in all six mode and corner pairs;
- the merged GDS in KLayout (``views_gds.py``): one top cell of the abstract's size, every standard cell and both
  SRAMs equal to the kit's layouts, nothing on TopVia2 or TopMetal2.

Every bad case of ``make views_cases`` failed as it must.

Sign-off (recorded)
-------------------

The sign-off command ran from 14:12:39 to 15:34 beside our own scripts and wrote 18 figures to
``runs/signoff.csv``::

   PASS  lvs          11 of 11 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 4887 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jute_rsp: 29 passed; not applicable: lock, frozen, levels, faults, record

Lock was not applicable in the build folder, which has no copy of the specification's locked limits beside it; CI
compares the lock. The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
   * - worst setup slack, both modes, every corner (ns)
     - +0.021 (``func``, slow)
   * - worst hold slack (ns)
     - +0.072 (``shift``, fast; ``func`` fast +0.072)
   * - synthesized cells, logic cells, registers
     - 46,949, 37,419, 5,646
   * - placed cells, cell area (um2)
     - 51,860, 793,600
   * - wire length (um), vias
     - 2,370,540, 331,461; nothing on TopMetal2
   * - power at the sign-off command's workload (mW)
     - 15.157, of which the SRAMs 4.451 (typical SRAM model: an estimate)
   * - IR drop
     - 0.374 mV, 0.031%
   * - DRC, router violations
     - 0, 0
   * - line and branch coverage, mutants caught (all, control)
     - 100%, 98.6%; 93.3% (28 of 30), 90% (18 of 20)

Where the paths stand
---------------------

From the sign-off command's timing of mode ``func`` at the slow corner. The five worst setup endpoints are all in
the tracker and the detection list; run 07's one miss also started at ``u_tracker.half`` (to ``mac_b[9]``):

.. code-block:: text

   +0.021  u_tracker.half            -> u_tracker.mac_b[7]
   +0.033  u_tracker.count[1]        -> u_tracker.mac_c[24]
   +0.046  u_tracker.add_step[3]     -> u_tracker.add_result[31]
   +0.057  u_tracker.add_step[4]     -> u_tracker.add_result[62]
   +0.065  u_detlist.insert_power[2] -> u_detlist.power[3][22]

The enables of the 67 clock gates are far from critical. The worst is the clutter region gate's, +0.855 ns from
``u_rx.pin_valid``; the other region gates have
+2.192 (imaging), +2.578 (map) and +2.917 ns (search), and the gate on the ``rx_`` capture, enabled straight from
the ``rx_valid`` port, +2.302 ns.

Our own scripts
---------------

``make own_checks`` ran beside the sign-off command on the signed database and netlist, and ended with status 0 (``own checks: status 0``).

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check_floorplan``, ``check_floorplan_case``
     - passed: die 1883.04 x 1179.36 um, 53.06% at the start, SRAMs and keep-outs, 265 pins on their edges, nothing
       on TopMetal2, 49 supply pins on TopMetal1, chains of 764, 763 (six) and 304 flops, chain 7 on ``aclk``, 5,646
       scan flops; the moved-pin case failed as it must
   * - ``make netsim``, ``netsim_cases``
     - scan shift through all eight chains (5,646 flops), no unknown control output after both resets, every ``cr_``
       bit 6 cycles after its ``rx_`` sample; the cut chain, the flop without reset and the extra ``cr_q[5]`` flop
       each failed as they must
   * - ``make power``, ``power_case``
     - full load 12.531 mW, 16 beams 7.249 mW (57.8%), idle 1.069 mW (8.5%) with 0.749 mW in the tree that runs in
       every cycle, 98.7% of flops gated (5,574 of 5,646), activity on every pin; the clock-only activity case
       failed as it must. The SRAMs' 6.660 mW at full load is from the kit's typical SRAM model, an estimate
   * - ``make clock_report``, ``clock_report_case``
     - 56.41% of the core less the SRAMs and keep-outs, mean ``clk`` register arrival 2.996 ns and ``aclk``
       3.493 ns at the slow corner, ``rx_`` registers +0.347 ns from the mean; the delayed tree case came out at
       4.174 ns and failed as it must
   * - ``make region_check``, ``region_check_case``
     - passed on nine bench runs with the region gates held open and gated, every net equal; the case whose
       search region leaves ``results_done`` out of its enable failed as it must. The tenth run, ``predictions``,
       was not in the script's list; run alone afterwards it passed too (1,986 signals, all equal), and the list now
       holds all ten
   * - ``make operand_hold``
     - every bench run kept its operands, and each of the five reloading copies (lane sample, lane 0
       coefficient, lane coefficient, CFAR window, tracker multiply-add) was caught

Release run
-----------

At 15:37 the checkout was moved to commit adac671 by a fast-forward (run 12's ``runs/signoff.csv``, the records
and documents, the layout picture's make target, and ``predictions`` added to the region check's list), and
``make signoff SIGNOFF_FLAGS=--release`` ran in it. Make merged the routed GDS of the base variant again, which
sign-off does not read, and found the signed-off database up to date, since neither the routed database nor the ECO
script had changed. It then rebuilt the views (equal to the committed ones again) and ran the sign-off command with
the release bars beside our own scripts. It ended at 16:30:44, 53 minutes after it started::

   PASS  lvs          11 of 11 items passed, 834 s
   PASS  drc          3 of 3 items passed, 893 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jute_rsp: 30 passed; not applicable: lock, frozen, levels, faults

The record check found all 18 figures equal to run 12's record. In the release run DRC ran 590 of the deck's rules
and left the kit's extra rules out, as its note says; the recorded run had run all 862 rules on the same database,
with no marker. ``make own_checks`` ended with ``own checks: status 0``, with the same figures as in run 12, and the
region check passed all ten bench runs, ``predictions`` among them.

CI (``.ci/run``) passed on a clean clone of adac671 with an empty ``HOME`` in 15.1 minutes, beside the release run.
