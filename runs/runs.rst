Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner in mode ``func``, hold the
worst hold slack. For routed runs they come from the sign-off command on extracted parasitics, for placed runs from
the flow's own report (ideal clocks, placement parasitics). Area is the standard-cell area placed, SRAMs and fill
excluded. Records of each run are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - b90eb3f
     - synthesis, ``LANES`` 4 and 2
     - 
     - 
     - 
     - 
     - 
     - 1,029,718 and 624,581
     - 01_trial_synthesis.rst
   * - 02
     - 6eb9938
     - detailed placement
     - -0.77
     - -7.40
     - 
     - 
     - 
     - 
     - 02_placement_timing.rst
   * - 03
     - d9c1e4f
     - detailed placement
     - +0.09
     - 0
     - -0.86
     - 
     - 
     - 704,787
     - 02_placement_timing.rst
   * - 04
     - f78d518
     - detailed placement
     - +0.34
     - 0
     - -0.88
     - 
     - 
     - 711,056
     - 03_test_pins.rst
   * - 05
     - f78d518
     - routed, GDS; sign-off timing and layout
     - -0.65
     - -40.34
     - -0.11
     - 0
     - 0 (router)
     - 807,909
     - 05_first_route.rst
   * - 06
     - 830ff44
     - GDS; first whole ``make signoff``
     - -0.27
     - -0.74
     - met
     - 0
     - 0 (router and decks)
     - 782,391
     - 06_first_signoff.rst
   * - 07
     - 4615570
     - GDS; ``make signoff`` on the frozen RTL
     - -0.009
     - -0.009
     - met
     - 0
     - 0 (router and decks)
     - 790,099
     - 07_frozen_rtl.rst
   * - 08
     - 0be23de
     - GDS; ``make signoff`` with the region clock gates
     - -1.63
     - -42.62
     - -0.24
     - 0
     - 0 (router and decks)
     - 809,772
     - 08_region_gates.rst
   * - 09
     - 30c7189
     - incremental ECO on run 07's routed database
     - +0.002
     - 0
     - +0.036
     - 0
     - 0 (router and decks)
     - 790,099 and the ECO's cells
     - 09_eco_on_run07.rst
   * - 10
     - 5ddb2bf
     - run 08's placement through tree, route and final report; sign-off not run
     - +0.022
     - 0
     - -0.055 (fast)
     - 0
     - 0 (router)
     - 
     - 10_clock_balance.rst
   * - 11
     - 40dfe02
     - GDS and ECO; ``make signoff`` stopped in DRC (stale Liberty views and pending rows)
     - +0.021
     - 0
     - +0.072
     - 0
     - 0 (router)
     - 793,600
     - 11_signed.rst
   * - 12
     - 43b1269
     - GDS and ECO; ``make signoff`` recorded (SIGNOFF PASS), then ``--release`` of adac671 (SIGNOFF PASS)
     - +0.021
     - 0
     - +0.072
     - 0
     - 0 (router and decks)
     - 793,600
     - 12_release.rst
   * - 13
     - 709b51e
     - release 1.1 ECO on run 12's signed-off database; ``jute_rsp-eco1`` recorded (SIGNOFF PASS)
     - +0.019
     - 0
     - +0.072
     - 0
     - 0 (router and decks)
     - 794,379
     - 13_eco1_record.rst
   * - 14
     - ba55f3d, f737dda
     - from an empty build: 1.0 ``make signoff --release`` (SIGNOFF PASS), then the 1.1 ECO and ``make eco1_signoff --release`` (SIGNOFF PASS)
     - +0.019
     - 0
     - +0.072
     - 0
     - 0 (router and decks)
     - 794,379
     - 14_clean_releases.rst
   * - 15
     - 14b5ee4
     - no layout: release 1.1 as source, the bench completed; front-end sign-off, RTL checks and CI placement
     - +0.36
     - 0
     - 
     - 
     - 
     - 
     - 15_source_1_1.rst
   * - 16
     - 49363f05 (1.1's database)
     - no run: release 1.1's signed-off database split by cell class and unit, area and power
     - 
     - 
     - 
     - 
     - 
     - 794,379
     - 16_recovery_diagnosis.rst
   * - 17
     - 8e8d90f
     - release 1.2's first whole run: shared ties, hold margins, clock tree; SIGNOFF FAIL on clock slew at typ
     - +0.046
     - 0
     - +0.032
     - 0
     - clean
     - 732,524
     - 17_release_1_2_first.rst
   * - 18
     - 1adf6e9
     - release 1.2's second whole run: far clock sinks; SIGNOFF OPEN (rebuilt), own clock report failed on a
       loadless branch buffer
     - +0.066
     - 0
     - +0.011
     - 0
     - clean
     - 733,141
     - 18_release_1_2_second.rst
   * - 19
     - 87533cb
     - release 1.2's record run: SIGNOFF OPEN on rebuilt alone, own checks status 0; views committed in a42f4a1
     - +0.094
     - 0
     - +0.024
     - 0
     - clean
     - 733,342
     - 19_release_1_2_record.rst
   * - 20
     - a42f4a1
     - release 1.2's release run, clean clone and empty build: SIGNOFF PASS with the release bars, own checks
       status 0; database equal to run 19's
     - +0.094
     - 0
     - +0.024
     - 0
     - clean
     - 733,342
     - 20_release_1_2.rst
   * - 21
     - d1c6cda
     - release 1.3's first whole run: SIGNOFF FAIL on slack (tracker setup, shift hold at the sampled bus reset)
     - -0.188
     - -1.601
     - -0.008
     - 0
     - clean
     - 733,690
     - 21_release_1_3_first.rst
   * - 22
     - 2b32abb
     - release 1.3's second whole run: SIGNOFF FAIL on one fast hold path (``rx_valid`` to ``u_rx.pin_valid``)
     - +0.044
     - 0
     - -0.039
     - 0
     - clean
     - 731,468
     - 22_release_1_3_second.rst
   * - 23
     - 940f3fd
     - run 22's build with the second ECO round: views and ``runs/signoff.csv`` recorded (checks of the record only)
     - +0.044
     - 0
     - +0.024
     - 0
     - 
     - 731,640
     - 23_release_1_3_record.rst
   * - 24
     - ac4a43f
     - release 1.3's release run in run 23's build (``make -o signed``): SIGNOFF PASS with the release bars
     - +0.044
     - 0
     - +0.024
     - 0
     - clean (590 rules)
     - 731,640
     - 24_release_1_3.rst
   * - 25
     - 40e9c80
     - release 1.4's whole run from an empty build folder, both ECO rounds, ``--record``: SIGNOFF FAIL on
       ``rebuilt`` alone (the views it was about to commit)
     - +0.006
     - 0
     - +0.007
     - 0
     - clean
     - 735,630
     - 25_release_1_4_record.rst
   * - 26
     - 7e6d962
     - release 1.4's release run in run 25's build (``make -o signed``): SIGNOFF PASS with the release bars, own
       checks status 0
     - +0.006
     - 0
     - +0.007
     - 0
     - clean (590 rules)
     - 735,630
     - 26_release_1_4.rst
   * - 27
     - 7e6d962
     - release 1.4's release run from an empty build folder: SIGNOFF PASS, own checks status 0, the same signed
       database as run 25
     - +0.006
     - 0
     - +0.007
     - 0
     - clean (590 rules)
     - 735,630
     - 27_release_1_4_clean.rst
   * - 28
     - ffa4746, ECO rounds redone with 6d30df8 and 2d06f37
     - release 1.5's whole run from an empty build folder; second ECO round stopped on a dont-touch net, then a
       setup miss of -0.039 ns after it, repaired by a third round; SIGNOFF FAIL on ``rebuilt`` alone (the views it
       was about to commit)
     - +0.143
     - 0
     - +0.030
     - 0
     - clean
     - 735,612
     - 28_release_1_5_record.rst
   * - 29
     - d04e187
     - release 1.5's release run in run 28's build (``make -o signed``): SIGNOFF PASS with the release bars
     - +0.143
     - 0
     - +0.030
     - 0
     - clean (590 rules)
     - 735,612
     - 29_release_1_5.rst
   * - 30
     - f8479e2, signed off on 7cd7170
     - release 1.5 from an empty build folder in one pass: SIGNOFF PASS with the release bars, the same signed
       database as run 28
     - +0.143
     - 0
     - +0.030
     - 0
     - clean (590 rules)
     - 735,612
     - 30_release_1_5_clean.rst
   * - 31
     - 4cf8e8c
     - ``make signoff`` from a clean clone and an empty build folder on another machine: the same signed database
       as run 28, SIGNOFF PASS; own checks status 1 on the idle goal alone, every other ``FAIL`` line a bad case's
     - +0.143
     - 0
     - +0.030
     - 0
     - clean (862 rules)
     - 735,612
     - 31_signoff_clean.rst
   * - 32
     - ecb5f35
     - ``make -o signed signoff`` on run 31's signed database with the present own checks: each part in a make of
       its own, bad cases printed as such, the last lines naming the failed parts
     - +0.143
     - 0
     - +0.030
     - 0
     - clean (862 rules)
     - 735,612
     - 32_own_checks_output.rst
