Run 16: where release 1.1's area and power go
=============================================

Run 16 changed nothing. It split release 1.1's signed-off database by cell class and unit before any recovery work,
so that each fix of release 1.2 is sized from a report. The database is the one that run 14 rebuilt from an empty
build folder (MD5 49363f05, equal to run 13's), read with the sign-off command's typical-corner extraction and the
activity of run 14's ``make power`` (gate-level runs ``workload``, ``beams16`` and ``idle`` of the bench)::

   make breakdown POWER_DB=.../final.odb POWER_SPEF=.../typ_1p20V_25C.spef   (with run 14's VCDs)

``scripts/breakdown.tcl`` puts each cell in one class, in this order: filler, antenna diode, tie, clock (every
buffer, inverter and delay cell reached from ``clk`` or ``aclk`` through clock pins, and the clock gates),
sequential, hold (``hold*``), repair (the resizer's ``place*``, ``fanout*``, ``wire*``, ``max_cap*``,
``load_slew*``, ``input*``, ``output*`` and ``macro_input*`` buffers) and combinational. Flops keep their unit's
name. Every other cell takes the unit of the nearest flop or SRAM that its output reaches, so logic between two
units counts with the one downstream. Its standard-cell totals equal ``make power``'s (12.548, 7.266 and
1.085 mW) and the sign-off command's ``cell_area_um2`` (794,379 um2).

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share
     - full load (mW)
     - 16 beams (mW)
     - idle (mW)
   * - sequential
     - 5,651
     - 358,867
     - 45.2%
     - 4.849
     - 2.807
     - 0.325
   * - combinational
     - 31,783
     - 284,010
     - 35.8%
     - 2.705
     - 1.374
     - 0.004
   * - clock tree and gates
     - 2,028
     - 40,597
     - 5.1%
     - 4.139
     - 2.630
     - 0.754
   * - tie
     - 5,680
     - 41,223
     - 5.2%
     - 0
     - 0
     - 0
   * - hold
     - 1,601
     - 26,144
     - 3.3%
     - 0.098
     - 0.062
     - 0.001
   * - repair buffers
     - 5,133
     - 43,310
     - 5.5%
     - 0.756
     - 0.392
     - 0.001
   * - antenna diodes
     - 42
     - 229
     - 0.0%
     - 0
     - 0
     - 0
   * - all
     - 51,918
     - 794,379
     - 
     - 12.548
     - 7.266
     - 1.085

Fill (174,633 cells, 604,832 um2) is left out, as in ``cell_area_um2``. The classes' cells::

   masters clock: sg13g2_buf_1 141 sg13g2_buf_4 1 sg13g2_buf_8 1504 sg13g2_inv_1 232 sg13g2_inv_2 43 sg13g2_inv_4 39 sg13g2_inv_8 1 sg13g2_slgcp_1 67
   masters hold: sg13g2_dlygate4sd3_1 1601
   masters repair: sg13g2_buf_1 4232 sg13g2_buf_16 8 sg13g2_buf_2 289 sg13g2_buf_4 511 sg13g2_buf_8 93
   masters tie: sg13g2_tiehi 5008 sg13g2_tielo 672

Of the combinational cells 27,385 of 27,813 are at the smallest drive, and every flop is ``sg13g2_sdfrbpq_1`` but
three, so the logic itself leaves little to size down.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - of which tie, hold, clock (um2)
     - full load (mW)
     - 16 beams (mW)
     - idle (mW)
   * - ``u_tracker``
     - 12,603
     - 170,906
     - 6,459, 604, 5,220
     - 0.002
     - 0.002
     - 0.002
   * - ``u_beamformer``
     - 9,680
     - 149,897
     - 7,025, 1,568, 7,414
     - 9.384
     - 4.836
     - 0.002
   * - ``u_cfar``
     - 8,486
     - 144,355
     - 8,970, 327, 6,151
     - 0.011
     - 0.007
     - 0.002
   * - ``u_detlist``
     - 7,003
     - 99,656
     - 5,305, 98, 3,239
     - 0.002
     - 0.002
     - 0.001
   * - ``u_frame_ctrl``
     - 1,649
     - 38,115
     - 7, 8,050, 3,233
     - 0.372
     - 0.365
     - 0.358
   * - ``u_clutter``
     - 2,083
     - 37,669
     - 2,068, 1,159, 2,798
     - 0.537
     - 0.536
     - 0.052
   * - ``u_records``
     - 1,875
     - 23,424
     - 232, 98, 1,085
     - 0
     - 0
     - 0
   * - ``u_power``
     - 1,583
     - 23,115
     - 987, 229, 1,374
     - 0.595
     - 0.326
     - 0.023
   * - ``u_map``
     - 764
     - 21,764
     - 1,669, 1,241, 2,593
     - 0.666
     - 0.349
     - 0.027
   * - SRAM inputs (seven wrappers)
     - 2,585
     - 27,086
     - 6,527, 7,446, 338
     - 0.265
     - 0.142
     - 0
   * - ``u_regs``, ``u_axi_slave``, ``u_table_port``
     - 2,426
     - 42,163
     - 1,647, 3,511, 2,850
     - 0.256
     - 0.255
     - 0.253
   * - ``u_rx``
     - 390
     - 7,974
     - 269, 1,519, 735
     - 0.358
     - 0.356
     - 0.289
   * - synchronizers, ports, other
     - 749
     - 8,024
     - 58, 294, 3,569
     - 0.100
     - 0.090
     - 0.076

The full-load window is a snapshot of beamforming, so the beamformer takes 9.38 of the 12.55 mW (sequential 3.79,
combinational 2.58, clock 2.39, repair buffers 0.59) and the frame-gap units draw almost nothing in it. In idle the
clock is 0.754 of the 1.085 mW, most of it the part of the ``clk`` tree that runs in every cycle (the trunk to the
region gates and the flops that stay on ``clk``, 0.598 mW) and the ``aclk`` tree (0.133 mW).

What it points to
-----------------

- Tie cells, 41,223 um2: 5,008 tie-high cells each hold one flop's reset pin high. Shared eight to a cell they would
  take about 5,000 um2.
- The clock tree, 4.139 mW at full load and 40,597 um2: 1,504 of its cells are ``sg13g2_buf_8``, most of them driving
  a leaf of at most eight flops, and 315 inverters are the tree builder's balancing loads.
- Hold cells, 26,144 um2: 1,611 delay cells in the sign-off netlist (1,601 named ``hold*`` and ten of the flow's own
  at the scan and reset ports). Timed one corner and mode at a time on the sign-off extraction, with each cell taken
  out in memory and the worst path through it, 776 could go with 30 ps left at every corner and mode (793 with
  20 ps). By origin, 589 of the 1,283 cells added after the tree could go, 89 of the 182 added at global route and 98
  of the 135 added by the routed ECO. The fast corner binds most of them, the slow corner 145 at SRAM inputs, where a
  cell adds 0.6 ns. The repair log after the tree reports 400 inserted buffers, the count of its last pass, while the
  database after that stage holds 1,283, so run 10's record understates them.
- Repair buffers, 43,310 um2: nearly all serve the fanout limit of 8 on wide nets (the coefficient broadcast and the
  CFAR window among them), which the recovery keeps.
- Metal5: the only Metal5 shapes outside the SRAMs are the 4 by 0.6 um landings of the rail-to-TopMetal1 via stacks
  (2,365 on ``VDD``, 2,552 on ``VSS``). The straps over the cells that the plan once called for were never built.

Not checked here: the removal of hold cells was timed without routing the merged nets again, and the merged nets kept
only their driver side's parasitics, which reads hold low (the worst was +0.023 ns with the 30 ps set).
