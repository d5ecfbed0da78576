Integration notes
=================

``jute_rsp`` is a flat hard macro of 1883.04 by 1179.36 um. The UWB receiver baseband abuts its west edge, the DMA
and the vital-sign processor sit to the east, and the fabric is to the north. This document gives what the SoC must
provide, what it receives, and how the hand-off views are built and checked.

Release 1.5's own figures are in the README (section Release 1.5, run 28): at the slow corner its mean register
arrival is 2.962 ns for ``clk`` and 3.626 ns for ``aclk``, and its standard cells draw 11.689 mW at full load.
Figures marked *run 12* are release 1.0's. They come from run 12, the ``make signoff`` on a clean checkout of commit
43b1269 whose ECO'd database was signed off as release 1.0 (see the README), and the README's tables give a later
release's value where one was measured again. Figures marked *run 07* come from run 07 (commit 4615570) and were
not measured again: they rest on the abstract LEF alone, and run 12's abstract is byte for byte the one of run 07
that ``views/`` holds.

Outline and pins
----------------

The block is a rectangle with its origin at the lower-left corner. Every signal pin is a 0.2 by 0.8 um rectangle
that reaches the die edge, on Metal3 on the west and east edges and on Metal2 on the north edge. The bits of a bus
follow each other in ascending order along the edge, and the south edge carries no pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - count
     - layer
     - span (lower pin edges, um)
   * - west, bottom to top
     - ``rx_i[0:11]``, ``rx_q[0:11]``, ``rx_sof``, ``rx_sos``, ``rx_valid``
     - 27
     - Metal3
     - y 242.66 to 330.02, pitch 3.36
   * - east, bottom to top
     - ``cr_i[0:12]``, ``cr_q[0:12]``, ``cr_sof``, ``cr_sos``, ``cr_valid``
     - 29
     - Metal3
     - y 574.04 to 668.12, pitch 3.36
   * - east, bottom to top
     - ``rec_data[0:63]``, ``rec_ready``, ``rec_valid``
     - 66
     - Metal3
     - y 842.00 to 1060.40, pitch 3.36
   * - north, west to east
     - ``scan_in[0:7]``, ``test_mode``, ``scan_en``, AXI write channels, ``clk``, ``rst_n``, ``aclk``,
       ``aresetn``, ``irq``, AXI read channels, ``scan_out[0:7]``
     - 143
     - Metal2
     - x 836.06 to 1040.54, pitch 1.44

The abstract LEF gives each pin's exact rectangle. The pins lie on the block's routing tracks (0.48 um in x and
0.42 um in y from the origin on Metal1 to Metal5), so an SoC that places the block at a multiple of both keeps them
on its own tracks. In a trial top that placed the block 50.4 um inside its die and joined all 265 pins to ports
facing them, OpenROAD's detailed router reached every pin with no violation (*run 07*).

Metal1 to TopMetal1 are obstructed over the whole block above y = 10.71 um. The strip below it holds no metal of
ours and is left open. Nothing of the block is on TopVia2 or TopMetal2.

Supply
------

The supply pins are the block's TopMetal1 straps, 4 um wide, running north to south over the full height of the
core.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - first strap (left edge, um)
     - pitch (um)
     - y span (um)
   * - ``VDD``
     - 24
     - 59.48
     - 75.6
     - 11.12 to 1168.24
   * - ``VSS``
     - 25
     - 21.68
     - 75.6
     - 10.71 to 1168.24

The SoC grid runs TopMetal2 straps east to west across the block and drops TopVia2 onto our straps where they cross.
The grid was planned for one SoC strap per net every 151.2 um, so each SoC strap lands on every strap of its net. In
the trial top, 6 um TopMetal2 straps on that pitch and a macro grid with only ``add_pdn_connect -layers {TopMetal1
TopMetal2}`` made 192 via arrays on ``VDD`` and 175 on ``VSS`` (*run 07*).

Our static drop is signed off with the TopMetal1 pins as ideal supplies. It was at most 0.37 mV on ``VDD`` and
0.32 mV on ``VSS``, 0.03% of 1.2 V, with the power of each cell that the sign-off command computes (*run 12*). The
drop budget is 3% (36 mV) from the pads to our cells, so 2.97% (35.6 mV) is left to the SoC grid from the pads down
to the crossings and along our straps between crossings. Standard cells drew 12.5 mW at full load at the typical
corner (*run 12*), about 10.4 mA. The seven SRAMs come on top of that figure; the kit's typical SRAM model puts them
at 6.7 mW at full load (*run 12*, an estimate).

Clocks
------

