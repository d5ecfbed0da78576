Run 15: release 1.1 as source, with the bench completed
=======================================================

Run 15 ran no layout flow. It checked the source after release 1.1's change had been applied to it, and after the
bench had gained the four cases that release 1.1 left untested. Every part ran in the checkout of commit 14b5ee4 or
in clean clones of it, with 4 to 8 threads beside each other, except the operand hold check, which ran again
after the build change in the final commit.

The source
----------

The patches of release 1.1 (RTL, model, bench, design file, the region check's run list) were applied to the source
in 337ef43, and ``make model`` regenerated ``tests/cases`` with ``drops.hex`` in every folder and no other case file
changed. ``rtl/`` came out byte for byte equal to the RTL that the specification now locks::

   pass files: 0 of 22 locked files are missing or changed
   LOCK PASS

On 337ef43, before any bench change, the sign-off command's front end gave the figures of release 1.1 (100% of
lines, 98.7% of branches, 28 of 30 and 18 of 20 mutants), and the region check and operand hold checks passed with
the eleven runs of 1.1 in 36 minutes.

The bench
---------

The four cases were written from the interface document, to which this work added the exact edge at which
``IRQ_STATUS[3]`` is set, the outcomes of a core reset that cuts a search short, and the edges that decide a search
and a map release. We took these edges from the RTL with a throwaway probe (never committed) on every case with more
than 16 detections: the list takes the 17th detection at edge 164 + 64(a-1) + r after the last sample at 32 beams
and at 100 + 64(a-1) + r at 16 beams (every list entry of ``workload`` and ``beams16`` agreed), the search is
decided at edge 144 (80) and the map is free from edge 2,072 (984). The bench now predicts the bit exactly at every
read, follows the event on ``irq`` in every run with more than 16 detections, writes F at the event's edge in
``detections_dropped``, and has a twelfth run, ``reset_search``. Each new check failed once on a copy of the RTL or
model with one deliberate change, as the verification notes list (section Release 1.1, Seen to fail). The check that
frame 2's ``aclk`` edge is the second after the list entry failed as it must on a copy of the bench that asked frame
4 (whose edge is the first) for a lost event::

   BENCH FAIL case reset_search: the aclk edge is less than one clk period after the reset in frame 4's search
   cut short by rst_n at cycle 317492 (cycle 254332)

Front end
---------

``signoff run signoff/jute_rsp.toml --only lock,design,bench,mutants,coverage --out build/signoff/front15`` on
14b5ee4::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 350 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 13, 14)
     - run 15
   * - bench runs
     - 11
     - 12 (the command's most)
   * - lines, branches
     - 100% (1,205), 98.7% (442 of 448)
     - 100% (1,205), 98.7% (442 of 448)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors
   * - ``FIGURE gap_cycles``, ``snapshot_cycles``, ``clutter_latency``
     - 3,424, 8,192, 6
     - 3,424, 8,192, 6

Our RTL checks
--------------

``make region_check region_check_case operand_hold`` on 14b5ee4. The region check ran all twelve runs with the
region clock gates held open and gated, and its bad case failed as before::

   reset_search: PASS: 2006 signals, 43009058 value changes, all equal
   region check: all runs equal
   association: FAIL: tb.s_axi_bready differs first at (1461959910, '1')

The operand hold check failed at first: every build of the bench with the hold checks was stopped by the script's
20-minute time-out (``FAILED build of design``), because the bench's C++ now takes that long at Verilator's default
``-Os`` with one job. The check builds without optimization since then (``OPT_FAST=-O0 OPT_SLOW=-O0``), which takes
about 4 minutes a build, and the runs still last seconds. It then passed in 490 s::

   design +test=reset_search: PASS
   tracker_mac +test=beams16: HOLD FAIL tracker multiply-add in jute_rsp_tb.dut.u_tracker.u_mac_hold changed while unused
   PASS: operand hold, every run keeps its operands and each of the 5 reloading copies is caught

with all twelve runs passing on the design and each of the five reloading copies caught.

CI
--

``.ci/run`` on a clean clone of 14b5ee4 with an empty ``HOME`` passed in 933 s (15.6 minutes), beside the RTL
checks, and on b1ab82e, whose code is the same, in 1,166 s. On ab76889, with the bench of release 1.1 and the same RTL, it had passed in 1,177 s, and the two placed
databases have the same MD5 sum (7436b2f0). The front end gave the figures above (bench 150 s, mutants 303 s). The
head's source through placement::

   47358 1.14E+06 cells
   ok    starting utilization 53.14% (target 53.0%)
   info  placed utilization 56.77%
   ok    clk chains balanced (764 764 763 764 763 764 763)
   ok    chain 7: 306 flops on aclk (want aclk), gated
   ok    5651 scan flops, 0 outside the chains
   worst slack max 0.36

and early sign-off passed ``sdc``, ``constrained`` and ``exceptions`` on the placed database. The lock check does
not apply in a clone without the specification's lock beside it; in the working checkout, which has it, it passed.

What was not run
----------------

No layout flow ran, so the head's source has no database, views, timing, power or DRC of its own. ``make signoff``
at the head builds it with the released flow and is the next layout work. The netlist simulations, the power
script and the clock report need a routed database and were not run.
