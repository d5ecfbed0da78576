Run 13: the 1.1 ECO on the released database, recorded
=======================================================

Run 13 built the release 1.1 ECO database from run 12's signed-off 1.0 database (the one that release 1.0 hands
over, MD5 d27fba26) with the ECO script of commit 709b51e, and ran the ECO configuration's sign-off with
``--record`` and our own scripts on it. It gave **SIGNOFF PASS** for ``jute_rsp-eco1`` and the figures that
``runs/signoff.csv`` now records under that name. The ECO was run three times on the way there, and the first two
taught the script two things.

What the first runs found
-------------------------

The resizer's hold repair with the flow's margin of 0.1 ns also buffered released paths whose hold slack lay
between 0.072 and 0.1 ns. The released design's worst hold slack at sign-off is +0.072 ns, so the ECO repairs with
a margin of 0.05 ns, and then only the new path from ``event_detections_dropped`` to ``IRQ_STATUS[3]`` needed a
delay cell (one ``sg13g2_dlygate4sd3_1``).

``repair_antennas`` legalizes its diodes with the detailed placer, which found no room among the fill and stopped
(DPL-0036 on eight diodes). The script now places a diode beside every gate input of a net that breaks the rule,
in the fill like the other new cells, and routes that net again. In the second run this showed that a new flop's
scan enable had been taken straight from the ``scan_en`` pin's net, whose buffer tree the copy search had walked up
to the port. Port nets are no longer copies.

The ECO
-------

From the ECO log of the third run (8 threads, 30.7 minutes)::

   eco1: 37 cells of logic
   eco1: eco1_copy_buffer_0 on list_count\[3\] takes over u_detlist.power\[9\]\[28\]$_DFFE_PP_/SCD
   ... six such buffers, on list_count[1] to [3], register_write_address[3], register_write_data[3], insert_valid
   eco1: u_detlist.dropped$_DFFE_PN0P_ on clknet_leaf_25_u_detlist.gated_clk (u_detlist.u_gate.u_gate)
   eco1: u_frame_ctrl.dropped_hold$_DFF_PN0_ on clknet_3_3_0_clk_regs (clk)
   eco1: u_frame_ctrl.event_detections_dropped$_DFF_PN0_ on clknet_3_4_0_clk_regs (clk)
   eco1: u_regs.irq_status[3]$_DFF_PN0_ on clknet_2_0__leaf_aclk_regs (aclk)
   eco1: u_regs.irq_enable[3]$_SDFF_PN0_ on clknet_5_13__leaf_u_regs.config_clk (u_regs.u_config_gate.u_gate)
   eco1: 211 fill cells removed under 49 new cells, 18 put back beside them
   eco1: repair cell hold19380 (sg13g2_dlygate4sd3_1) on net19378 placed 9.6 um from the resizer's place
   eco1: diodes on register_write_strobe\[0\]
   eco1: 69 cells added and 8 diodes in 1 antenna rounds, 232 fill cells removed; 112 nets routed, 50 of them new

