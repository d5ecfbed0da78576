Run 25: release 1.4, whole run and record
=========================================

Run 25 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 40e9c80, the bus reset repair, with an empty
build folder and 8 threads. Synthesis gave 47,281 cells. Synthesis to the signed database took 70 minutes, and the
sign-off command 56 more, of which DRC with all 862 rules took 2,626 s.

The closure check missed on the routed database, as in release 1.2's run 19, and both ECO rounds ran:

::

    eco check slow: setup -0.236 ns (15), hold -0.149 ns (53), slew 0, capacitance 1, fanout 1
    eco check fast: setup 3.590 ns (0), hold -0.114 ns (91), slew 0, capacitance 0, fanout 1
    eco: 237 cells added, 1 resized, 0 moved; 473 nets routed, 237 of them new
    eco check slow: setup -0.027 ns (3), hold 0.013 ns (0), slew 0, capacitance 0, fanout 0
    eco check fast: setup 3.597 ns (0), hold -0.003 ns (2), slew 0, capacitance 0, fanout 0
    eco: 2 hold misses on routed parasitics given a delay cell: u_map_ram2.u_sram/A_DIN[3], u_beamformer.g_half[1].g_antenna[1].entry[11]$_DFF_P_/D
    eco: 43 cells added, 0 resized, 0 moved; 84 nets routed, 43 of them new

The setup misses were all in the detection list's insertion compare (``u_detlist.insert_power`` to
``u_detlist.power``), the same paths that set release 1.3's worst slack. The second round's database is signed.

Result: **SIGNOFF FAIL** on ``rebuilt`` alone, whose Liberty models were the ones this run was about to commit; 29
checks passed, frozen, levels, faults and record not applicable. The run wrote ``runs/signoff.csv``, committed with
the views in 7e6d962.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs 23, 24)
     - run 25
   * - worst setup (slow, ``u_detlist``)
     - +0.044 ns
     - +0.006 ns
   * - worst hold (fast)
     - +0.024 ns
     - +0.007 ns (``u_clutter.clean_q[9]`` to the beamformer's entry flops)
   * - cell area
     - 731,640 um2
     - 735,630 um2
   * - ``power_mw`` (SRAMs an estimate)
     - 14.442
     - 14.332
   * - standard cells at full load, 16 beams, idle (``make power``)
     - 11.679 mW, 58.0%, 8.9%
     - 11.553 mW, 58.1% (6.712 mW), 9.1% (1.051 mW)
   * - flops behind clock gates
     - 98.7%
     - 98.6% (5,576 of 5,653)
   * - clock slew at typical, ``clk`` mean at slow
     - 105.0 ps, 3.065 ns
     - 102.8 ps, 3.045 ns (``aclk`` 3.651 ns)
   * - IR drop, worst rail
     - 0.355 mV
     - 0.384 mV (0.032%, VDD)
   * - utilization less SRAMs and keep-outs
     - 52.01%
     - 52.29%
   * - DRC, LVS
     - clean
     - clean (862 rules), 11 of 11

The floorplan check passed 47 items and found the four synchronizer pairs of the two ``rsp_reset_sync`` and the two
level synchronizers kept together in their chains; the new sampling flops of ``rsp_reset_sync_clocked`` take their
input through the test-mode multiplexer and are stitched like other flops. Chains hold 764, 764, 763, 764, 763, 764,
763 and 308 flops. The netlist simulations, power, clock report and views passed with their bad cases, and the own
checks ended with status 0, the region, operand hold and bus reset edge checks included. The sign-off
command's gate-level check ran this run's tree, the bench before case ``reset_pulse``; the bench of 11429db passed it
on this run's synthesized and final netlists too (24 of 24, ``signoff run --only gatesim`` in a clone of 06ebbe0
beside this build).
