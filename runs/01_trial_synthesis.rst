Run 01: trial synthesis and the lane count
===========================================

The full design was synthesized twice from the same RTL (commit b90eb3f), once with ``LANES`` = 4 and once with
``LANES`` = 2, with the flow's synthesis settings (slang front end, area-mode ABC script, slow-corner Liberty). The
requirement is to keep the lane count whose logic count comes nearest the planned 33,000 cells, counting logic
cells and leaving buffers, ties and delay cells aside.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - all cells
     - logic cells
     - flops
     - clock gates
     - cell area incl. macros (um2)
   * - 4
     - 88,293
     - 43,023
     - 6,123
     - 68
     - 1,529,296
   * - 2
     - 46,008
     - 36,379
     - 5,411
     - 62
     - 1,124,159

From Yosys's ``synth_stat.txt`` for ``LANES`` = 2::

     46008 1.12E+06 cells
   Chip area for module '\jute_rsp': 1124159.022800
     of which used for sequential elements: 265078.396800 (23.58%)
      5411 2.65E+05   sg13g2_dfrbpq_1
        62 1.91E+03   sg13g2_slgcp_1

Two lanes come nearer: 36,379 logic cells, 10% over the plan, against 30% over with four. We set ``LANES`` = 2. A
snapshot then takes 8,192 cycles and samples arrive at most every 16 cycles, which meets the throughput limit of
16,384 lane-cycles a snapshot exactly. Most of the excess over the plan's estimates sits in the tracker (about 8,200
cells against 5,000 planned, the multiply-add alone about 3,000) and the detection list (3,900 against 3,000).

The four-lane synthesis also held about 37,000 single buffers that ABC left behind, against 8,300 at two lanes.
We did not look further, since the four-lane variant was dropped.
