Jute-RSP plan
=============

Jute-RSP is the UWB radar range-angle imager and tracker of the in-cabin sensing SoC. It is hardened as one flat IHP
SG13G2 macro, ``jute_rsp``, clocked at 115 MHz. It takes 12-bit I/Q samples from the receiver baseband at its west edge,
removes the static background, forms 16 or 32 beams for each of 64 range bins, and accumulates a range-angle power map
over a frame of 8 to 64 snapshots. In the receiver's idle gap after each frame it runs a 2D cell-averaging CFAR over the
map, keeps the 16 strongest detections (3x3 local maxima above the threshold), flags a frame that had more, and
updates eight tracks. Clutter-removed
samples leave east at a fixed latency of 6 cycles, and detection and track records leave east on a valid/ready stream.
The host programs the block over AXI4-Lite from the north.

This document is the specification. Ports, registers, records and the outcome of colliding requests are in the
interface document. The Python model in ``model/`` follows this document bit for bit. Section Release history gives
what each release changed.

Notation
--------

All arithmetic is two's complement. ``x >>> n`` is an arithmetic right shift, which rounds towards minus infinity
(truncation). ``rhu(a)`` is round-half-up of a Q.16 product back to Q.16, ``(a + 2^15) >>> 16``. A value written
``wrap32`` is reduced to 32 bits two's complement. Qm.n names a fixed-point format with n fraction bits.

Data path
---------

Clutter removal
~~~~~~~~~~~~~~~

The background of entry ``e = bin*8 + antenna`` is held in the clutter RAM as two signed Q12.4 words of 16 bits,
I in bits [15:0] and Q in bits [31:16]. For a sample ``x`` (12 bits) with background ``b`` and shift
``s = CLUTTER_SHIFT``:

- output ``y = x - (b >>> 4)``, 13 bits;
- new background ``b' = b + (((x << 4) - b) >>> s)``, which stays within 16 bits.

I and Q are treated alike. While the background is being reseeded, ``y = 0`` and ``b' = x << 4``.

Reseeding starts at a core reset. It ends once a sample with entry 511 has been processed, since entries are counted
from 0 at each marker and so all 512 have then been written in order.

The entry of a sample is 0 when it carries ``rx_sof`` or ``rx_sos``, else the previous sample's entry plus one,
modulo 512. The background of the next entry is fetched from the RAM ahead of time, because the 6-cycle path has no
room for a RAM read. An early marker would make that prefetch wrong, so a register copy of entry 0's background is
kept, written together with the RAM, and used for every sample that carries a marker.

Beamformer
~~~~~~~~~~

The beamformer takes the clutter-removed samples of one range bin (8 antennas) and forms ``B`` beams (``B`` is 32 with
``BEAMS32`` set, else 16):

``Y[b] = sum over a of C[b][a] * y[a]``, a complex product without conjugation, where ``C[b][a]`` is the Q1.7
coefficient of beam ``b`` and antenna ``a`` (interface document, section Tables) and ``y[a]`` the 13-bit
clutter-removed sample. The real part is ``sum(Ci*yi - Cq*yq)`` and the imaginary part ``sum(Ci*yq + Cq*yi)``, each
exact in 25 bits.

Power and map
~~~~~~~~~~~~~

Each beam sum is truncated to 13 bits, ``u = Yi >>> 12`` and ``v = Yq >>> 12``, and its power is
``p = u*u + v*v``, which fits 26 bits (at most 2^25). The first snapshot of a frame writes ``p`` into map cell
(bin, beam); later snapshots add it (``wrap32``). With at most 64 snapshots the sum fits 32 bits.

CFAR
~~~~

The search visits beam columns ``a = 1`` to ``B - 2`` in order, and in each column the range rows ``r = 0`` to 63. A
cell (a, r) is tested when ``5 <= r <= 58``, so its window of 3 beams by 11 ranges lies in the map. Its training
sum ``T`` is the sum of the 33 cells ``a-1..a+1`` by ``r-5..r+5`` less the 9 guard cells ``a-1..a+1`` by
``r-1..r+1``, 24 cells. The threshold is ``round-half-up(SCALE/16 * T / 24)``, and the cell passes when its power is
strictly greater. For an integer power ``p`` this is exactly ``384*p > SCALE*T + 192``, which is what the hardware
compares, so no divider is needed.

A passing cell is a detection when it is also the largest of its 3x3 block. Ties go to the cell that comes first in
search order: the cell must be strictly greater than each neighbour that comes before it (a smaller beam, or the same
beam and a smaller range) and at least equal to each neighbour that comes after it.

Detection list
~~~~~~~~~~~~~~

The list holds up to 16 detections, sorted by power, strongest first. A new detection goes after every entry of
equal or greater power, so equal powers keep search order. When the list is full, the weakest entry falls off, and a
new detection that is not stronger than the weakest is not entered. The list is cleared at the start of each search.
A detection is registered beside the list and entered one cycle after the search gives it. The search flags its end
six cycles after its last possible detection, so the list is complete when the tracker starts.

