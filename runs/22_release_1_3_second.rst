Run 22: release 1.3, second whole run (SIGNOFF FAIL on one hold path)
=====================================================================

Run 22 was the whole ``make signoff SIGNOFF_FLAGS=--record`` of 2b32abb, from a clean clone with an empty build
folder at 8 threads. It carried run 21's two flow fixes: the back end no longer times aresetn's test-mode path to
the AXI outputs, and the sampled bus reset's D pin hangs behind the reset delay cell.

Without the 42 unrepairable endpoints, repair after the tree met setup (WNS +0.164 ns at CTS, where run 21 read
-1.009 ns), and the ECO repaired what the routed database missed:

::

    corner state    setup WS  setup TNS  fails   hold WS   hold TNS  fails  slew  cap  fanout
    slow   before     -0.176     -0.999     11    -0.220     -1.362     24     4    1       3
    slow   after       0.044      0.000      0     0.022      0.000      0     0    0       0
    fast   before      3.470      0.000      0    -0.155     -3.157     68     0    0       3
    fast   after       3.471      0.000      0    -0.041     -0.041      1     0    0       0

One hold path came out of the ECO's routing worse than its repair had left it (+0.030 ns before routing), and
sign-off found the same path in both modes:

::

    fail hold/func/fast_1p32V_m40C: -0.039411 ns (at least 0), rx_valid to u_rx.pin_valid$_DFF_PN0_/D;
      1 of 11799 endpoints miss, by 0.03941 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.039411 ns (at least 0), rx_valid to u_rx.pin_valid$_DFF_PN0_/D;
      1 of 11800 endpoints miss, by 0.03941 ns in all

Setup passed in both modes at every corner, and so did the shift hold at the sampled bus reset. The fix is a second
ECO round (1da4b46): the signed step checks the first round's database as well and runs the ECO script on it once
more when it still misses a bar, as flow variant ``eco2``.