``aclk`` must be divided from ``clk`` by two, with its rising edges on rising edges of ``clk``. The two clocks are
timed together inside the block, and every path between them gets one ``clk`` period, so the alignment is a hard
requirement. The rising edges of ``clk`` and ``aclk`` must reach our pins within 0.3 ns of each other at every
corner. Our constraints add that 0.3 ns to the setup and hold uncertainty of every path between the two clocks, and
the SoC checks its own clock network against the same figure. ``jute_rsp_soc_func.sdc`` (see Views) holds the check
as two data checks between the clock pins of our instance, one for each side of the skew.

In scan test ``aclk`` must be driven from the same test clock as ``clk``, with the divider bypassed. Scan chain 7
holds the ``aclk`` flops and chains 0 to 6 the ``clk`` flops, so a divided ``aclk`` during shift would lose bits.
``jute_rsp_soc_shift.sdc`` holds the same skew check for shift.

Our port budgets count from the mean clock arrival at our registers, so an SoC register that talks to us should see
its clock edge at about the same time as ours. The Liberty models carry the insertion delay from each clock pin to
our registers and SRAMs as ``min_clock_tree_path`` and ``max_clock_tree_path``. They must be timed with propagated
clocks, since in ideal mode the timer takes that insertion off every arc.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, min to max (ns)
     - ``aclk`` insertion, min to max (ns)
   * - slow (1.08 V, 125 C)
     - 2.57 to 3.43
     - 3.41 to 3.67
   * - typical (1.2 V, 25 C)
     - 1.58 to 2.13
     - 2.11 to 2.25
   * - fast (1.32 V, -40 C)
     - 1.03 to 1.41
     - 1.39 to 1.47

These are *run 12* figures. The mean register arrival at the slow corner was 2.996 ns for ``clk`` and 3.493 ns for
``aclk`` (``make clock_report``). ``aclk`` enters the block ahead of a chain of buffers that brings its registers
near the ``clk`` registers, so that the paths between the two clocks see little skew.

Only two levels pass between the clocks through two-flop synchronizers: ``core_up`` into ``aclk`` and the table
request into ``clk``. These are the levels that a reset of one side changes between the clock edges of the other
while the other side acts on them, so a reset of one side alone cannot upset the table handshake or the bus side's
view of the core. The synchronizers add no requirement for the SoC.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are asynchronous and active low, and
they may be asserted and released in any order and at any time. Any pulse of at least 1 ns resets its domain. Each
is released inside the block by flops of its domain's clock. The ``clk`` domain first changes at the third rising
``clk`` edge after ``rst_n`` rises, and the ``aclk`` domain at the fifth rising ``aclk`` edge after ``aresetn``
rises. The SoC needs no synchronizer of its own. The behaviour of each reset alone is given in the interface document.

With ``test_mode`` at 1 both synchronizers are bypassed and the tester controls reset directly. In shift the two
reset pins are timed like any other input. The Liberty models hold that bypass too, so ``rst_n`` and ``aresetn``
carry setup and hold values against their clocks (``rst_n`` 1.17 ns setup and 2.36 ns hold at the slow corner,
*run 12*). In functional mode the SoC may treat both pins as asynchronous.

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

Delays count from the mean clock arrival at our registers. Data inputs are assumed to be driven by
``sg13g2_buf_2`` and clock inputs by ``sg13g2_buf_8``. Every output is timed with a load of 20 fF. The Liberty
models give the same paths seen from our pins, as setup and hold values at each input and clock-to-output tables
over the load at each output.

Scan
----

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched by location after
placement. No chain changes clock, so none has a lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each (*run 12*)
   * - 0 to 6
     - ``clk``
     - 764 (chain 0) or 763
   * - 7
     - ``aclk``
     - 304

``test_mode`` is 1 throughout scan test. It bypasses the reset synchronizers, and ``scan_out`` is held at 0 while it
is 0. ``scan_en`` selects shift and also opens every clock gate. Shift runs at 25 MHz on both clock ports from the
tester's clock, with 8.7 ns of the 40 ns period taken outside on every port. Capture is not timed at speed. The
Liberty models keep the scan arcs (``scan_in`` setup and hold, ``scan_out`` clock-to-output, ``test_mode`` to
``scan_out``). The SoC's constants on ``test_mode`` and ``scan_en`` remove only the arcs from those two pins. The
models have no mode conditions, so in functional mode the SoC also sees the ``scan_in`` setup and hold arcs and the
clock-to-``scan_out`` arcs, and must set them false itself.

Views
-----

``make views`` writes every view from the signed-off routed database into ``build/views``. ``VIEWS_DB`` names another
database, and the GDS is taken from the same folder (``VIEWS_GDS`` to override). Each OpenROAD session runs with two
threads, and the whole target took about eight minutes on run 12's database.

