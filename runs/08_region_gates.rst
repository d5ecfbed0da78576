Run 08: region clock gates through make signoff
===============================================

Run 08 is ``make signoff`` from a clean checkout of commit 0be23de. Against run 07 it has the second level of clock
gating (four region gates at the clock entry ahead of the unit gates, enables formed in the frame controller), the
``rx_`` data and bus copies gated by their valids, host reads of the coefficient table in flops of their own, the
CFAR threshold sum and the tracker's ``reduced`` rows at the widths synthesis keeps, the clock fanout repair with its
stop, a buffer at the keep-out edge on every SRAM input, the balancing chains moved behind the gates they feed, and
the hand-off views built ahead of sign-off. Synthesis to GDS took 1 hour 36 minutes with 8 threads: global
placement 6 minutes, tree 4, global route 9, detailed route 61 (clean after 17 iterations, then the antenna
rounds).

Power
-----

The region gates met both power targets on the routed design (``make power``, typical corner, the flow's SPEF):

.. list-table::
   :header-rows: 1

   * - activity
     - run 07 (mW)
     - run 08 (mW)
     - run 08 against full load
   * - full load (``workload``)
     - 14.529
     - 12.591
     - 100%
   * - 16 beams (``beams16``)
     - 9.385
     - 7.298
     - 58.0% (at most 60%)
   * - idle
     - 3.738
     - 1.106
     - 8.8% (at most 15%)
   * - clock tree that runs in every cycle
     - 2.643 (``clk`` trunk 2.440)
     - 0.786 (``clk`` trunk 0.651, ``aclk`` trunk 0.114)
     -

Flops behind a gate went from 97.6% to 98.7% (72 on the trunks, 5,646 in all). At the tree of the first
region-gated placement, with estimated parasitics, the same script had given 7.0% and 56.8%, so routing moved each
ratio by about 1.5 points, as the plan allowed for.

Clock balance
-------------

The misses of this run come from the tree. The tree builder balanced every branch up to the latest, about 4.1 ns
at the slow corner, so it put a chain of 24 ``sg13g2_buf_1`` ahead of the flops on the ``clk`` trunk, while the mean
register arrival was 3.06 ns (``make clock_report``). ``aclk``, built apart, came to 1.00 ns. Three consequences
showed in sign-off:

::

   fail setup/func/slow_1p08V_125C: -1.6326 ns (at least 0), u_table_port.acknowledge_error$_DFF_P_/Q to
        u_axi_slave.s_axi_rdata[30]$_DFF_PN0_/D; 54 of 11780 endpoints miss, by 42.62 ns in all
   fail hold/func/slow_1p08V_125C: -0.23915 ns (at least 0), u_tracker.upper_sum[11]$_DFF_P_/Q to
        u_frame_ctrl.frame_scale[5]$_DFFE_PN0P_/SCD; 17 of 11786 endpoints miss, by 2.492 ns in all
   fail removal/shift/slow_1p08V_125C: -0.43911 ns (at least 0), rst_n to u_core_reset_sync.stage2$_DFF_PN0_/RESET_B
   fail port_skew/func/slow_1p08V_125C/clk: 0.8888 ns (at most 0.5), u_rx.pin_sof$_DFF_P_/CLK at 4.078, mean 3.19

The paths between the clocks run from the table port's ``clk`` half, 3 ns late against ``aclk``, into the bus side,
and back from the held access into the SRAM pins, where hold repair had already put 3.8 ns of delay cells. The
``rx_`` port registers sat 0.88 ns after the mean. The hold misses in both modes are scan and data paths between the
late trunk flops and the regions.

Commit 5ddb2bf adds ``flow/clock_balance.tcl`` after the chains are moved: every chain, from the root outwards, is
cut back by the stages by which its registers come after the mean, and ``aclk`` gets a chain of ``sg13g2_buf_1`` at
its pin up to the ``clk`` mean. From run 08's placement (run 10) it gave, with estimated parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 10
   * - ``clk`` register mean, slow (ns)
     - 3.53
     - 3.58
   * - ``aclk`` register mean, slow (ns)
     - 1.1
     - 3.59
   * - ``rx_`` / ``cr_`` / ``rec_`` port registers (ns)
     - 3.6 to 3.9 / 2.9 to 3.0 / 3.0 (routed)
     - 3.64 to 3.73 / 3.43 to 3.58 / 3.66 to 3.68
   * - hold buffers at the tree
     - 1,020 (2,136 on the trial placement)
     - 400
   * - setup / hold after the tree (ns)
     - +0.13 / +0.10
     - +0.25 / +0.11

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 25 checks passed, DRC (84 minutes, no marker), LVS, routing, IR drop and the
RTL check among them::

   SIGNOFF FAIL jute_rsp (not signed off): 25 passed; failed: slack, clocks, electrical; open: rebuilt, record;
   not applicable: lock, frozen, levels, faults

The lock check had nothing to compare in the clean checkout's folder. Passed in run 08: design, size, bench (10 runs), coverage, mutants, gatesim, equivalence, rtl (every register
paired, nothing under ``[[retimed]]``), structure, crossings, placement, macros, grid, antenna, routing, IR drop,
parasitics, corners, constraints, exceptions, sdc, power, LVS and DRC. The hand-off LEF
built from this run equals the committed one, the Liberty models do not (they are run 07's, pending row). Two
electrical items are new: a data net at 2.56 ns against its 2.507 ns slew limit (``place14165``) and a CFAR flop
output at 303 fF against 300 fF, antenna diodes counted. Both are the repair's to fix and are what the ECO stage is
for (run 09), which is not yet part of ``make signoff``.

``make signoff`` then ran our own scripts in the checkout: the floorplan and scan check passed 47 of 47, the
netlist simulations, power and the clock report passed, and each bad case failed as it should (the delayed clock
tree at a mean of 4.239 ns against the 4.0 ns bar). The region check compared every net of the bench runs with
the region gates held open and gated, and the runs finished when this record was written were all equal. The same scripts were also run beside sign-off
on run 08's database: ``make power`` met (above), ``make netsim`` passed (scan
shift through all eight chains with 5,646 flops, no unknown control output after reset, every ``cr_`` bit at 6
cycles), and ``make clock_report`` passed its own bars (mean 3.06 ns against 4.0 ns, utilization within 70%) while
reporting the ``rx_`` offset of +0.88 ns that sign-off fails.
