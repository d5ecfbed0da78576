Jute-RSP interface
==================

This document gives everything that can be seen at the ports of ``jute_rsp``: the signals, the register map, the
table windows, the record formats, what each reset does and what happens when two requests meet. A testbench can be
written from it together with the arithmetic in the plan. Section Release history gives what each release
changed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 115 MHz
   * - ``aclk``
     - in
     - 1
     -
     - north
     - bus clock, 57.5 MHz, divided from ``clk`` by the SoC with rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - north
     - bus reset, active low
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample is present this cycle
   * - ``rx_i``, ``rx_q``
     - in
     - 12 each
     - ``clk``
     - west
     - sample, two's complement
   * - ``rx_sof``
     - in
     - 1
     - ``clk``
     - west
     - first sample of a frame (also the first of its first snapshot), read only while ``rx_valid`` is high
   * - ``rx_sos``
     - in
     - 1
     - ``clk``
     - west
     - first sample of a snapshot, read only while ``rx_valid`` is high
   * - ``cr_valid``
     - out
     - 1
     - ``clk``
     - east
     - a clutter-removed sample is present this cycle
   * - ``cr_i``, ``cr_q``
     - out
     - 13 each
     - ``clk``
     - east
     - clutter-removed sample, two's complement
   * - ``cr_sof``, ``cr_sos``
     - out
     - 1 each
     - ``clk``
     - east
     - the markers that came with the sample
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - east
     - a record is offered
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - east
     - record (formats below)
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - east
     - the record is taken in a cycle with ``rec_valid`` and ``rec_ready`` high
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``aclk``
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``awprot`` and ``arprot`` present
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - north
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 during scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - north
     - scan shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift clock
     - north
     - scan chains 0 to 7; ``scan_out`` is 0 while ``test_mode`` is 0