A detection that meets a full list costs one detection, either the weakest entry or the new one, and the list reports
this with a drop flag. The first such detection of a search sets the flag and raises the event ``DETECTIONS_DROPPED``
(``list_dropped``). Later ones find the flag set and raise nothing, so a search raises the event at most once. The
flag is cleared together with the count at ``pass_start`` and by the core reset, and the bus reset leaves it alone.
For example, a search with exactly 16 detections fills the list with the 16th and raises no event. With 17 the
event comes with the 17th, whether it pushes the weakest entry out or is not entered itself. With 40 it still comes
once, with the 17th.

Tracker
~~~~~~~

Each of the eight track slots holds a valid bit, a miss count (4 bits) and, for each axis (range and beam), position
``x``, velocity ``v`` and covariance ``P00``, ``P01``, ``P11``, all Q15.16 in 32 bits. A detection at range bin
``r`` and beam ``a`` measures ``z = r << 16`` on the range axis and ``z = a << 16`` on the beam axis. ``R``, ``Q``,
``P0``, ``GATE`` and ``MAX_MISSES`` are the ``TRK_`` registers.

A tracker run follows every search. It does, in order:

1. Prediction. Let ``n`` be the number of frames accepted after the previous searched frame, or since the core
   reset, up to and including this one. If ``n`` is 8 or less, every live track is predicted ``n`` times, each time
   on both axes with the old values on the right: ``x = x + v``, ``P00 = P00 + 2*P01 + P11``, ``P01 = P01 + P11``,
   ``P11 = P11 + Q`` (all ``wrap32``). If ``n`` is more than 8, every track is dropped instead.
2. Association. For each live track in slot order, and each detection not yet taken, the distance is
   ``dr = sat16((r << 4) - (x_range >>> 12))`` and ``da = sat16((a << 4) - (x_beam >>> 12))`` (Q.4, saturated to
   16 bits signed), and ``d2 = dr*dr + da*da`` (Q.8). The track takes the detection with the smallest ``d2`` below
   ``GATE``, the lowest list position on a tie.
3. Update of each track that took a detection, on both axes, with the predicted values on the right:
   ``S = wrap32(P00 + R)``, ``K0 = gain(P00, S)``, ``K1 = gain(P01, S)``, ``y = wrap32(z - x)``, then
   ``x = x + rhu(K0*y)``, ``v = v + rhu(K1*y)``, ``P00 = P00 - rhu(K0*P00)``, ``P01 = P01 - rhu(K0*P01)``,
   ``P11 = P11 - rhu(K1*P01)``, all ``wrap32``, and the miss count is cleared. ``gain(N, S)`` takes ``N`` and ``S``
   as unsigned 32-bit numbers and is 0 when ``S`` is 0, else ``min(floor((2*N*2^16 + S) / (2*S)), 65536)``, which is
   ``N/S`` in Q.16 with round-half-up. The products are signed, ``K`` being a positive 17-bit number.
4. Misses. Each live track that took no detection adds one to its miss count (saturating at 15) and is dropped when
   the count exceeds ``MAX_MISSES``.
5. New tracks. Each detection not taken, in list order, starts a track in the lowest free slot while one is free:
   ``x = z``, ``v = 0``, ``P00 = R``, ``P01 = 0``, ``P11 = P0`` on each axis, miss count 0.

The gain is the only division, done by a serial radix-2 divider. Every multiplication (the distance squares and the
five update products) goes through one shared multiply-add unit.

Records
~~~~~~~

After the tracker run the block sends the header, the detections and the live tracks (interface document, section
Record stream). ``FRAME_DONE`` is raised when the last of them is taken.

Frame sequencing
----------------

The input flops take every ``rx_`` pin and ``CTRL.ENABLE`` before any logic sees them. The frame controller copies
the configuration for each accepted ``rx_sof`` one edge after the input flops have taken it. The input side checks
the framing of the frame (interface document, section Where requests meet) and marks it bad on the first error. A
bad frame is not imaged from that sample on and is not searched. A frame is complete when the last sample of its
last snapshot has arrived. Once the beamformer, power unit and map have finished with it, the search would start. If
the records of the previous searched frame have not all been taken by then, this frame is skipped instead and
``RESULT_OVERRUN`` is set.

The gap work of a frame runs in this order: search (CFAR and detection list), tracker run, records. The map is free
for the next frame once the search has read it. A later frame whose search would start while this frame's records
are still pending is skipped (the interface document gives the edge, section Where requests meet).

Frame timing
~~~~~~~~~~~~

With ``L`` lanes and 32 beams, each lane forms ``32/L`` beams of 8 antenna products for each bin, so a bin takes
``256/L`` cycles and a snapshot of 64 bins ``16,384/L`` cycles (8,192 at two lanes). That matches the fastest input,
one sample every ``32/L`` cycles. With 16 beams the lanes finish each bin in half the time and are clock gated for
the rest.

The search streams its 30 columns back to back, 64 rows each, and with the 15-step pipeline takes 1,937 cycles at
32 beams (913 at 16). The tracker takes about 1,300 cycles with eight tracks, sixteen detections and one prediction,
and each further prediction adds 6 cycles a track. The 25 records leave in about 75 cycles with ``rec_ready`` high.
The workload run measures 3,424 cycles from a frame's last sample to its last record, against the receiver's idle
time of 16,384 cycles (``FIGURE gap_cycles``). Because the search never stalls, the edge at which each detection
reaches the list is a fixed count from the frame's last sample, which the interface document gives (section Register
map) so that the testbench can time ``DETECTIONS_DROPPED`` exactly.

