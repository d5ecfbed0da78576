Run 04: scan enable buffered in the back end
=============================================

Run 03 left the scan-enable net unbuffered: 5,604 slew violations, all at ``SCE`` pins, 125 ns of slew. The
functional SDC held ``scan_en`` and ``test_mode`` constant by case analysis, and the resizer does not repair a
constant net. We now let the back end read the functional SDC with ``SDC_TEST_PINS=free``, so that the scan-enable
and reset-bypass nets are buffered like any other and shift hold is repaired. Sign-off and our own reports read the
same file without that setting and keep the case analysis.

Freeing the pins showed two faults. The scan stitcher had a shortcut for a port that already drives a buffer, never
used before because ``buffer_ports`` had skipped the constant pins. A bracket short in it returned nothing, and the
stitch stopped::

   Error: global_place.tcl, 78 Wrong number or type of arguments for overloaded function 'dbITerm_connect'.
   "[$inst findITerm SCE] connect $scan_enable"

And the ``scan_out`` ports, now timed in the back end, carried the shift budget of 8.7 ns against the 8.695 ns core
period::

   Endpoint: scan_out[1] (output port clocked by clk)
                                 -2.74   slack (VIOLATED)

The back end now gives the scan ports 1.9 ns, the share of the period that shift's 8.7 ns is of its 40 ns, while
sign-off keeps 8.7 ns in both modes. A first try with 1.9 ns for sign-off too failed the early check, since no
locked budget gives that figure::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   (the SDC has [0, 1.9] ns as written at slow_1p08V_125C)

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - slew violations
     - cell area (um2)
     - utilization
   * - 03
     - d9c1e4f
     - +0.09
     - 0
     - -0.86
     - 5,604
     - 704,787
     - 56.2%
   * - 04
     - f78d518
     - +0.34
     - 0
     - -0.88
     - 0
     - 711,056
     - 56.5%

Run 04's figures are from the flow's report, and the same with the case analysis of ``func`` applied in a session of
our own (slow corner, placement parasitics, ideal clocks). The worst setup path ends at ``u_rx.snapshot[5]``
(+0.34 ns). The hold misses sit on SRAM inputs, whose hold time at the slow corner is 0.86 ns, and are left to the
repair after the clock tree.
