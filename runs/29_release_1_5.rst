Run 29: release 1.5, release run (SIGNOFF PASS)
===============================================

Run 29 was ``make -o signed signoff SIGNOFF_FLAGS=--release`` on d04e187, the release commit, in a copy of run 28's
build folder whose files were touched so that make took them as current. The layout steps' inputs of d04e187 equal
those with which run 28 finished (2d06f37), and ``-o signed`` kept make from remaking the signed database, whose
MD5 sum equals run 28's. ``make views`` rebuilt the views from it, and the sign-off command ran every check with the
bench of 4ecb00e, which run 28 ran too.

Result: **SIGNOFF PASS**, 31 checks passed with the release bars, frozen, levels and faults not applicable;
``rebuilt`` 4 of 4 (the committed views equal the rebuilt ones) and ``record`` 20 of 20 (every figure equal to
run 28's). The sign-off command ran from 01:49 to 02:00. DRC ran 590 rules, since the command leaves the kit's
extra rules out of a release of over 10,000 cells (654 s); run 28 ran all 862 clean on the same database.

::

    PASS  slack        42 of 42 items passed, 89 s      setup +0.143019 ns, hold +0.029974 ns
    PASS  crossings    5 of 5 items passed, 117 s
    PASS  bench        16 of 16 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 284 s      lines 100 %, 1213 of 1213; branches 98.69 %
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  lvs          11 of 11 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 602 s      29 of 30 caught; control 18 of 20
    PASS  drc          3 of 3 items passed, 654 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jute_rsp: 31 passed; not applicable: frozen, levels, faults

The bench's twelve runs took 14.8 s of simulation. The gate-level check ran them, with the ``rst_n`` pulses of
``reset_core``, on run 28's synthesized and final netlists.

Own checks, **status 1** (the make target's whole run ended at 03:30), on the same item as in run 28: the power
script's release 1.2 goal for idle (``FAIL  idle 1.176 mW, at most 1.085 mW``), with idle at 10.1% of full load
against the specification's 15%. Every other part passed with its bad case failing as required: the floorplan check,
the netlist simulations, the rest of power, the clock report, the views, the region check with all twelve runs, the
operand hold checks and the bus reset edge check (356 changes, all at clock edges). The figures equal run 28's.