Unit boundaries
---------------

The top module ``jute_rsp`` holds the seven SRAM wrappers, the two reset synchronizers, the two level synchronizers
(``u_core_up_sync`` and ``u_table_request_sync``) and these units. Units are named by their module, ``u_`` followed
by the name without ``rsp_``.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
     - owns
   * - input
     - ``rsp_rx``
     - ``clk``
     - west input flops, sample interval, entry counter, framing checks
   * - frame control
     - ``rsp_frame_ctrl``
     - ``clk``
     - frame acceptance, configuration copy, frame states, gap start and overrun, prediction count, event pulses
   * - clutter
     - ``rsp_clutter``
     - ``clutter_clk``
     - prefetch, subtract, background update, relay and east output flops of ``cr_``; port of ``u_clutter_ram``
   * - beamformer
     - ``rsp_beamformer``, ``rsp_bf_lane``
     - ``image_clk``
     - bin buffer, coefficient sequencing, lanes; port of ``u_coef_ram`` with the host path
   * - power
     - ``rsp_power``
     - ``image_clk``
     - squared magnitude, shared by the lanes
   * - map
     - ``rsp_map``
     - ``map_clk``
     - read-modify-write, the search's read path with rotation, host read; ports of ``u_map_ram0`` to ``u_map_ram3``
   * - CFAR
     - ``rsp_cfar``
     - ``search_clk``
     - window, sums, threshold compare, local maximum
   * - detections
     - ``rsp_detlist``
     - ``search_clk``
     - sorted list of 16, drop flag
   * - tracker
     - ``rsp_tracker``, ``rsp_divider``
     - ``search_clk``
     - prediction, association, update; port of ``u_track_ram``
   * - records
     - ``rsp_records``
     - ``search_clk``
     - record assembly and the east ``rec_`` flops
   * - bus
     - ``rsp_axi_slave``, ``rsp_regs``, ``rsp_table_port``
     - ``aclk`` (table port both)
     - AXI4-Lite, registers, interrupt, the four-phase table request into ``clk``

The signals between the units that are written separately are fixed here. All are in the ``clk`` domain unless
marked, and all are active high.

Frame control to CFAR, detections, tracker and records (``pass_`` group). The configuration values are stable from
``pass_start`` until the next ``pass_start``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pass_start``
     - 1
     - one-cycle pulse: the map holds a complete good frame, start the search
   * - ``pass_beams32``
     - 1
     - the frame's ``BEAMS32``
   * - ``pass_scale``
     - 8
     - the frame's ``SCALE``
   * - ``pass_frame_number``
     - 16
     - the frame's number
   * - ``pass_predictions``
     - 4
     - ``n`` of the tracker's prediction (section Tracker), saturating at 15
   * - ``pass_gate``, ``pass_r``, ``pass_q``, ``pass_p0``, ``pass_max_misses``
     - 16, 32, 32, 32, 4
     - the frame's tracker registers
   * - ``pass_map_done``
     - 1
     - from CFAR, one-cycle pulse: the search has read the last map word
   * - ``results_pending``
     - 1
     - from records, level: high from ``pass_start`` until the last record of the frame is taken
   * - ``results_done``
     - 1
     - from records, one-cycle pulse: the last record was taken
   * - ``list_dropped``
     - 1
     - from detections, one-cycle pulse: the first detection of the search that met a full list is being inserted
       or refused

Search read path, CFAR to map. A request in cycle ``t`` returns its words in cycle ``t + 3``. One request may be made
every cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfar_read``
     - 1
     - request
   * - ``cfar_column``
     - 5
     - beam ``a``, 1 to ``B - 2``
   * - ``cfar_row``
     - 6
     - range ``r``
   * - ``cfar_words_valid``
     - 1
     - response
   * - ``cfar_words``
     - 96
     - ``{p(a+1, r), p(a, r), p(a-1, r)}``, beam ``a-1`` in bits [31:0]

Table requests, table port to beamformer and map. The table port's ``clk`` half decides whether the core can serve an
access (core up, ``engine_busy`` low) and then makes exactly one RAM access. Read data return two cycles after the
access.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``engine_busy``
     - 1
     - from frame control, level: ``STATUS.ENGINE_BUSY``. A flop of ``frame_active``, ``frame_complete``,
       ``map_reserved``, ``tracking`` and the imaging pipeline's busy flags, whose terms overlap at every hand-over
   * - ``coef_host_enable``, ``coef_host_write``
     - 1, 1
     - one-cycle access to ``u_coef_ram``
   * - ``coef_host_address``
     - 6
     - word
   * - ``coef_host_wdata``, ``coef_host_wmask``
     - 64, 64
     - data and bit mask (the selected half and bytes)
   * - ``coef_host_rdata``
     - 64
     - read word, two cycles after the access
   * - ``map_host_enable``
     - 1
     - one-cycle read of a map bank
   * - ``map_host_bank``, ``map_host_address``
     - 2, 9
     - bank and word
   * - ``map_host_rdata``
     - 32
     - read word, two cycles after the access

