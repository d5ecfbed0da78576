Integration notes
=================

``jute_rsp`` is a flat hard macro. The UWB receiver baseband abuts its west edge, the DMA and the vital-sign
processor sit to the east, and the fabric is to the north. This document lists what the SoC must provide and what it
receives.

Clocks
------

``aclk`` must be divided from ``clk`` by two, with its rising edges aligned to every other rising edge of ``clk``.
The two clocks are timed together, and every path between them gets one ``clk`` period, so the alignment is a hard
requirement: the rising edges of ``clk`` and ``aclk`` must arrive at our pins within 0.3 ns of each other at every
corner. Our constraints add that 0.3 ns to the setup and hold uncertainty of every path between the two clocks, and
the SoC must check the skew of its own clock network against the same figure.

Only two levels pass between the clocks through two-flop synchronizers: ``core_up`` into ``aclk`` and the table
request into ``clk``. These are the levels that a reset of one side changes between the clock edges of the other
while the other side acts on them, so a reset of one side alone cannot upset the table handshake or the bus side's
view of the core. The synchronizers add no requirement for the SoC.

In test mode ``aclk`` must be driven from the same test clock as ``clk``, with the divider bypassed. Scan chain 7
holds the ``aclk`` flops and chains 0 to 6 the ``clk`` flops, so a divided ``aclk`` during shift would lose bits.

Resets
------

``rst_n`` and ``aresetn`` may be asserted and released in any order and at any time. Each is synchronized inside the
block, so the SoC needs no synchronizer of its own. The behaviour of each reset alone is given in the interface
document. With ``test_mode`` at 1 both synchronizers are bypassed and the tester controls reset directly.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget taken by the SoC side
   * - ``rx_*``
     - ``clk``
     - input delay 3.9 ns
   * - ``cr_*``
     - ``clk``
     - output delay 4.3 ns
   * - ``rec_*``
     - ``clk``
     - input and output delay 3.5 ns
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - input and output delay 8.7 ns
   * - every port in scan shift
     - 40 ns shift clock
     - input and output delay 8.7 ns

Data inputs are assumed to be driven by ``sg13g2_buf_2`` and clock inputs by ``sg13g2_buf_8``. Every output is timed
with a load of 20 fF.

Scan
----

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. ``scan_en`` selects shift and also
opens every clock gate. ``scan_out`` is held at 0 while ``test_mode`` is 0. Shift is timed at 25 MHz on both clock
ports. Capture is not timed at speed.

Supply
------

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS. Nothing of the block is on TopMetal2, which
belongs to the SoC grid, and the SoC connects to the block where its TopMetal2 straps cross ours, one SoC strap per
net every 151.2 um. The block's own static drop is signed off with the TopMetal1 pins as ideal supplies, and was
0.03% on each rail in run 07. The drop of the SoC grid down to the crossings, and along our straps between
crossings, adds to the block's, so the SoC must hold its own share to the chip budget less the block's figure.
