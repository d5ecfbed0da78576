Run 02: first placement and the long adds
==========================================

The first placement of the full two-lane design (RTL of commit 6eb9938 with the flow of fac183b, 8 threads)
closed the floorplan and the early sign-off checks but missed 115 MHz at the slow corner in mode ``func``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - logic cells
     - die (um)
     - utilization
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - 02
     - 6eb9938
     - 36,354
     - 1870.08 x 1171.80
     - 56.2%
     - -0.77
     - -7.40
     - 44
   * - 03
     - d9c1e4f
     - 36,747
     - 1878.24 x 1175.58
     - 56.2%
     - +0.09
     - 0
     - 0

The worst paths were arithmetic carry chains, 36 to 45 cells deep::

   u_cfar.window[0][33] -> u_cfar.row_sum[0][32]   45 cells   arrival 8.87  required 8.10  slack -0.77
   u_cfar.quad_sum[0][33]                                                                slack -0.13
   u_tracker.best_distance[*]                      38 cells                              slack -0.16
   rx_valid (port) -> u_frame_ctrl.frame_count[15]                                       slack -0.15

The flow maps adders to Kogge-Stone trees, but the area-mode ABC script rebuilds them as near-ripple chains, so a
plain two-operand 37-bit add (``u_cfar.training``) was already 42 cells deep. The CFAR row sum added three 34-bit
words in one stage. We split every CFAR sum into a low half of 19 bits and a high half added one cycle later with
the carry registered, grew the four-row total one row a stage, made the tracker compare the beam square against a
margin stored with the range square, and moved the frame acceptance and the configuration copy behind the west
input flops, which the plan had asked for from the start. The search takes one cycle more (gap 3,424 cycles in the
bench, against 3,423).

Run 03 then met setup at placement, with 0.09 ns to spare and no failing endpoint (slow corner, ideal clocks,
placement parasitics). Its hold slack was -0.86 ns, on the coefficient RAM's data pins, whose Liberty hold time at
the slow corner is 0.86 ns. Hold is repaired after the clock tree.

Run 03 also showed 5,604 slew violations. Every one was on the scan-enable net, which reached about 5,500 scan
flops unbuffered (slew 125 ns at ``SCE``). The functional SDC held ``scan_en`` and ``test_mode`` constant by case
analysis, and the resizer leaves constant nets alone. Run 04 (next record) lets the back end read the SDC with the
test pins free.