Configuration, registers to frame control (``aclk`` levels, read in ``clk``): ``cfg_enable``,
``cfg_snapshots`` (7), ``cfg_beams32``, ``cfg_clutter_shift`` (4), ``cfg_scale`` (8), ``cfg_gate`` (16),
``cfg_r``, ``cfg_q``, ``cfg_p0`` (32 each), ``cfg_max_misses`` (4).

Status, frame control to registers (``clk`` levels, read in ``aclk``): ``core_up`` (the synchronized ``rst_n``),
``status_frame_active``, ``engine_busy``, ``results_pending``, ``status_seeding``, ``frame_count`` (16).

Events, frame control to registers: ``event_frame_done``, ``event_frame_error``, ``event_overrun`` and
``event_detections_dropped``, each a pulse of exactly two ``clk`` cycles, so that exactly one ``aclk`` edge samples
it. ``list_dropped`` is high in the cycle before the edge that enters or refuses the offending detection, so
``event_detections_dropped`` rises at that edge. ``IRQ_STATUS[3]`` is set at the next ``aclk`` edge, one or two
``clk`` cycles after the insertion, and ``irq`` follows one ``aclk`` cycle later if ``IRQ_ENABLE[3]`` is set.

Clocks, resets and modes
------------------------

``clk`` runs at 8.695 ns and ``aclk`` at 17.39 ns. The SoC divides ``aclk`` from ``clk`` with their rising edges
aligned at our pins, so the two are timed together as synchronous clocks, and every path between them gets one
``clk`` period. Every signal between the domains is a level, never a toggle, so that a reset of one side alone
leaves no false event behind. An event from ``clk`` to ``aclk`` is a pulse two ``clk`` cycles long, which exactly
one ``aclk`` edge samples. A table access is a four-phase request and acknowledge: the bus side raises the request
with address and data held, the core side answers with an acknowledge and held read data and error flag, the bus
side drops the request, and the core side drops the acknowledge. The bus side answers SLVERR by itself while
``core_up`` is low, for the request in flight and for any access waiting behind it. A core reset clears ``core_up``
between clock edges, so the bus side takes it through a two-flop synchronizer (``rsp_level_sync``) and decides only
on that copy, which may trail the reset by two ``aclk`` cycles. After a pulse on ``rst_n`` shorter than a ``clk``
cycle the copy still reads 1 for up to three ``aclk`` edges, so the bus side may launch a request that it then
answers with SLVERR when the copy falls. Such a request starts in the core side at most five ``clk`` edges after
``core_up`` rises, and the first one launched on the new copy no earlier than eight, so the core side refuses every
request that starts up to the sixth edge. An error answer to an access handshaken after the reset then always
means that the table was not changed.
The core reset leaves the table port's acknowledge, error flag and read data alone, so they too change only on
``clk`` edges, and instead turns the answer of an access in progress into an error. In the other direction the
table request reaches the core through a second ``rsp_level_sync``, and the held address and data take no reset.

``rst_n`` resets the ``clk`` domain through ``rsp_reset_sync``, which asserts it at once and releases it through two
flops. ``aresetn`` enters a ``rsp_reset_sync`` of ``aclk`` in the same way, and ``rsp_reset_sync_clocked`` samples
its output with two more flops, whose copy resets every other ``aclk`` flop. The copy is asserted and released only
at ``aclk`` edges. The core reads the configuration registers at its own edges, and this keeps them and the write
path that loads them from changing between ``aclk`` edges while ``aresetn`` falls, so a frame never copies a mix of
old and reset fields at an ``rx_sof``. The synchronizer's output falls with ``aresetn`` and stays low through the
next ``aclk`` edge, so the copy takes every pulse, including one that holds no edge. The AXI outputs and ``irq`` are
gated by the synchronizer's output and both sampling flops, which holds them at 0 from the fall until the copy
releases the bus side. In test mode the reset synchronizers are bypassed so that the tester controls reset directly.

