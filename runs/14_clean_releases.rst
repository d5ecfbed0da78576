Run 14: both releases from an empty build folder
================================================

Run 14 is one checkout and one build folder, 8 threads, with an empty ``HOME``. It first built and signed off
release 1.0 from nothing, then built the release 1.1 ECO on that database and signed it off with the release bars.

Release 1.0
-----------

A clean clone of commit ba55f3d (the flow, views and scripts of release 1.0, adac671) with an empty build folder
ran ``make signoff SIGNOFF_FLAGS=--release`` from 19:18:56. The placed database and the signed-off database had the
same MD5 sums as run 12's (b26fee9d and d27fba26). ``make signed``'s check and the ECO repeated run 12::

   eco check fast: setup 3.557 ns (0), hold -0.055 ns (9), slew 0, capacitance 0, fanout 5
   eco: 140 cells added, 1 resized, 0 moved; 281 nets routed, 140 of them new

The views were equal to the committed ones, and the sign-off command gave::

   PASS  lvs          11 of 11 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 1344 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jute_rsp: 30 passed; not applicable: lock, frozen, levels, faults

with the figures of run 12 (setup +0.020956 ns, hold +0.071516 ns, 15.157 mW). The sign-off verdict came at 22:21.
Our own scripts were still running then, and at 22:22 the checkout was moved to commit d9c5932 by a fast-forward,
so that the 1.1 ECO could start. That commit changes none of the scripts, cases, RTL or bench that the remaining
checks read. The Makefile gained the 1.1 targets and a variable for the floorplan check's database, whose default
is the placed database as before. The scripts ended at 22:51 with ``own checks: status 0``: idle 8.5%, 16 beams
57.8%, 98.7% of flops gated, 56.41% utilization, ``clk`` mean arrival 2.996 ns, scan shift through 5,646 flops, the
region check equal on all ten runs, and every bad case failing as it must.

Release 1.1
-----------

``make eco1`` ran in the same checkout from 22:22 to 22:59. It built the patched copy and its synthesis, found the
1.0 signed-off database up to date, and ran the ECO script. The ECO made the same changes as in run 13, in 29.3
minutes, and its database had the same MD5 sum as run 13's (49363f05)::

   eco1: 69 cells added and 8 diodes in 1 antenna rounds, 232 fill cells removed; 112 nets routed, 50 of them new

At 23:04 the checkout was moved to commit f737dda (run 13's record, the 1.1 timing models in ``views/eco1``, and
the copy of ``signoff/`` into the patched copy for the floorplan check), and ``make eco1_signoff
SIGNOFF_FLAGS=--release`` ran. Make found the ECO database up to date, rebuilt the views, whose LEF and Liberty
models the ``rebuilt`` check found equal to the committed ones, and ran the sign-off command beside our own
scripts on the patched copy.

::

   PASS  frozen       6 of 6 items passed, 439 s
           note: clock_tree: frozen.except allows 5 changes
   PASS  lvs          11 of 11 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1278 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jute_rsp-eco1: 31 passed; not applicable: lock, levels, faults

The sign-off verdict came at 23:35. Every recorded figure equalled run 13's (setup +0.018581 ns in ``func`` at the
slow corner, hold +0.071643 ns in ``shift`` at the fast corner, 15.174 mW, 794,379 um2), and the frozen check's
figures were those of run 13: 50 cells added, none removed, resized or moved, 438 nets rerouted. In the release
run DRC ran 590 of the deck's rules and left the kit's extra rules out, as its note says. Run 13 had run all 862
on the same database, with no marker. Lock was not applicable in the build folder, which has no copy of the
specification's locked limits beside it. Run 13, in a checkout that has them, compared it and passed.

Our own scripts ran on the ECO database and the patched copy beside the sign-off command and ended at 00:16 with
``own checks: status 0``, the same figures as run 13: the floorplan and scan check (47 items, chains of 764, 763,
763, 763, 764, 765, 763 and 306 flops), scan shift through 5,651 flops, the reset and latency simulations, idle
8.6% and 16 beams 57.9% of full load, 98.7% of flops gated (5,576 of 5,651), 56.46% utilization, ``clk`` mean
arrival 3.004 ns, the region check equal on all eleven runs, and the operand hold checks. Every bad case failed as
it must (the delayed clock tree came out at 4.182 ns).
