Run 27: release 1.4 from an empty build folder (SIGNOFF PASS)
=============================================================

Run 27 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 7e6d962, the release commit, with an empty
build folder and 8 threads, started beside run 26. It repeated run 25's flow step for step: the same closure misses,
the same two ECO rounds (237 and 43 cells added), and a signed database and netlist with the same MD5 sums as run
25's (``6_final.odb`` 38313ccfbd79..., ``6_final.v`` aceacd521f97...). The SPEF differs from run 25's only in its
date line; the GDS differs in 1,626 bytes, which were not examined beyond the sign-off command's DRC and LVS, both
clean on it.

Result: **SIGNOFF PASS**, 31 checks passed with the release bars, frozen, levels and faults not applicable;
``rebuilt`` 4 of 4 and ``record`` 20 of 20. The signed database was ready at 20:25, 67 minutes after the start, and
the sign-off command finished at 20:40 (DRC 590 rules, 551 s). Setup +0.006 ns, hold +0.007 ns, ``power_mw``
14.332, the bench's twelve runs 15.4 s of simulation.

Own checks, status 0 (the make target's whole run ended at 21:56): the floorplan check, the netlist simulations,
power, the clock report, the views, the region check with all twelve runs, the operand hold checks and the bus reset
edge check, each with its bad case failing as required.
