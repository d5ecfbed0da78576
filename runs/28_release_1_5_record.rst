Run 28: release 1.5, whole run and record
=========================================

Run 28 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ffa4746, the table port repair, with an
empty build folder and 8 threads. Synthesis gave 46,985 cells, and the steps to the routed database took 60 minutes.
The closure check missed on the routed database, as in runs 19 and 25, and the ECO rounds then needed two repairs
of the flow, so the run went on three times in the same build folder, the routed database untouched:

::

    eco check slow: setup 0.201 ns (0), hold -0.030 ns (8), slew 0, capacitance 0, fanout 3
    eco check fast: setup 3.552 ns (0), hold -0.086 ns (59), slew 0, capacitance 0, fanout 3
    eco: 190 cells added, 0 resized, 0 moved; 379 nets routed, 190 of them new
    eco check slow: setup -0.002 ns (1), hold 0.031 ns (0), slew 0, capacitance 0, fanout 2
    eco check fast: setup 3.550 ns (0), hold -0.010 ns (1), slew 0, capacitance 0, fanout 2
    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_map_ram2.u_sram/A_DIN[1]'

The second round gives each fast-corner hold miss on the routed parasitics a delay cell ahead of its pin, and the
one miss left sat on an SRAM input whose net, from its buffer at the keep-out edge, is dont-touch. In 6d30df8 the
delay cell goes ahead of that buffer instead. With it the second round ran:

::

    eco: 1 hold misses on routed parasitics given a delay cell: u_map_ram2.u_sram/A_DIN[1]
    eco: 10 cells added, 1 resized, 0 moved; 22 nets routed, 10 of them new
    fail setup/func/slow_1p08V_125C: -0.038504 ns (at least 0), u_map.update2_bank[0]$_DFF_P_/Q to
      u_map_ram0.u_sram/A_DIN[27]; 1 of 11802 endpoints miss, by 0.0385 ns in all

The round's resizer left that path at +0.005 ns on its placement estimate of the nets that it changed, and routed
it read -0.040 ns in the round's own report and at sign-off. We stopped that sign-off run. In 2d06f37 the signed
recipe checks the second round's result and runs a third round, the same script with 0.05 ns of setup margin, where
it still misses a bar:

::

    eco check slow: setup -0.039 ns (1), hold 0.076 ns (0), slew 0, capacitance 0, fanout 0
    eco check fast: setup 3.550 ns (0), hold 0.011 ns (0), slew 0, capacitance 0, fanout 0
    eco: 2 cells added, 1 resized, 0 moved; 10 nets routed, 2 of them new

The resizer put the path at +0.157 ns, and sign-off measured +0.143 ns. The third round's database is signed.

Result: **SIGNOFF FAIL** on ``rebuilt`` alone, whose three Liberty models were the ones this run was about to
commit (the LEF is byte-equal to release 1.4's); 29 checks passed, frozen, levels, faults and record not
applicable. The sign-off command ran from 00:52 to 01:37, DRC with all 862 rules taking 2,690 s. The run wrote
``runs/signoff.csv``, committed with the views in d04e187.

::

    PASS  slack        42 of 42 items passed, 115 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 470 s     29 of 30 caught; control 18 of 20
    PASS  coverage     3 of 3 items passed, 287 s     lines 100 %, 1213 of 1213; branches 98.69 %
    PASS  lvs          11 of 11 items passed, 511 s
    PASS  drc          3 of 3 items passed, 2690 s
    SIGNOFF FAIL jute_rsp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (runs 25 to 27)
     - run 28
   * - worst setup (slow)
     - +0.006 ns (``u_detlist``)
     - +0.143 ns (``u_map.update2_bank[1]`` to ``u_map_ram0`` ``A_DIN[27]``)
   * - worst hold (fast)
     - +0.007 ns
     - +0.030 ns (``u_map_ram2`` ``A_DIN[3]``)
   * - cell area
     - 735,630 um2
     - 735,612 um2
   * - ``power_mw`` (SRAMs an estimate)
     - 14.332
     - 14.464
   * - standard cells at full load, 16 beams, idle (``make power``)
     - 11.553 mW, 58.1%, 9.1% (1.051 mW)
     - 11.689 mW, 58.5% (6.835 mW), 10.1% (1.176 mW)
   * - flops behind clock gates
     - 98.6% (5,576 of 5,653)
     - 98.6% (5,576 of 5,657)
   * - clock slew at typical, ``clk`` mean at slow (``make clock_report``)
     - 102.8 ps, 3.045 ns (``aclk`` 3.651 ns)
     - 107.5 ps, 2.962 ns (``aclk`` 3.626 ns)
   * - IR drop, worst rail
     - 0.384 mV
     - 0.336 mV (0.028%)
   * - utilization less SRAMs and keep-outs
     - 52.29%
     - 52.29%
   * - DRC, LVS
     - clean
     - clean (862 rules), 11 of 11

Idle rose by 0.125 mW, to 1.176 mW. ``make breakdown`` on runs 25's and 28's signed databases puts 0.050 mW of it
in the table port, whose refusal counter has four more flops on the ungated clock (0.020 mW in the flops, 0.030 mW
in the clock buffers that reach them), 0.015 mW in the clock of ``u_table_request_sync``, and most of the rest in
the clock buffers of the other ungated flops, which the clock tree builder placed differently this time
(``u_rx`` +0.032 mW, ``u_frame_ctrl`` +0.030 mW, ``u_core_reset_sync`` +0.016 mW, ``u_beamformer`` -0.021 mW). Idle
is 10.1% of full load, within the specification's 15%, but above release 1.1's 1.085 mW, which the power script
holds as a release 1.2 goal, so ``make power`` fails.

The own checks ran on the signed database beside the sign-off command and ended with **status 1**, on one item:

::

    ok    idle is 10.1% of full load, at most 15%
    ok    16 beams is 58.5% of full load, at most 60%
    ok    16 beams 6.835 mW, at most 7.27 mW
    FAIL  idle 1.176 mW, at most 1.085 mW

Every other part passed, each bad case failing as required: the floorplan check, the netlist simulations (scan shift
through 5,657 flops in 8 chains, four-state reset, latency), the rest of power (98.6% of flops gated), the clock
report, the views, the region check with all twelve runs, the operand hold checks and the bus reset edge check (356
changes, all at clock edges).

A random simulation of the table port alone, outside the repository and not part of the bench, drove 3,000
``rst_n`` pulses of 1 to 200 ns at random offsets against random table accesses for each seed and held every
answer to the table's contents. On ffa4746 it found no disagreement in 12 seeds, apart from pulses whose edge fell
exactly on a ``clk`` edge, where the simulator orders the two events arbitrarily; on release 1.4's table port it
found 340 to 370 per seed, of both kinds that the bench shows.