The new cells lie a median 8.5 um from the middle of what they connect. The three flops that went furthest, 76 to
85 um, are the widest cells and found no run of fill wide enough nearer their neighbours. Detailed routing of the
112 nets began with 968 violations where new cells and wires met existing wires, and ended with none. The timing
that the script measured on its own extraction (sign-off's corners and wire scaling)::

   corner state      setup WS  setup TNS  fails   hold WS   hold TNS  fails
   slow   before        0.021      0.000      0     0.104      0.000      0
   slow   inserted      0.021      0.000      0    -0.270     -0.334      2
   slow   after         0.019      0.000      0     0.112      0.000      0
   fast   before        3.553      0.000      0     0.072      0.000      0
   fast   inserted      3.553      0.000      0    -0.292     -0.527      3
   fast   after         3.553      0.000      0     0.072      0.000      0

"inserted" is the netlist with the change placed and before hold repair, on placement estimates for the new nets.
The setup path at the slow corner is the released one (``u_tracker.half`` to ``mac_b[7]``), 2 ps worse because
the router moved pieces of its wires.

Sign-off (recorded)
-------------------

The views came out with a LEF byte-equal to 1.0's and new Liberty models, now in ``views/eco1``. The sign-off
command then ran from 21:18 to 23:02::

   PASS  frozen       6 of 6 items passed, 485 s
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  lvs          11 of 11 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 6258 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jute_rsp-eco1: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - release 1.1 (run 13)
   * - worst setup slack (ns)
     - +0.021
     - +0.019 (``func``, slow, the same tracker path)
   * - worst hold slack (ns)
     - +0.072
     - +0.072 (fast)
   * - synthesized cells, logic cells, registers
     - 46,949, 37,419, 5,646
     - 47,351, 37,563, 5,651 (the patched RTL synthesized afresh; registers counted in the final netlist)
   * - placed cells, cell area (um2)
     - 51,860, 793,600
     - 51,918, 794,379
   * - wire length (um), vias
     - 2,370,540, 331,461
     - 2,380,140, 332,230
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 50, 0, 0, 0; 438 (goals 86, 0, 0, 0; 1,100)
   * - power at the sign-off workload (mW)
     - 15.157
     - 15.174, of which the SRAMs 4.451 (typical SRAM model: an estimate)
   * - IR drop
     - 0.374 mV
     - 0.374 mV, 0.031%
   * - DRC, LVS
     - clean, 862 rules
     - clean, 862 rules
   * - line and branch coverage, mutants (all, control)
     - 100%, 98.6%; 28 of 30, 18 of 20
     - 100% (1,205 lines), 98.7% (442 of 448); 28 of 30, 18 of 20

The four surviving mutants are the four that survive on 1.0 (Verification, section Coverage and mutants). The
equivalence check proved all 5,655 register next states, 136 outputs and 1,336 SRAM inputs of the final netlist
equal to the patched synthesis, in functional mode. The ``rtl`` check, against the patched RTL, left 31 of 18,560
compare points to 20,000 random cycles, the first named being the products of the beamformer's lane 0. The
gate-level check ran all eleven bench runs on the patched synthesis and on the ECO's final netlist from three
random starts and from all ones, and all passed.

Our own scripts
---------------

``make eco1_own_checks`` ran the patched copy's scripts on the ECO database. All passed but the floorplan check,
which stopped at once: it reads the specification's limits from ``signoff/`` beside its scripts, and the copy had
none. Commit d0fb352 copies the folder in, and the check then passed on the same database (47 items, chains of 764,
763, 763, 763, 764, 765, 763 and 306 flops, 5,651 scan flops) with its moved-pin case failing as it must.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``netsim``, ``netsim_cases``
     - scan shift through all eight chains (5,651 flops), no unknown control output after both resets, latency
       6; each bad netlist failed
   * - ``power``, ``power_case``
     - full load 12.548 mW, 16 beams 7.266 mW (57.9%), idle 1.085 mW (8.6%), 98.7% of flops gated (5,576 of
       5,651); the clock-only case failed
   * - ``clock_report``, ``clock_report_case``
     - 56.46% of the core less the SRAMs and keep-outs (60.05% with every cell), ``clk`` mean 3.004 ns, ``aclk``
       3.483 ns, ``rx_`` registers +0.339 ns from the mean; the delayed tree case failed
   * - ``region_check``, ``region_check_case``
     - all eleven bench runs equal with the region gates held open and gated, ``detections_dropped`` among them;
       the cut region case failed
   * - ``operand_hold``
     - every run of the patched bench kept its operands, and each of the five reloading copies was caught

The three new ungated flops (the two event flops of the frame controller and ``IRQ_STATUS[3]``) are on ``clk`` and
``aclk`` as their neighbours are, so the gated share stays at 98.7%.
