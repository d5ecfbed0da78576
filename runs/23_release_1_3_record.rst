Run 23: release 1.3, second ECO round and record
================================================

Run 23 continued run 22 rather than starting again. A copy of run 22's build folder (2b32abb, synthesis to the
first ECO round from an empty folder) was given the flow of 940f3fd, whose only changes to the layout steps are
the second ECO round in the Makefile and ``flow/eco.tcl``, and its files were touched so that make took them as
current. The first round's database was kept, and ``make signed`` ran the closure check on it and the second round
as ``eco2``.

Two tries of the second round did not hold. Without the delay cell, ``repair_timing -hold`` reported
``u_rx.pin_valid/D`` repaired on placement estimates (+0.030 ns) and the routed database read -0.039 ns again. The
first two placements of the delay cell stopped the script (a cell locked off the site grid, DPL-0033, and nets
created before the incremental route left unrouted). The third round finds the misses on the routed SPEF, then
inserts the cells inside the incremental route:

::

    eco: 1 hold misses on routed parasitics given a delay cell: u_rx.pin_valid$_DFF_PN0_/D
    corner state    setup WS  setup TNS  fails   hold WS   hold TNS  fails  slew  cap  fanout
    fast   before      3.469      0.000      0    -0.039     -0.039      1     0    0       0
    fast   after       3.469      0.000      0     0.024      0.000      0     0    0       0
    eco: 10 cells added, 0 resized, 0 moved; 20 nets routed, 10 of them new

``make views`` on the signed database gave the Liberty models committed in ac4a43f (the LEF is byte-equal to release
1.2's). ``signoff run --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained,clocks,electrical,goals
--record`` passed all twelve checks and wrote ``runs/signoff.csv``: setup +0.044 ns (``u_detlist``), hold +0.024 ns
(fast, ``u_power.power_address[3]`` to ``u_map_ram1``), cell area 731,640 um2, ``power_mw`` 14.442 (SRAMs an
estimate), clock slew at typical 105.0 ps, port-register skew at most 0.254 ns (``clk``) and 0.087 ns (``aclk``) at
the slow corner. The other checks ran in run 24.
