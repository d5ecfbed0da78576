Run 24: release 1.3, release run (SIGNOFF PASS)
===============================================

Run 24 was ``make -o signed signoff SIGNOFF_FLAGS=--release`` on ac4a43f, the release commit, in a copy of run 23's
build folder. ``-o signed`` kept make from remaking the signed database, whose layout steps' inputs equal
ac4a43f's; a first attempt without it began to redo the final report of the routed database and was stopped.
``make views`` rebuilt the views from the signed database, and the sign-off command ran every check.

Result: **SIGNOFF PASS**, 31 checks passed with the release bars, frozen, levels and faults not applicable;
``rebuilt`` 4 of 4 (the committed views equal the rebuilt ones) and ``record`` 20 of 20. DRC ran 590 rules, since
the command leaves the kit's extra rules out of a release of over 10,000 cells (1,190 s). Setup +0.044 ns, hold
+0.024 ns, IR drop 0.355 mV (0.030%), LVS 11 of 11.

Own checks that finished: floorplan check 47 items (utilization 52.01% less SRAMs and keep-outs), netlist
simulations and their bad cases, power (full load 11.679 mW, 16 beams 58.0%, idle 1.040 mW and 8.9%), clock report
(``clk`` mean 3.065 ns, ``aclk`` 3.665 ns at the slow corner), views and their bad cases. The region check, operand
hold checks and bus reset edge check were still running on the RTL when the work stopped; all passed on c53ec83, the
same RTL.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ac4a43f in 24.6 minutes, niced beside this run.