.. code-block:: text

   make views VIEWS_DB=build/flow/results/ihp-sg13g2/jute_rsp/base/6_final.odb
   make views_cases

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read with
   * - ``jute_rsp.gds``
     - the final layout, top cell ``jute_rsp``, with the standard cells and both SRAM layouts merged in
     - the SoC's stream-in
   * - ``jute_rsp.lef``
     - abstract of class BLOCK: size, signal pins with layers and rectangles, ``VDD`` and ``VSS`` as power and ground
       pins on their TopMetal1 straps, obstructions on Metal1 to TopMetal1
     - ``read_lef``
   * - ``jute_rsp_<corner>.lib``
     - timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with ``VDD`` and ``VSS`` as supply pins
     - ``read_liberty``, one file for each corner
   * - ``jute_rsp.v``
     - the final netlist with scan flops and chains, fill and decap cells left out, antenna diodes kept
     - ``read_verilog``
   * - ``jute_rsp_<corner>.spef``
     - parasitics of every routed net at each corner
     - ``read_spef`` with the netlist
   * - ``jute_rsp_<mode>_<corner>.sdc``
     - our constraints of mode func or shift as sign-off reads them, with each port budget's reference register
       written out
     - ``read_sdc`` with the netlist and the SPEF of that corner
   * - ``jute_rsp_soc_<mode>.sdc``
     - the SoC's side of each mode: the two skew checks on ``clk`` and ``aclk`` and the constants on ``test_mode``
       and ``scan_en``
     - ``read_sdc`` at the SoC level, after the SoC's clocks, with ``jute_rsp_instance`` set to our instance name

Copies of the LEF and of the three Liberty files are committed in ``views/``. After a run that changes them, we copy
them from ``build/views`` and commit them with that run. The sign-off command's ``rebuilt`` check compares the
committed files with the built ones, so a stale copy fails. The GDS, netlist, SPEF and SDC files are handed over
from ``build/views`` and are not committed.

The committed copies are those of release 1.5, built by ``make signoff`` in run 28 from its signed database and
committed in d04e187. Releases 1.2 to 1.5 are each laid out anew on the same outline and pins, and the LEF is byte
for byte equal from 1.0 to 1.5, so the SoC integrates any release the same way, with that release's GDS, netlist,
SPEF and Liberty models. In ``ID[15:8]`` release 1.0 reads version 1, and releases 1.1 to 1.5 read version 2.
Release 1.1's views stay rebuildable from its commit f737dda.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

The abstract is ``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer that holds a shape over
the bounding box of all shapes. Without the option the abstract copies some 8,500 obstruction rectangles with the
gaps of our channels between them, and an SoC router would run wires through those gaps.

The parasitics are extracted afresh at each corner with the kit's OpenRCX rules, which are nominal. The slow and
fast corners take them with the capacitance scaled by 1.12 and 0.88 (``adjust_rc``), the spread of the kit's maximum
and minimum rule sets, as sign-off does. The flow's own ``6_final.spef`` is a single nominal extraction and equals
the typical file.

Each Liberty model is written by ``write_timing_model`` in a session that has only its own corner loaded. With
several corners in one session, the fast model would carry the slow clock-to-output delays and hide hold misses at
the SoC level. The session sets only the two clocks. Port delays, derates and uncertainty do not enter the model,
and a driving cell on the clock ports would be counted into every arc. ``test_mode`` and ``scan_en`` are left free,
so each model holds the arcs of both modes. The setup and hold values are single numbers taken at a sharp input edge,
so the delay of a slow edge through our input buffers is not in them. Clock-to-output is a table over the load.

The SDC files come from the hand-off netlist and SPEF, read as the SoC would read them, with our mode SDC sourced
and written out again by ``write_sdc``. A second session reads each written file alone and must find the same worst
slacks, and these equal sign-off's.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ns)
     - worst hold (ns)
     - sign-off setup, hold (ns)
   * - func
     - slow
     - 0.021
     - 0.104
     - 0.021, 0.104
   * - func
     - typical
     - 2.955
     - 0.111
     - 2.955, 0.111
   * - func
     - fast
     - 3.554
     - 0.072
     - 3.554, 0.072
   * - shift
     - slow
     - 26.279
     - 0.104
     - 26.279, 0.104
   * - shift
     - typical
     - 28.177
     - 0.111
     - 28.177, 0.111
   * - shift
     - fast
     - 29.268
     - 0.072
     - 29.268, 0.072

All figures in this table are *run 12*. In ``shift`` the worst setup-side slack is the recovery of the reset pins,
and in ``func`` at the fast corner it is an output's setup budget.

How the views are checked
~~~~~~~~~~~~~~~~~~~~~~~~~