The AXI ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``,
``s_axi_arprot[2:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Every output is driven from a flop. Outputs are 0 while their domain is in reset. ``cr_i``, ``cr_q``, ``cr_sof``,
``cr_sos`` and ``rec_data`` keep their last value while their valid is low.

Receiver stream
---------------

A snapshot is 512 samples, antenna index fastest, then range bin: sample ``n`` of a snapshot is antenna ``n mod 8``
of bin ``n / 8``. A frame is ``SNAPSHOTS`` snapshots. Consecutive samples of a frame must be at least ``32/LANES``
cycles apart (8 cycles at four lanes, 16 at two). There is no backpressure. After the last sample of a frame the
receiver is expected to stay idle for at least 16,384 cycles.

A sample with ``rx_sof`` starts a frame whether or not ``rx_sos`` is also set. The frame is *accepted* when
``CTRL.ENABLE`` is 1 in that cycle. An accepted frame copies ``FRAME_CFG``, ``CFAR_CFG`` and the ``TRK_``
registers, and the whole frame uses that copy (see "Where requests meet"). A frame whose samples stop stays in
progress, with tables refused, until the next ``rx_sof`` or a core reset.

Clutter-removed stream
----------------------

Every sample that arrives while the clutter stream is active leaves on ``cr_`` exactly 6 cycles later: a sample
presented on ``rx_`` in cycle ``t`` is presented on ``cr_`` in cycle ``t + 6``, with its own ``rx_sof`` and
``rx_sos`` copied to ``cr_sof`` and ``cr_sos``. The stream never stalls and never reorders.

The clutter stream becomes active at an accepted ``rx_sof`` (that sample is the first output), and becomes inactive
at a ``rx_sof`` that is not accepted (that sample is dropped) or at a core reset. A sample that arrives while the
clutter stream is inactive is dropped. It does not leave on ``cr_``, does not update the background and does not count
as an entry. Between frames the stream stays active, so samples that follow a finished or failed frame still leave
on ``cr_``.

Values are exact (as the plan's clutter arithmetic gives them) as long as consecutive samples are at least 4 cycles
apart. For two consecutive samples less than 4 cycles apart, which are a framing error anyway, the count, order,
markers and latency of the outputs are still exact, but the values of both and the background entries that both
update are not defined.

Record stream
-------------

After each searched frame the block sends one header record, then one record for each detection in list order, then
one record for each live track in slot order. ``rec_valid`` stays high and ``rec_data`` stable until the record is
taken. Bits [63:60] give the record type.

Header record (type 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - 1
   * - [59:44]
     - frame number, the value of ``FRAME_COUNT`` before the frame was accepted, so the first frame after a core
       reset is 0
   * - [43:39]
     - number of detection records that follow, 0 to 16
   * - [38:35]
     - number of track records that follow, 0 to 8
   * - [34:31]
     - frames predicted at this tracker run, 1 to 8, or 15 if more than 8 frames had elapsed
   * - [30]
     - 1 if all tracks were dropped because more than 8 frames had elapsed
   * - [29:0]
     - 0

Detection record (type 2):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - 2
   * - [59:56]
     - position in the list, 0 is the strongest
   * - [55:50]
     - range bin, 0 to 63
   * - [49:45]
     - beam, 0 to 31
   * - [44:32]
     - 0
   * - [31:0]
     - cell power (map word)

Track record (type 3):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - 3
   * - [59:57]
     - slot, 0 to 7
   * - [56:53]
     - consecutive misses
   * - [52:48]
     - 0
   * - [47:32]
     - range position, bits [25:10] of the state word (Q10.6 in bins)
   * - [31:16]
     - beam position, bits [25:10] of the state word (Q10.6 in beams)
   * - [15:8]
     - range velocity, bits [19:12] of the state word (Q4.4 in bins per frame)
   * - [7:0]
     - beam velocity, bits [19:12] of the state word (Q4.4 in beams per frame)

AXI4-Lite slave
---------------

The slave handles one write and one read at a time. It raises ``s_axi_awready`` and ``s_axi_wready`` together, in a
cycle in which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and no write is in progress, so the address and
data are always taken in the same cycle. ``s_axi_arready`` is raised in a cycle with ``s_axi_arvalid`` high and no
read in progress. A register write takes effect at the ``aclk`` edge that completes its handshake, the edge at which
valid and ready are both high. A register read returns the value that the register takes at its own handshake edge,
so it sees a write or an event taken at that same edge. Register accesses answer in the next cycle. While the core
is up, table accesses answer 4 to 12 ``aclk`` cycles after their handshake. ``s_axi_wstrb`` selects the bytes
written, in registers and tables alike. ``s_axi_awprot`` and ``s_axi_arprot`` are not used. ``bresp`` and ``rresp``
are OKAY (0) or SLVERR (2), and ``s_axi_rdata`` is 0 with SLVERR.

Register map
------------

Byte addresses. Registers are 32 bits; undefined bits read 0 and ignore writes. Addresses below 0x1000 that no
register uses read 0, ignore writes and answer OKAY, as do addresses above 0x11FF and below 0x4000, and from 0x6000
up.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A52_0202 (two lanes)
     - [31:16] 0x4A52, [15:8] version 2, [3:0] ``LANES``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: accept frames at ``rx_sof``
   * - 0x0008
     - ``STATUS``
     - RO
     - 
     - [0] ``CORE_UP``: core out of reset. [1] ``FRAME_ACTIVE``: from an accepted ``rx_sof`` to the frame's last
       sample or the error that makes it bad. [2] ``ENGINE_BUSY``: tables are refused. It is 1 from an accepted
       ``rx_sof`` until the frame's header record is offered, or until its imaging has drained when the frame is
       bad or skipped. [3] ``RESULTS_PENDING``: from the start of a frame's search until its last record is taken.
       [4] ``SEEDING``: the clutter background is being reseeded. A read shows each change within 6 ``clk`` cycles
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``FRAME_DONE``: the last record of a frame was taken. [1] ``FRAME_ERR``. [2] ``RESULT_OVERRUN``.
       [3] ``DETECTIONS_DROPPED``: a search found more than 16 detections
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0], one bit for each ``IRQ_STATUS`` bit
   * - 0x0014
     - ``FRAME_CFG``
     - RW
     - 0x0004_0108
     - [6:0] ``SNAPSHOTS``, 8 to 64 (a write outside that range stores the nearer limit). [8] ``BEAMS32``: 1 for
       32 beams, 0 for 16. [19:16] ``CLUTTER_SHIFT``
   * - 0x0018
     - ``CFAR_CFG``
     - RW
     - 0x0000_0030
     - [7:0] ``SCALE``, unsigned Q4.4
   * - 0x001C
     - ``TRK_GATE``
     - RW
     - 0x0000_0400
     - [15:0] gate on the squared distance, unsigned Q8.8 in cells squared
   * - 0x0020
     - ``TRK_R``
     - RW
     - 0x0001_0000
     - measurement variance, Q15.16
   * - 0x0024
     - ``TRK_Q``
     - RW
     - 0x0000_1000
     - velocity process variance, Q15.16
   * - 0x0028
     - ``TRK_P0``
     - RW
     - 0x0001_0000
     - velocity variance of a new track, Q15.16
   * - 0x002C
     - ``TRK_MISS``
     - RW
     - 0x0000_0003
     - [3:0] misses after which a track is dropped
   * - 0x0030
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames accepted since the core reset

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, one ``aclk`` cycle after the change. ``STATUS`` and
``FRAME_COUNT`` read 0 while the core is in reset, except that a ``STATUS`` read at the first or second ``aclk`` edge
after ``rst_n`` falls may return 0x11 (``CORE_UP`` and ``SEEDING``).

``DETECTIONS_DROPPED`` tells software that a frame had more detections than the list keeps, so some targets went
unreported. It is set when the search offers a detection to a list that already holds 16, whether that detection
displaces the weakest entry or is not entered, and it is set at most once for each searched frame. A frame with
exactly 16 detections fills the list and does not set it. A frame with 17 sets it once, and so does a frame
with 40. Either frame still sends 16 detection records, the strongest 16 (plan, section Detection list). The bit is
set before the frame's header record is offered, and so before that frame's ``FRAME_DONE``. Frames that are skipped
or bad are not searched and never set it.

The bit is set at a fixed time after the frame's last sample, because the search visits one cell per cycle in the
order of the plan (section CFAR). Count the rising ``clk`` edges from the one that takes the last sample of the
frame's last snapshot as edge 0. The 17th detection offered to the list, at beam ``a`` and range bin ``r``, reaches
the list at edge ``164 + 64*(a-1) + r`` with 32 beams, or ``100 + 64*(a-1) + r`` with 16 beams. These counts hold
for the block as built, with two lanes. ``IRQ_STATUS[3]`` is set at the first rising edge of ``aclk`` after that
edge, one or two ``clk`` cycles later, and ``irq`` follows one ``aclk`` cycle after that. For example, a 17th
detection at beam 9, bin 50 reaches the list at edge 726 and the bit is set at edge 727 or 728, whichever is an
``aclk`` edge.

Tables
------

.. list-table::
   :header-rows: 1

   * - window
     - table
     - access
     - layout
   * - 0x1000 to 0x11FF
     - steering coefficients
     - RW
     - word ``w`` (0 to 63) has its bits [31:0] at 0x1000 + 8w and its bits [63:32] at 0x1004 + 8w
   * - 0x4000 to 0x5FFF
     - range-angle map
     - RO
     - bank ``k`` word ``n`` at 0x4000 + 0x800k + 4n

Coefficient word ``w = g*8 + a`` holds the coefficients of antenna ``a`` for beams ``4g`` to ``4g+3``. Beam
``4g+s`` uses bits [16s+15:16s], with the I part in the low byte and the Q part in the high byte, both two's
complement Q1.7. Map cell (bin, beam) is bank ``beam mod 4``, word ``bin*8 + beam/4``. Map words are valid after a
frame's search and until the next accepted frame writes them.

A table access is served only while the core is up and ``ENGINE_BUSY`` is 0. Otherwise it answers SLVERR and changes
nothing. A write to the map window answers SLVERR and changes nothing.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous and active low. ``rst_n`` is released inside the ``clk`` domain through
two flops, and the core's flops first change at the third rising ``clk`` edge after the pin rises. ``aresetn`` is
released through two flops and then two more, which keep the bus side to ``aclk`` edges, and the bus side's flops
first change at the fifth rising ``aclk`` edge after the pin rises. Each reset acts on every pulse of at least 1 ns,
even one that holds no clock edge. The 1 ns covers the input's delay cell and the synchronizer flops' minimum reset
pulse width (0.18 ns at the slow corner with a sharp edge, 0.85 ns with a 0.5 ns edge). With ``test_mode`` at 1 the
release is direct.

With ``rst_n`` alone asserted, the core drops every sample, holds ``cr_valid`` and ``rec_valid`` low, and clears its
counters, the detection list and its drop flag (plan, section Detection list), pending results and the valid bit
of every track. The contents of the four SRAM tables are kept, except that a word being written in the cycle in which
``rst_n`` falls may be lost. After release the clutter stream stays inactive until the next accepted ``rx_sof``, and
the background is reseeded until one complete snapshot of 512 samples has been written (``STATUS.SEEDING``). The bus
side stays up: registers keep their values, and every table access answers SLVERR, including one still waiting behind
another. An access in progress when ``rst_n`` is asserted answers SLVERR and may already have been carried out. When
``rst_n`` falls less than one ``clk`` period before the ``aclk`` edge at which the answer is given, the access has
been carried out and may answer OKAY. A table access handshaken after ``rst_n`` falls and before the eighth rising
``clk`` edge after it rises answers SLVERR and changes nothing, and one handshaken at that edge or later is served.
The core acts again from the third edge, so an access handshaken at one of the first two or three ``aclk`` edges at
which the core acts is refused although the core is up.
``IRQ_STATUS`` keeps its bits, so a ``DETECTIONS_DROPPED`` set before the reset stays set until software clears it.
An event reaches ``IRQ_STATUS`` at the first ``aclk`` edge after the core raises it, and ``rst_n`` clears the core's
event flops as it falls. An event is therefore set if its ``aclk`` edge comes before ``rst_n`` falls, and lost if
``rst_n`` falls at least one ``clk`` period before that edge. When ``rst_n`` falls less than one ``clk`` period
before the edge, either outcome is correct, because the reset reaches the event flops through the synchronizer and
the reset tree. For a search with more than 16 detections that the reset cuts short, this gives three outcomes:

- ``rst_n`` falls before the 17th detection reaches the list: the search stops, and ``DETECTIONS_DROPPED`` is not
  set.
- ``rst_n`` falls after the 17th detection has reached the list and at least one ``clk`` period before the ``aclk``
  edge that would set the bit (see section Register map): the event is lost, and the bit is not set. This can
  happen only when that edge is the second ``clk`` edge after the detection reached the list.
- ``rst_n`` falls after that ``aclk`` edge: the bit is set and stays set.

In each case the frame sends no records and sets no ``FRAME_DONE``. The same rule holds for the other three events.

With ``aresetn`` alone asserted, every AXI output and ``irq`` is held at 0 from its fall until the bus side leaves
reset. The rest of the bus side takes the reset only at ``aclk`` edges, and the registers return to their reset
values at the third rising ``aclk`` edge after the fall (the fourth when ``aresetn`` falls within a flop's setup time
of an edge), even when ``aresetn`` has risen again before that edge. An access in progress as ``aresetn`` falls gets
no answer. An access counts as in progress from the cycle in which its ready is high, also when ``aresetn`` falls in
that cycle. A register write in progress may take effect before the registers reset, and a table access in progress
may or may not have been carried out in the core. The core finishes a frame in progress, including its search and
records, with its own copy of the configuration. Once ``CTRL.ENABLE`` has reset to 0 it accepts no frame.
``IRQ_STATUS`` is held in reset from the fall of ``aresetn`` up to and including the fourth rising ``aclk`` edge
after it rises, so an event whose ``aclk`` edge falls in that time is lost. The detection list keeps its drop flag
through a bus reset, so a search whose ``DETECTIONS_DROPPED`` was lost this way does not set the bit after
``aresetn`` rises, however many more detections meet the full list.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - meeting
     - outcome
   * - any table
     - host access while ``ENGINE_BUSY`` is 1
     - SLVERR, nothing changes
   * - any table
     - host access while the core is in reset, or before the eighth rising ``clk`` edge after ``rst_n`` rises
     - SLVERR, nothing changes
   * - any table
     - the core enters reset during an access
     - as given in section Resets
   * - any table
     - an accepted ``rx_sof`` arrives while a table access is being served
     - the access completes normally; the frame's first use of a table comes at least 64 cycles later
   * - configuration
     - register write during a frame
     - the frame keeps its copy taken at ``rx_sof``, and the new value applies from the next accepted frame
   * - configuration
     - register write in the same cycle as an accepted ``rx_sof``
     - the frame copies the written value when the write takes effect at the edge that registers the ``rx_sof``,
       because the copy is taken one edge later. Acceptance still uses ``CTRL.ENABLE`` as it was before that edge
   * - registers
     - read and write accepted in the same cycle
     - the write is done first, so the read returns the written value
   * - tables
     - read and write accepted in the same cycle
     - the write is served first, then the read
   * - ``IRQ_STATUS``
     - a read whose handshake edge is the ``aclk`` edge that sets an event bit
     - the read returns the bit set
   * - ``IRQ_STATUS``
     - write-one-to-clear and a new event in the same cycle
     - the event bit stays set, and the other bits written with 1 are cleared. For example, a write of 0x8 in the
       ``aclk`` cycle in which ``DETECTIONS_DROPPED`` is set leaves that bit set
   * - record stream
     - frame k's records still pending when frame k+1's search would start
     - frame k+1 is skipped as a whole (no search, no list or track change, no records), ``RESULT_OVERRUN`` is set,
       and its prediction is made up at the next tracker run. Counting the edge that takes frame k+1's last sample
       as edge 0, frame k+1 is searched if frame k's last record is taken (``rec_valid`` and ``rec_ready`` high) at
       edge 143 or earlier, and skipped if it is taken later. With 16 beams the edge is 79
   * - input
     - samples of an accepted frame closer than ``32/LANES`` cycles, an ``rx_sos`` at any sample but the first of a
       snapshot, or a sample after 512 that has no ``rx_sos``
     - the frame is bad: it is not searched, ``FRAME_ERR`` is set once, ``FRAME_ACTIVE`` falls, the clutter stream
       continues and the rest of the frame is neither imaged nor checked
   * - input
     - an ``rx_sof`` before the frame in progress has all its snapshots
     - the old frame is bad and ``FRAME_ERR`` is set, and the new frame starts. An ``rx_sof`` that ends a frame
       already bad sets nothing more
   * - input
     - samples after a frame's last snapshot and before the next ``rx_sof``
     - the frame ends, still good, at its programmed snapshot count. Each later sample sets ``FRAME_ERR`` and only
       feeds the clutter stream
   * - map banks
     - an accepted ``rx_sof`` before the search of the previous frame has finished reading the map
     - the new frame is bad, it is not imaged and ``FRAME_ERR`` is set; the clutter stream continues. Counting the
       edge that takes the previous frame's last sample as edge 0, an ``rx_sof`` taken by the input flops at edge
       2,071 or earlier makes the new frame bad, and one taken at edge 2,072 or later starts it normally. With 16
       beams the edge is 984, and after a skipped frame it is 145 (81 with 16 beams)
   * - tracks
     - more than 8 frames, searched, skipped or bad, accepted after the previous searched frame, or since the core
       reset, up to and including the frame of this tracker run (records held back by ``rec_ready``)
     - all tracks are dropped before association, and the header says so

Release history
---------------

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - change
   * - 1.0
     - 0x4A52_0102
     - first release. ``IRQ_STATUS`` and ``IRQ_ENABLE`` have bits [2:0], and bit 3 of each reads 0 and ignores
       writes
   * - 1.1
     - 0x4A52_0202
     - ``DETECTIONS_DROPPED`` (``IRQ_STATUS[3]``) and its enable ``IRQ_ENABLE[3]``, and version 2 in ``ID``. The
       records, the tables and every other register are unchanged
