Run 26: release 1.4, release run (SIGNOFF PASS)
===============================================

Run 26 was ``make -o signed signoff SIGNOFF_FLAGS=--release`` on 7e6d962, the release commit, in a copy of run 25's
build folder whose files were touched so that make took them as current. The layout steps' inputs of 7e6d962 equal
40e9c80's, and ``-o signed`` kept make from remaking the signed database. ``make views`` rebuilt the views from it,
and the sign-off command ran every check with the bench of 11429db, which adds case ``reset_pulse``.

Result: **SIGNOFF PASS**, 31 checks passed with the release bars, frozen, levels and faults not applicable;
``rebuilt`` 4 of 4 (the committed views equal the rebuilt ones) and ``record`` 20 of 20 (every figure equal to
run 25's). The sign-off command ran from 19:18 to 19:33. DRC ran 590 rules, since the command leaves the kit's
extra rules out of a release of over 10,000 cells (600 s); run 25 ran all 862 clean on the same database.

::

    PASS  bench        16 of 16 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 323 s      lines 100 %, 1213 of 1213; branches 98.69 %, 452 of 458
    PASS  mutants      2 of 2 items passed, 561 s      29 of 30 caught; control 18 of 20
    PASS  slack        42 of 42 items passed, 94 s     setup +0.006025 ns, hold +0.007357 ns
    PASS  crossings    5 of 5 items passed, 114 s
    PASS  drc          3 of 3 items passed, 600 s
    PASS  lvs          11 of 11 items passed, 594 s
    SIGNOFF PASS jute_rsp: 31 passed; not applicable: frozen, levels, faults

The bench's twelve runs took 19.8 s of simulation. The gate-level check ran them, with case ``reset_pulse``, on run
25's synthesized and final netlists.

Own checks, status 0 (the make target's whole run ended at 20:49): the floorplan check (47 items), the netlist
simulations, power (full load 11.553 mW, 16 beams 58.1%, idle 9.1%), the clock report (``clk`` mean 3.045 ns,
``aclk`` 3.651 ns at the slow corner), the views, the region check with all twelve runs of 11429db's bench, the
operand hold checks and the bus reset edge check (356 changes, all at clock edges), each with its bad case failing as
required. The figures equal run 25's, on the same database.