Every view is opened by the tool that reads it as it is written, and ``make views`` fails on any failed check.

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - holds
   * - ``scripts/views_abstract.tcl``
     - the LEF beside the routed database in OpenROAD
     - class and size, every pin's direction, use and rectangles equal to the database's, every signal pin on the
       west, east or north edge, ``VDD`` and ``VSS`` on TopMetal1 only, obstructions over the core on Metal1 to
       TopMetal1, no shape above TopMetal1
   * - ``scripts/views_sdc.tcl``
     - netlist, SPEF and mode SDC in OpenROAD, then the written SDC alone in a second session
     - every net with a load annotated, a reference register written for the port budgets, the written file read
       without a message, and the same worst setup and hold slack from both
   * - ``scripts/views_gds.py``
     - the GDS in KLayout
     - one top cell ``jute_rsp`` of the abstract's size, each standard cell equal to the kit's layout, each SRAM
       equal to the kit's layout when flattened, nothing on TopVia2 or TopMetal2
   * - ``scripts/views_check.tcl``
     - the LEF and the three models in a small SoC top in OpenROAD
     - the models' pins and directions equal to the LEF's, a clock-to-output arc on every output but the four
       constant ones, a setup check on every input but the ten unread ones, clock-to-output falling from slow to
       typical to fast on all 140 outputs, and at each corner alone, ``clk`` and ``aclk`` within 0.3 ns at our pins
       behind the SoC top's divider when read with ``jute_rsp_soc_func.sdc``

The small SoC top has a clock root buffer, a flop that divides it by two for ``aclk``, and a delay cell in the
``clk`` branch that matches the flop. In *run 12* ``aclk`` reached our pins 0.040, 0.031 and 0.022 ns after ``clk``
at the slow, typical and fast corners.

``make views_cases`` shows each check failing on a bad input: an abstract whose ``VDD`` pin is moved to TopMetal2,
written constraints with 0.3 ns more setup uncertainty on ``clk``, a GDS whose 64x64 SRAM is an empty cell
(``tests/cases/empty_sram.py``), a fast model that is a copy of the slow one, and an SoC top whose delay cell sits in
the ``aclk`` branch (0.475 ns of skew at the slow corner, *run 12*).

Two things in the merged GDS come from the kit. Both SRAM layouts define some subcells of the same name, and the
merge joins them, so those subcells hold their shapes twice, with the same geometry. The 64x64 SRAM then also
differs from its own layout on layer 235/4, which the kit's layer table does not name.

Power, latency and scan scripts
-------------------------------

These run on the routed database or the final netlist. Each prints ``ok`` or ``FAIL`` for every check, fails when
an input is missing, and has a bad case of its own that must fail.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - must show
     - *run 12*
   * - ``make power POWER_DB=... POWER_SPEF=...``
     - gate-level runs of ``workload``, ``beams16`` and ``idle`` on the final netlist, then standard-cell power at
       the typical corner with the routed parasitics
     - activity on all but 2% of the pins, idle at most 15% and 16 beams at most 60% of full load, and at least
       85% of the flops behind clock gates
     - 12.531 mW full load, 7.249 mW at 16 beams (57.8%), 1.069 mW idle (8.5%, of which 0.749 mW in the tree that
       runs in every cycle), 98.7% gated (5,574 of 5,646)
   * - ``make netsim NETLIST=...``
     - three Icarus simulations of the netlist
     - a random stream through all eight chains in shift whose lengths add up to the scan flops, no unknown
       control output after both resets, and every ``cr_`` bit exactly 6 cycles after its ``rx_`` sample
     - all three passed on 5,646 flops
   * - ``make clock_report CLOCK_DB=... CLOCK_SPEF=...``
     - one OpenROAD session for each corner on the routed database and its SPEF (one file for all corners, or a
       folder that holds ``<corner>.spef`` for each)
     - standard cells at most 70% of the core less the SRAMs and their keep-outs, a mean ``clk`` arrival at the
       registers of at most 4.0 ns at the slow corner (the plan raised it from 3.0 ns for the region gates), and
       the port registers' spread and offset from the mean
     - 56.41% of the core, mean ``clk`` 2.996 ns and ``aclk`` 3.493 ns, port registers within 0.35 ns of the mean
       (the ``rx_`` registers, +0.347 ns)

Their bad cases are ``make power_case``, ``make netsim_cases`` and ``make clock_report_case``.

``make own_checks`` runs all three on the signed-off database and netlist with their bad cases, together with the
floorplan and scan check, the region check of the clock gates and its bad case, the operand hold checks and the bus
reset edge check and its bad case, each part in a make of its own, and ``make signoff`` runs it beside the sign-off
command. It ends with ``own checks: status 0`` when every part passed, and otherwise with ``own checks: status 1,
failed in`` and the parts that failed; ``make signoff`` ends the same way with ``make signoff: failed in`` and the
failed parts (``views``, ``sign-off``, ``own_checks``). A line that starts with ``FAIL`` is a failure on the design.
A bad case's expected failure is printed behind ``bad case, failing as required``, with the name of its log, and an
operand hold copy's behind ``bad copy, failing as required``; the logs of the bad cases hold their whole output, with
its ``FAIL`` lines.
