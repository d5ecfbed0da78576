Run 10: clock balance from run 08's placement
=============================================

Run 10 takes run 08's placed database (commit 0be23de, the same RTL and placement) through the tree, routing and
the flow's final report again with ``flow/clock_balance.tcl`` of commit 5ddb2bf, in a build folder of its own. It
is not a clean-checkout ``make signoff``: it was made to see whether the balance fix closes run 08's timing before
a whole run is spent on it, and sign-off was not run on it.

After the chains were moved, 6 chains lost 9 stages in all to the mean arrival, and ``aclk`` got 22
``sg13g2_buf_1`` at its pin for 2.54 ns. The tree's hold repair needed 400 buffers (run 08: 1,020), global routing
182 more. Detailed routing was clean after its iterations, with no antenna violation, so no antenna round ran.

Timing on the flow's SPEF read for each corner with sign-off's capacitance scale (``make signed``'s check, which
gave the same figures as sign-off on run 08):

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 10
   * - setup, slow (ns)
     - -1.633 (54 endpoints)
     - +0.022
   * - hold, slow (ns)
     - -0.239 (17)
     - +0.017
   * - hold, fast (ns)
     - -0.135 (15)
     - -0.055 (8)
   * - slew and capacitance violations, slow
     - 2 and 1
     - 0 and 0
   * - ``clk`` mean register arrival, slow (ns)
     - 3.06
     - 3.00
   * - ``aclk`` mean register arrival, slow (ns)
     - 1.00
     - 3.33
   * - ``rx_`` port registers from the mean, slow (ns)
     - +0.88
     - +0.34 (sign-off's window at the slow corner is 0.5 ns)
   * - utilization of the core less the SRAMs and keep-outs
     - 56%
     - 56.25%

``make power`` on run 10 (the netlist's one clashing net renamed for the simulator, which refused it as well) gave
12.519 mW at full load, 7.240 mW at 16 beams (57.8%) and 1.067 mW idle (8.5%), with 0.747 mW in the tree that runs in
every cycle, the ``aclk`` chain included, and 98.7% of flops behind a gate.

The eight fast-corner hold misses are what the ECO stage of ``make signoff`` is for: its check gave ``bars missed``
on them, so a whole run would sign off the ECO's database. ``make clock_report`` failed one item on run 10: the net
from the last ``aclk`` stage to the tree, which had been given the name of the first stage, came out of the flow's
SPEF without parasitics. The net has its own name from commit d7d51dd on.
