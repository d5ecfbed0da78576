Run 20: release 1.2, release run (SIGNOFF PASS)
===============================================

Run 20 was ``make signoff SIGNOFF_FLAGS=--release`` on a42f4a1 (run 19's flow, with run 19's views and
``runs/signoff.csv`` committed and no pending row), from a clean clone with an empty build folder, beside the
specification's lock, at 8 threads. It took 107 minutes, nine of them beside a CI dry run of 8b9fa12.

Result: **SIGNOFF PASS**, 31 checks passed with the release bars (frozen, levels and faults not applicable), and the
project's own checks **status 0**. ``rebuilt`` passed on all four views (LEF and the three Liberty models) and
``record`` on all 20 figures against run 19's. The signed database has the same MD5 sum as run 19's (f7d69bb2), so
every figure of run 19's record (``19_release_1_2_record.rst``) holds for the release: cell area 733,342 um2,
``power_mw`` 14.318 (SRAMs 4.460, an estimate), worst setup +0.094 ns and hold +0.024 ns, clock slew at the typical
corner 105.5 ps, IR drop 0.440 mV; and from the own checks of this run, standard cells at full load 11.548 mW,
16 beams 6.729 mW (58.3%), idle 1.071 mW (9.3%), 98.7% of flops gated.

DRC: with the release bars and over 10,000 cells the sign-off command ran 590 of the deck's rules (its note: the
kit's extra rules were not run), all clean, in 518 s. Run 19 ran all 862 rules clean on the same database in
2,331 s. Density was not checked by the command, as in every earlier run. LVS passed 11 of 11 items, the SRAMs as
black boxes.
