Run 21: release 1.3, first whole run (SIGNOFF FAIL on slack)
=============================================================

Run 21 was the whole ``make signoff SIGNOFF_FLAGS=--record`` of d1c6cda, release 1.3's RTL repairs on release 1.2's
flow, from a clean clone with an empty build folder at 8 threads. Synthesis to the routed database took 70 minutes
and the ECO 23 more.

Sign-off failed ``slack`` on two items, besides ``rebuilt``, which holds the committed 1.2 views against the new
ones and was expected to fail:

::

    fail setup/func/slow_1p08V_125C: -0.18838 ns (at least 0), u_tracker.add_step[0]$_DFF_PN0_/Q to
      u_tracker.add_result[62]$_DFF_P_/D; 21 of 11794 endpoints miss, by 1.601 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.008377 ns (at least 0), aresetn to u_bus_reset_sync.stage1$_DFF_P_/D;
      1 of 11800 endpoints miss, by 0.008377 ns in all

The tracker paths were repairable, and the flow left them. The back end reads ``constraints/func.sdc`` with the test
pins free, so that it buffers the bypass nets and repairs shift hold. With the bus reset's new hold gates, aresetn
then reaches every AXI output and ``irq`` through the test-mode bypass of ``rsp_reset_sync``, against the
functional bound of 8.695 ns and the outputs' budget of 8.7 ns. Those 42 endpoints read -1.1 ns in every stage
(CTS: WNS -1.009 ns at ``s_axi_rdata[25]``), and each repair spent its passes on them. The ECO check then found the
tracker paths at -0.16 ns, and the ECO's ``repair_timing`` ended with RSZ-0062 after resizing 9 cells:

::

    corner state    setup WS  setup TNS  fails   hold WS   hold TNS  fails  slew  cap  fanout
    slow   before     -1.123    -44.527     63    -0.139     -0.667     18     3    0       4
    slow   after      -1.111    -43.884     61     0.049      0.000      0     0    0       1

The path exists only in mode shift, which sign-off times with its own budgets. ``func.sdc`` now sets aresetn to the
AXI outputs and ``irq`` false only when the test pins are free (2b32abb); sign-off and our own reports read the file
with the case analysis and do not see the exception.

The shift hold miss is the new first flop of ``rsp_reset_sync_clocked``, which takes aresetn on its D pin. The
tester drives aresetn at the mean clock arrival, and that flop is clocked later, as the other synchronizers' reset
pins are, which the scan step already feeds through a delay cell. Its D pin now hangs behind the same cell
(2b32abb: three pins for aresetn).

Every other check that ran passed, among them ``crossings`` with the separate ``aresetn`` row, ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``bench``, ``coverage``, ``mutants`` (29 of 30, 18 of 20), ``electrical``, ``clocks``,
``ir`` and ``lvs``.
DRC ran all 862 rules of the deck with no marker (5,408 s, beside run 22).

The project's own checks gave status 1, on two of our scripts rather than the design. The floorplan check's
``check_setup -unconstrained_endpoints`` listed ``u_bus_reset_sync.stage1/D``, whose only path starts at aresetn
under the reset's maximum delay, which the sign-off command's ``constrained`` check had accepted. The reset bad case
of the netlist simulations cut the reset of the flop driving ``s_axi_bvalid``, which now comes through a hold gate,
and the edit script refused it. Both were mended in a79dcf7 (the floorplan check counts an endpoint with a timed
path as constrained, with a new bad case that drops the maximum delay; the reset bad case cuts ``rec_valid``'s
flop) and checked on this run's signed database.

Figures (sign-off's report): ``cell_area_um2`` 733,690, ``power_mw`` 14.376 (SRAMs an estimate), wire length
2,447,700 um, 46,970 cells from synthesis, 25,620 timed endpoints, 22 excepted.