Mode ``func`` has ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` has both at 1 and both clock ports at 25 MHz.
Capture is not timed at speed. Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty.

Clock gating
~~~~~~~~~~~~

Clock gating has two levels, both built of ``rsp_clock_gate`` with ``scan_en`` as the test enable. Region gates at
the clock entry feed the units that are idle for long stretches, and unit gates inside each unit sit at the head of
each register group. A gate's enable comes from flops, set one cycle ahead of the first edge that it must pass,
because the gate's setup is checked against its early clock. A gate whose clock is held low keeps its latch open,
so a unit gate behind a region gate takes its enable at the region clock's next rising edge, as it would on a free
clock.

.. list-table::
   :header-rows: 1

   * - region clock
     - units and SRAMs
     - enable (OR of flops)
   * - ``clutter_clk``
     - clutter, ``u_clutter_ram``
     - ``in_valid`` (the west input flops), the clutter's valid and RAM-control flops (``clutter_busy``)
   * - ``image_clk``
     - beamformer with its lanes, power unit, ``u_coef_ram``
     - ``bf_busy`` (which holds the input side's ``image_valid``), ``power_busy``, table access
   * - ``map_clk``
     - map, ``u_map_ram0`` to ``u_map_ram3``
     - ``power_busy``, ``map_busy``, the search enable, table access
   * - ``search_clk``
     - CFAR, detection list, tracker with its divider, records, ``u_track_ram``
     - ``pass_start``, ``results_pending``, ``results_done``

The table access term is ``core_table_request`` or the table port's ``engaged`` flop. Every region also runs through
the core reset, so that its flops see the reset with a running clock. That term is ``reset_run``, a copy of
``!core_up`` in a flop without reset, so that it changes only at clock edges. The frame controller forms the four
enables. Each enable is high from the cycle before the region's first active edge until every flop of the region
that is not behind a unit gate is back at its rest value, and it covers the enable of every unit gate in the region.
For example, a sample that the input flops take at edge 0 raises ``in_valid``, so ``clutter_clk`` passes edge 1,
where the clutter's second stage loads it. The sample's valid then walks through the second stage, the RAM port and
the three relays to ``cr_valid``, which is cleared at edge 7, and ``clutter_busy`` holds the gate open until then.
The beamformer takes each sample one edge after the input side sets ``image_valid``, which is part of ``bf_busy``,
so the image region opens in time for it. A table request holds the image and map regions open from the edge at
which the synchronized request is seen, two edges before the RAM access, until its read data have been loaded, even
if a bus reset withdraws the request on the way. Between bins at 16 beams the lanes finish early, ``bf_busy`` falls,
and the image region stops until the next sample arrives, so the tree of the lanes and the power unit scales with
the beams.

With the clock running and no frame, every region gate is shut and every SRAM is disabled with its clock stopped.
The flops that must see every edge stay on ``clk``: the west input flops and the framing state of the input side,
the frame controller, the table port's ``clk`` half, the reset and level synchronizers. That is 54 flops (52 in
release 1.0) and 7 unit gates. The ``rx_i`` and ``rx_q`` flops take their gate's enable straight from ``rx_valid``,
because they are read only one cycle after a valid. The bus side's address and data copies load only with the ready
that takes them.

Run 07, with unit gates alone, measured 14.529 mW at full load, 9.385 mW at 16 beams and 3.738 mW idle (routed,
typical corner, ``make power``). The tree from the ``clk`` pin to the 62 unit gates, the 132 ungated flops and the
SRAM clock pins ran in every cycle and drew 2.440 mW in all three: 1.210 mW in the branches to the ungated flops,
which sit in every unit, 0.759 mW in the balancing chains ahead of shallow gates, and the rest in the shared trunk.
The bus side drew another 0.27 mW in every run, because its copies loaded in every idle ``aclk`` cycle.

Full load F and 16 beams P split into a part X that does not scale with the beams and a part V that does, with X =
2P - F = 4.24 mW and V = 10.29 mW. The ratio P/F = (X + V/2)/(X + V) is at most 60% only with X at most V/4. The
region gates take the clock tree that runs in every cycle down to the pin, the four region gates beside it and the
52 flops of release 1.0, which we estimate at 0.35 mW. In the measured windows (one snapshot of a frame) the search
region is off, the image and map regions run about 0.8 mW of their trees fully at 32 beams and about 55% of the
cycles at 16 beams, and the clutter region runs 7 of every 16 cycles at two lanes. The estimate is then F = 13.1 mW,
P = 7.6 mW (58%). Idle loses the trunk, the bus side and the ``rx_`` data flops (0.25 mW) and the clocks of the 80
flops that move into the regions (about 0.3 mW), which leaves about 0.9 mW (7%). The estimate rests on the part of
the tree that still runs in every cycle, which includes the trunk to the west input side and the chains to the flops
on ``clk``. Every 0.1 mW there costs about 0.3 points at 16 beams, and 60% holds while it stays below about 0.9 mW.
``make power`` reports that part on its own, and the routed figures of the run that signs off are the ones that
count.

The multiplier and CFAR window inputs are registers that keep their value when unused.

Test
~~~~

Scan insertion after synthesis replaces the flops and stitches eight chains. Chains 0 to 6 hold the ``clk`` flops,
stitched by location; chain 7 holds the ``aclk`` flops alone, so no chain changes clock and none needs a lockup
latch. ``scan_out`` is gated by ``test_mode`` at the north edge.

The tester launches ``scan_in`` at the mean clock arrival, while a chain's first flop can sit 0.4 ns later on a
gated branch, so each ``scan_in`` reaches its chain through a delay cell placed beside the first flop. In shift the
tester also drives ``rst_n`` and ``aresetn`` at the mean arrival. The synchronizer flops, which take the reset port
on their own reset pins, are clocked later than that, so their reset pins are fed through a delay cell as well.

Floorplan
---------

The outline follows from the synthesis of the frozen RTL (commit 4615570, run 07): 640,013 um2 of standard cells
(flops counted at the size of their scan twins, buffers left out) and 499,578 um2 of SRAMs, 1,139,591 um2 in all. At
the starting utilization of 53% the core needs 2,150,172 um2. With the core placed on whole rows (3.78 um) and sites
(0.48 um), 10.08 um and 11.34 um inside the die, the die is 1883.04 by 1179.36 um (2,220,782 um2, aspect 1.597) and
the core 1862.88 by 1156.68 um (2,154,756 um2), 52.9% full at the start. The outline is fixed from the freeze on.
After routing, standard cells may fill at most 70% of the core less the SRAMs and their keep-outs, to leave the
router room.

.. code-block:: text

    north: coefficient RAM | bus pin window (AXI, irq, scan, clocks, resets) | track RAM
   +-------------------------------------------------------------------------------+
   | u_coef_ram (R0, pins south)     |  bus side   | u_track_ram (R0, pins south)   |
   | beamformer lanes                |             | tracker, divider                |
   | power unit       frame control  | detection list, records                      | east: rec_
   |               u_map_ram2 (R0)  u_map_ram3 (R0)                                  | east: cr_
   | clutter        map channel, 140 um: read flops, rotate, read-modify-write  CFAR |
   | (west: rx_)   u_map_ram0 (MX)  u_map_ram1 (MX)                                  |
   | u_clutter_ram (MX)                                                              |
   +-------------------------------------------------------------------------------+

The SRAMs have all their pins on one long edge, which faces the logic that uses them. The coefficient and track
strips (784.48 by 64.36 um) sit in the north-west and north-east corners with their pins south, over the lanes and
the tracker, and leave a window of about 209 um between their keep-outs for the 143 north pins. The four map banks
form a 2x2 block whose rows face each other across a 140 um channel, so the read flops of all four banks, the
search's rotate and the read-modify-write sit between them. The clutter RAM takes the south-west corner next to the
``rx_`` pins, with its pins north towards the clutter unit. The south row is flush with the core edge and the strips
with the north edge. Every SRAM has a 40 um keep-out. The ``cr_`` pins sit on the east edge at the height of the map
block's top, and the ``rec_`` pins above them, south of the track RAM.

Power grid
~~~~~~~~~~

Metal1 rails carry the rows. TopMetal1 straps, 4 um wide, run north to south in pairs, two per net in every 151.2 um
(a pitch of 75.6 um per net), so that each assumed SoC TopMetal2 strap crosses one strap of each net. They are the
block's supply pins, and nothing of the block is on TopMetal2. The rails join the straps through via stacks. The
SRAMs' supply pins run north to south on Metal4, so a macro grid lays Metal5 straps every 15 um per net across them
and joins those to TopMetal1. The plan also called for Metal5 straps over the standard cells. With them the grid
generator could not connect the rails in the channels between macros (``PDN-0179``), so the standard cells are fed
from TopMetal1 alone and Metal5 stays free for signals outside the SRAMs.

Clock tree
~~~~~~~~~~

Both clocks enter at the north window. The four region gates stand in a row just inside the core under the ``clk`` pin,
fixed there before placement, so the part of the tree that runs in every cycle is the pin, these gates, the unit gates
and flops that stay on ``clk``. The kit's fanout limit of 8 binds the tree as well, so leaves take at most 8 sinks, the
root is buffered every 100 um, and the flow stops if any clock net drives more than 8 pins. The tree is built of
``sg13g2_buf_8`` and ``sg13g2_buf_4``. Left to itself the builder takes ``sg13g2_buf_16`` throughout, and that tree drew
three quarters of the idle power.

The builder balances each shallow gated branch against the deepest ones (the CFAR's and the tracker's, seven
levels below their gates) with a chain of buffers ahead of the branch's gate. Once the tree is built every stage of
a chain but the last is made an ``sg13g2_buf_1``, and the chain is shortened to its former delay. A chain that ends
at a clock gate is then moved behind it, between the gate's output and its branch, so that it runs only while the
gate is open. Only the chains to the flops that stay on ``clk`` run in every cycle. A branch's arrival moves by at
most about 0.1 ns, which the repair that follows absorbs.

The builder balances every branch up to the latest one, which with the region level is about 1.3 ns after the mean
arrival. That put the ``rx_`` port registers 0.88 ns after the mean (the window is 300 ps) and the table port's
``clk`` half 3 ns after ``aclk``, so the paths between the two clocks missed by up to 1.02 ns and took 2,136 hold
buffers (run 08). After the chains are moved, each chain, from the root outwards, is therefore cut back by the
stages by which the registers below it come after the mean ``clk`` arrival, and ``aclk`` gets a chain of
``sg13g2_buf_1`` at its pin that brings its registers to the same mean, since the two clocks are timed as one. On
run 08's placement this left the ``rx_``, ``cr_`` and ``rec_`` registers within 0.15 ns of the 3.58 ns mean, the
``aclk`` registers at 3.59 ns, and 400 hold buffers (estimated parasitics).

After the tree is built the SDC is read again, so that the port budgets count from the mean arrival at the port
registers, and the timing is repaired at the slow and fast corners.

The mean arrival of ``clk`` at the registers must stay at or below 4.0 ns at the slow corner, so that the 5% derate
on the unshared part of the tree costs at most 0.2 ns. Run 07, with one level of gates, had 2.53 ns. The region
level adds the trunk from the pin to the region gates, the gate itself and the region's own trunk, about 1 ns, and
the builder then delays the flops that stay on ``clk`` to match (3.53 ns mean after the tree of the first
region-gated placement, estimated parasitics).

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read data to the flop at its pins
     - 8.695 - 0.26 - 6.4 x 1.05 = 1.7 ns for wire, setup and skew (512x32); 2.97 ns for the 64x64
   * - ``rx_`` port to the west input flops
     - 8.695 - 3.9 - 0.26 = 4.5 ns, with no logic in front of the flops
   * - last flop to a ``cr_`` port
     - 8.695 - 4.3 - 0.26 = 4.1 ns, from the east output flops
   * - ``rec_`` ports
     - 8.695 - 3.5 - 0.26 = 4.9 ns each way, flops at the east edge
   * - AXI ports
     - 17.39 - 8.7 - 0.26 = 8.4 ns, flops of the bus side near the north window
   * - paths between ``clk`` and ``aclk``
     - one ``clk`` period less 0.56 ns setup and 0.35 ns hold uncertainty (0.3 ns of pin skew included)

Scan
~~~~

Run 04 has 5,539 flops and 62 clock gates. Chains 0 to 6 hold the ``clk`` flops, 747 or 748 each, stitched by
location after global placement, and chain 7 holds the 304 ``aclk`` flops. The two flops of each synchronizer stay
next to each other in their chain, and no chain ends on a synchronizer's first stage. Release 1.1 stitched its
three new ``clk`` flops into chains 0 to 6 beside their neighbours and its two new ``aclk`` flops into chain 7, which
gave chains of 764, 763, 763, 763, 764, 765, 763 and 306 flops (run 14).

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 builds the 1.1 source again from RTL on the same outline, pins and SRAM placement, with no constraint or
exception loosened, and aims at 5% less standard-cell area and power than release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 13, 14)
     - release 1.2 goal
     - measured by
   * - standard-cell area
     - 794,379 um2
     - at most 755,000 um2
     - sign-off ``cell_area_um2``
   * - power at the sign-off workload
     - 15.174 mW (SRAMs 4.45 mW, an estimate)
     - at most 14.65 mW
     - sign-off ``power_mw``
   * - standard cells at full load
     - 12.548 mW
     - at most 11.92 mW
     - ``make power``
   * - standard cells at 16 beams
     - 7.266 mW (57.9%)
     - at most 7.27 mW and 60% of full load
     - ``make power``
   * - standard cells in idle
     - 1.085 mW (8.6%)
     - at most 1.085 mW and 15% of full load
     - ``make power``

The first two are goals in the sign-off configuration and the last three are checks of the power script, all
measured as in run 16: typical corner, the signed-off netlist with its SPEF, and the bench's power windows. Below
12.11 mW of full load the 60% ratio binds before the 16-beam figure does. At 11.92 mW the 16-beam power must be at
most 7.15 mW, so at least 18% of any full-load saving must also come off at 16 beams. A cut that lands only on logic
that runs at full load would leave 16 beams at 61%.

Run 16 split 1.1's signed-off database by cell class and unit (``make breakdown``):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - full load (mW)
     - 16 beams (mW)
     - idle (mW)
   * - sequential
     - 5,651
     - 358,867
     - 4.849
     - 2.807
     - 0.325
   * - combinational
     - 31,783
     - 284,010
     - 2.705
     - 1.374
     - 0.004
   * - clock tree and gates
     - 2,028
     - 40,597
     - 4.139
     - 2.630
     - 0.754
   * - timing and fanout repair buffers
     - 5,133
     - 43,310
     - 0.756
     - 0.392
     - 0.001
   * - tie cells
     - 5,680
     - 41,223
     - 0
     - 0
     - 0
   * - hold cells
     - 1,601
     - 26,144
     - 0.098
     - 0.062
     - 0.001
   * - antenna diodes
     - 42
     - 229
     - 0
     - 0
     - 0

The flops cannot shrink, since each is the kit's one scan flop with a reset at its smallest drive, and 98% of the
combinational cells are already at the smallest drive. The full-load window is a snapshot of beamforming, so the
beamformer draws 9.38 of the 12.55 mW, 2.39 mW of it in its clock branches. The area therefore comes from cells
that the flow added (tie and hold cells, clock buffers), and the power from the clock tree, which is a third of full
load and two thirds of idle.

Tie cells
   The floorplan gives each constant pin its own tie cell, and 5,008 of the 5,680 ties hold the reset pins of flops
   without a reset high. After global placement and scan stitching, the constant pins of each kind are taken in bands
   40 um high, west to east and back, and cut into groups of at most eight (the fanout limit) whose loads lie within
   80 um of the group's first, and one tie drives each group from its middle. Detailed placement then legalizes each
   moved tie, outside the SRAM keep-outs. On the head's placement this leaves 692 tie-high and 86 tie-low cells,
   35,500 um2 less. The logic is unchanged, so scan, the reset check and the equivalence check see the same
   constants. Scan stitching keeps each synchronizer pair together by its first stage, a flop whose D comes from a
   tie-high cell (the reset synchronizers) or from a flop on the other clock (the level synchronizers), and it runs
   before the ties are shared, so that every reset synchronizer still has its own tie.

Hold cells
   Release 1.1 repaired hold to 0.1 ns after the tree, at global route and in the routed ECO. On its sign-off
   extraction, timed one corner and mode at a time, 776 of its 1,611 delay cells could go with 30 ps left at every
   corner and mode. Of those, 403 came from the 0.1 ns margin itself, 267 from the tree stage's placement parasitics,
   which read the clock-gate nets up to 0.32 ns slow, and 106 were made redundant by cells added upstream later.
   Hold is now repaired to 0 ns after the tree and to 0.03 ns at global route and in the routed ECO, whose timing uses
   the sign-off extraction rules, with the test pins free so that shift paths are repaired too. What the global
   route view reads too well falls to the ECO, which repairs every miss at both corners and is then judged by the
   sign-off command. The fast corner binds most hold cells, and the slow corner 145 of those at SRAM inputs, where
   each cell adds 0.6 ns, so the paths between the two clocks and into the SRAMs keep most of theirs.

Clock tree
   In release 1.1 the builder drove every leaf of at most eight flops with ``sg13g2_buf_8`` (955 leaves, 470 more
   ``buf_8`` above them) and added 350 balancing loads, about 1.7 pF of input capacitance that switches in every
   cycle of its branch. A leaf's load is 4 to 8 clock pins on 63 to 170 um of wire (0.03 to 0.05 pF), which
   ``sg13g2_buf_2`` drives with about 0.1 ns of slew at the typical corner. The builder now takes ``sg13g2_buf_2``
   at the leaves and ``sg13g2_buf_8`` at the root, with no balancing loads, and the flow then sizes each leaf whose
   slew exceeds 0.15 ns at the slow corner up to ``sg13g2_buf_4`` and then ``sg13g2_buf_8``. The buffers above
   the leaves keep ``sg13g2_buf_8``: with smaller ones the mean arrival at the slow corner came to 4.29 ns, over
   the 4.0 ns bar. On the head's placement the tree's power fell from 4.16 to 3.25 mW at full load and from 2.67 to
   2.17 mW at 16 beams, and its area from 39,980 to 24,035 um2 (clocks propagated before the placement estimate).
   Idle fell only from 0.80 to 0.76 mW, because the part that runs in every cycle is mostly the chains of
   ``sg13g2_buf_1`` and the ``buf_8`` tree that bring the 75 ungated flops out to the gated branches' 3.5 ns, which
   this change leaves as they were. The worst ``cr_`` register came 304 ps before the mean on the estimate, 4 ps
   outside the window, which the routed run decides.

   Run 17 showed that the branch buffers above the leaves can lie far from some of their registers: four clock pins
   560 to 870 um from their ``buf_8`` had 155 to 205 ps of slew at the typical corner, over the 150 ps bar, while a
   ``buf_8`` with eight pins stays under it up to about 500 um of wire. After the leaf sizing, registers more than
   300 um from their branch buffer therefore go, by groups, to copies of it placed among them and fed from its own
   input net, so the branch keeps its level; where all of a branch's registers are far, the buffer itself moves to
   the largest group (run 18 had left one buffer without a load). The aclk chain, legalized after it is stacked, is
   trimmed until aclk lies within half a stage of the clk mean. Run 18 had 103.6 ps of worst clock slew at the
   typical corner.

Sizing
   Power recovery by downsizing on the head's tree-stage database resized 737 cells and saved 2,266 um2 (0.3%), while
   the worst setup slack fell from +0.065 to +0.039 ns. The gain is too small for the slack that it takes, so sizing
   stays as the repair leaves it.

Power grid
   The plan's Metal5 straps over the standard cells were never built (section Power grid). The only Metal5 shapes
   outside the SRAMs in 1.1's database are the 4 by 0.6 um landings of the rail-to-TopMetal1 via stacks, 4,917 of
   them. The grid stays as it is, so Metal5 stays free for signals. The SoC's grid drop adds to the block's, so we
   hold the block to half of the specification's 3%, 1.5% per rail, with the supply at the block's TopMetal1 pins.
   Release 1.1 dropped 0.374 mV on ``VDD`` and 0.32 mV on ``VSS`` (0.03%).

Release history
---------------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
     - how it was built
   * - 1.0
     - adac671
     - first release
     - full flow from RTL, signed off in run 12
   * - 1.1
     - f737dda
     - ``DETECTIONS_DROPPED`` (section Detection list), ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``, ``ID`` version 2
     - functional ECO on 1.0's signed-off database, signed off in runs 13 and 14

Release 1.0 left software no way to tell when a scene had more than 16 detections, so a crowded cabin lost targets
without notice. Release 1.1 adds the drop flag in the detection list, two event flops in the frame controller and
bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, five flops in all. Its ``ID`` reads version 2 (0x4A52_0202 with two
lanes), where 1.0 reads 0x4A52_0102, and bit 3 of both registers reads 0 and ignores writes in 1.0. The list, the
records and the rest of the block are unchanged.

The change was small enough for an ECO. Synthesized alone against the slow Liberty it is 37 cells, and with the five
scan flops and one tie cell 43, which is 0.08% of 1.0's 51,860 placed cells. The ECO placed the new cells in free
rows next to the logic and moved no released cell, and the layout added 50 cells in all (run 13). A full synthesis of
the 1.1 RTL gives 47,351 cells against 1.0's 46,949, because ABC maps the whole block afresh, so an implementation of
the source as it now is will differ from 1.1's layout in every cell. Since 1.1 the source holds 1.1's RTL, and the
next releases are new implementations from it.
