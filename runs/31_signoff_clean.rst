Run 31: make signoff on release 1.5 from a clean clone, on another machine
=========================================================================

Run 31 ran ``make signoff`` (no flags) on a clean clone of 4cf8e8c, the head at that time, with an empty build
folder and 8 threads, on a newly set-up machine, from 03:45. Its question: what does the whole target do on
release 1.5 from scratch, and which of the lines with ``FAIL`` in its output and logs are failures on the design.

Flow
----

Synthesis gave 46,985 cells (the SRAMs apart) and the routed database was written at 04:20. The ECO rounds took the
same course as in runs 28 and 30: the closure check of the routed database missed on hold (slow -0.030 ns at 8
endpoints, fast -0.086 ns at 59), the first round's result missed on setup (-0.002 ns) and fast hold (-0.010 ns),
the second's on setup (-0.039 ns), and the third round's result was signed at 04:59. The signed ``6_final.odb``
has MD5 sum ``43de56eac3ce4f36a43ce8b23b232ad7``, the same as runs 28 to 30, and the LEF and three Liberty files
that ``make views`` wrote are byte-equal to the committed ones.

Sign-off
--------

**SIGNOFF PASS**, 31 checks passed (frozen, levels and faults not applicable), DRC with all 862 rules of the deck in
2,663 s, ``rebuilt`` 4 of 4, ``goals`` 6 of 6, ``record`` 20 of 20; setup +0.143 ns, hold +0.030 ns, ``power_mw``
14.464 (SRAMs an estimate). The views and their bad cases passed.

Own checks
----------

The own checks ended at 06:31 with ``own checks: status 1``, and the target with ``make[1]: *** [Makefile:266:
own_checks] Error 1`` and ``make: *** [Makefile:256: signoff] Error 1`` (exit status 2). One part failed, the power
script's release 1.2 goal for idle:

::

    run idle     standard cells 1.176 mW (sequential 0.348, combinational 0.005, clock 0.822), macros 0.001 mW
    ok    idle is 10.1% of full load, at most 15%
    ok    16 beams is 58.5% of full load, at most 60%
    ok    full load 11.689 mW, at most 11.92 mW
    ok    16 beams 6.835 mW, at most 7.27 mW
    FAIL  idle 1.176 mW, at most 1.085 mW
    ok    98.6% of flops are gated, at least 85%
    power: 1 failed

Because ``power`` and ``power_case`` ran in one make, the power script's bad case did not run once ``power``
failed. Every other part passed: the floorplan check (47 passed), the netlist simulations, the clock report at the
three corners (5, 4 and 4 passed), the region check with all twelve runs equal, the operand hold checks and the
bus reset edge check (356 changes, all at clock edges).

Every other line with ``FAIL`` in the output, or in the logs beside it, is the expected failure of a bad case:

.. list-table::
   :header-rows: 1

   * - line
     - from
   * - ``FAIL: chain 3: no 1 reached ...``, ``FAIL: rec_valid unknown ...``, ``FAIL: cr_q bit 5 has latency 7``
     - the netlist simulations on a cut scan chain, a cut reset and a delayed output (``make netsim_cases``)
   * - ``FAIL  clk mean register arrival 4.124 ns, at most 4.0 ns``, and in its log ``4 passed, 1 failed`` and
       ``clock_report: 1 failed``
     - the clock report on a database whose ``clk`` tree starts with two levels of delay cells
       (``make clock_report_case``, ``build/clock_report/delayed_clock.log``)
   * - ``association: FAIL: tb.s_axi_bready differs first at (1461959910, '1')``, and in its log ``FAIL: run
       association with the regions gated: bench failed``
     - the region check on a copy whose search region drops ``results_done`` from its enable
       (``make region_check_case``, ``build/region_bad/check.log``)
   * - ``... +test=beams16: HOLD FAIL ... changed while unused`` (five lines)
     - the operand hold checks' copies that reload an operand group while it is unused (``make operand_hold``)
   * - ``FAIL  no shape above TopMetal1``, ``FAIL  worst setup and hold slack``, ``FAIL  ... equal to the kit's
       layout``, ``FAIL  140 outputs slower ...``, ``FAIL  ... clk and aclk rising edges within 0.3 ns``
     - the views' bad cases (``make views_cases``)

The own checks' output is since printed so that a line starting with ``FAIL`` is a failure on the design; run 32
shows it on this database.
