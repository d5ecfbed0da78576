Run 32: make signoff with the present own checks, on run 31's database
=======================================================================

Run 32 ran ``make -o signed signoff`` (no flags) on a clean clone of ecb5f35, whose own checks run each part in a
make of their own and print each bad case's expected failure behind ``bad case, failing as required``, from 05:42.
Its build folder held copies of run 31's results, reports and logs, so the signed database is run 31's (the same MD5
sum as run 28's) and the flow did not run again.

The sign-off command gave **SIGNOFF PASS** at 06:47, 31 checks passed, DRC with all 862 rules in 2,182 s, ``rebuilt``
4 of 4, ``record`` 20 of 20; setup +0.143 ns, hold +0.030 ns. The own checks ended at 07:32, and the target's last
lines were:

::

    own checks: status 1, failed in power
    make[1]: *** [Makefile:274: own_checks] Error 1
    make signoff: failed in own_checks
    make: *** [Makefile:257: signoff] Error 1

Of the own checks' output, the lines that start with ``FAIL``, or that hold it behind a bad case's words, are these
(shortened):

::

    bad case, failing as required (scan_cut.log): FAIL: chain 3: no 1 reached scan_out[3] in 2400 shift cycles
    bad case, failing as required (reset_cut.log): FAIL: rec_valid unknown in 400 of 400 cycles, ...
    bad case, failing as required (output_delay.log): FAIL: cr_q bit 5 has latency 7, not 6
    FAIL  idle 1.176 mW, at most 1.085 mW
    bad case, failing as required (clock_only.log): FAIL  run workload activity on 1 pins, 157290 (100.00%) ...
    bad case, failing as required (delayed_clock.log): FAIL  clk mean register arrival 4.124 ns, at most 4.0 ns
    bad case, failing as required (check.log): association: FAIL: tb.s_axi_bready differs first at (1461959910, '1')
    bad copy, failing as required: lane_sample +test=beams16: HOLD FAIL lane sample in ... changed while unused
    bad copy, failing as required: lane0_coefficient +test=beams16: HOLD FAIL lane 0 coefficient in ...
    bad copy, failing as required: lane_coefficient +test=beams16: HOLD FAIL lane coefficient in ...
    bad copy, failing as required: cfar_window +test=beams16: HOLD FAIL CFAR window in ...
    bad copy, failing as required: tracker_mac +test=beams16: HOLD FAIL tracker multiply-add in ...
    bad case, failing as required (check.log): EDGE MISS u_regs.register_write changed at 234.465 ns, ...

The one line that starts with ``FAIL`` is the idle goal, the miss that the README lists. The power script's bad
case (``clock_only.log``), which did not run in run 31 once ``power`` had failed in the same make, now ran and failed
as required. The views' five bad cases printed the same way before the sign-off command. Every other part passed:
the floorplan check (47 passed), the netlist simulations, the clock report (5, 4 and 4 passed at the slow, typical
and fast corners), the region check with all twelve runs equal, the operand hold checks and the bus reset edge
check (356 changes, all at clock edges).

``scripts/bad_case.sh`` was tried by hand before this run on a log that holds its pattern (exit 0), one that does
not (``FAIL: bad case: no line of ... matches``, exit 1), a missing log (exit 1) and no arguments (exit 1).
