Verification
============

The block is verified by one self-checking testbench, ``tb/jute_rsp_tb.sv``, against the bit-exact Python model in
``model/``. The model was written from the specification alone, and the bench was written from the specification by
someone other than the RTL's authors. ``model/gen_cases.py`` builds a scene for each run (static clutter, moving
point targets with Doppler, noise, and a quantized steering set for eight antennas), runs the model over it and
writes the stimulus and every expected output to ``tests/cases/NAME/``. ``make model`` rebuilds them. The bench
drives the stream with exact cycle spacing, and checks every ``cr_`` output with its latency, every record, the
registers, the interrupt and each response.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - three frames of 32 beams at the full input rate. Prints ``FIGURE snapshot_cycles``, ``lanes``,
       ``gap_cycles`` and ``clutter_latency``, and gives the activity for power at full load
   * - ``beams16``
     - two frames of 16 beams, the partial-load activity
   * - ``idle``
     - 20,000 cycles with the clock running and no frame; nothing may leave and ``irq`` stays low
   * - ``reset_core``
     - ``rst_n`` alone in mid-frame, a table read during the reset, the exact release edge, reseeding, and the
       test-mode bypass of both synchronizers. Last, in test mode, a pulse on ``rst_n`` that meets no clock edge,
       in the one cycle in which bin 10 waits for the lanes, after which the map must still hold the previous
       frame's powers in that bin. Then, with the core idle, 730 pulses on ``rst_n`` between two ``clk`` edges
       against coefficient accesses (section Release 1.5)
   * - ``reset_bus``
     - ``aresetn`` alone with a write in flight; the core finishes its frame and accepts no more; access in the
       first cycle after release, taken at the exact edge. Also drops tracks on a miss and divides by zero in the
       gain. After a core reset, case ``reset_pulse``: ``aresetn`` pulses that hold no ``aclk`` edge (section
       Release 1.4)
   * - ``overrun``
     - ``rec_ready`` held low across the next frame's search (review finding R2), then across nine more frames so
       that every track is dropped (S4)
   * - ``framing``
     - an early ``rx_sos`` (S1), one snapshot too many (S5), samples too close, and a frame that arrives during
       the search (R4)
   * - ``tables``
     - coefficient writes with byte strobes, the whole map read back, refusals while busy, read and write in one
       cycle, write-one-to-clear against an event in the same cycle, unmapped addresses, register limits. After a
       core reset, case ``tables_frame_end``: a coefficient read or write whose handshake falls on the ``aclk`` edge
       that takes a frame's last sample, with 32 beams at one sample every 18 cycles and with 16 beams at the full
       rate, must be refused and leave the word and bin 63 of the map (read back) as the model gives them
   * - ``association``
     - six tracks from three pairs of targets, then in each frame one weaker target between the tracks of a pair,
       which the first track takes and the second must then miss. Strong new targets push these detections to
       list positions 7 to 15, and both the generator and the bench check that they do
   * - ``predictions``
     - seven tracks in frame 1 leave one slot free. In frame 2 they take list positions 0 to 6, so the new track
       in slot 7 must start from position 7. Seven short frames then fail, and the last frame predicts all eight
       tracks eight times, the most before they are dropped, with 16 detections. Prints ``FIGURE gap_cycles`` for
       that frame and fails above 16,384 cycles
   * - ``detections_dropped``
     - frames of 16, 17, 45 and 45 local maxima against ``DETECTIONS_DROPPED`` and ``irq`` (section Release 1.1)
   * - ``reset_search``
     - a core reset that cuts a search short on either side of the event's two edges (section Release 1.1)

All twelve runs took 19.8 seconds of simulation together in the sign-off command's bench of release 1.4's release
run (run 26). Its gate-level check ran all twelve on run 25's synthesized and final netlists, each from three random
starts and from all ones, and all passed. An early version of the search tested cells in the pipeline's first steps,
whose window flops have no reset, and so reported a false detection from a random start; the search now skips them.

On the frozen RTL the frame of ``predictions`` takes 3,760 cycles from its last sample to its last record, 336 more
than the worst frame of ``workload`` (3,424). That is six cycles for each of the seven further predictions of each
of the eight tracks.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the runs and draws mutants from the RTL. On the
frozen RTL (commit 4615570) coverage was 100% of lines (1,190) and 98.6% of branches (438 of 444), and the bench
caught 28 of 30 mutants drawn over all modules (93%) and 18 of 20 in control logic (90%), against bars of 85% and
70%. On release 1.4's RTL (run 26) coverage is 100% of lines (1,213) and 98.7% of branches (452 of 458), and the
bench catches 29 of 30 and 18 of 20. The same six branches are not reached: the prediction count saturating at 15
on an overrun, a miss count reaching 15, the negative saturation of a track distance, one arm of the beamformer's
sequencer, and the two arms of the frame controller's configuration copy in which ``frame_accept`` is low. That
copy is clocked only at an accepted ``rx_sof``, so those two arms can run only in scan.

A detection that a track takes must be marked taken, or a later track or a new track could use it again.
``model/gen_cases.py`` can rerun a scene in the model with the mark of one list position never set and compare the
records, which shows the positions at which the scene sees that loss. ``association`` sees it at positions 7 to 15,
where a second track contests the detection, and ``predictions`` at positions 0 to 6, where the detection would
otherwise start the new track in the one free slot. The generator holds ``predictions`` to positions 0 to 6 this
way. On the RTL, with the mark of each position dropped in turn, ``predictions`` failed at positions 0 to 6 and
``association`` at 7 to 15.

A ``bin_ready`` that loses its reset shows only in test mode. In functional mode the reset synchronizer holds the
core in reset over at least two clock edges, and ``bin_ready``, which is clocked through the reset, clears itself
at the first one. A test-mode pulse between two edges leaves it set, and the lanes then form the waiting bin after
the reset and write it into the map. ``reset_core`` makes that pulse and reads the bin back.

Four mutants survive. We keep them listed rather than change the design:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test sees it
   * - ``A_REN`` stuck at 1 on the coefficient RAM
     - the RAM then also reads during a host write. The coefficient word takes the RAM's output only in the cycle
       after a read, so that extra read is never used and only power changes
   * - a constant bit of the tracker state ``MAC_ISSUE``
     - the multiply-add then issues in every tracker state but ``ASSOC`` and ``MAC_ISSUE``, with no destination, so
       its results are dropped and only power changes. The operand hold check on the tracker fails on exactly this
       change (section Operand hold), but it cannot run in the sign-off bench
   * - ``list_count`` of the detection list never reset
     - the tracker, the records and the list's own insertion read the count only after a ``pass_start``, which
       clears it in the same frame, so a count kept over a core reset is never read
   * - stage 2 of the table request synchronizer never reset
     - the flop takes 0 from stage 1 at the first clock edge in reset, so it differs only until that edge, or over a
       test-mode pulse that meets no edge. The core half may then hold its acknowledge for one more cycle, and the bus
       side may finish an access in progress one ``aclk`` cycle earlier. That access answers SLVERR either way, and
       the interface leaves its cycle open (Jute-RSP interface, section Resets), so the bench does not pin it. This
       follows from the RTL and was not simulated

Release 1.1
-----------

Release 1.1 adds ``DETECTIONS_DROPPED`` (``IRQ_STATUS[3]``), which a search raises when it offers a 17th detection
(a local maximum above the threshold) to the full list. Here, as in the model, the detections offered are called
maxima. The model returns, for each search, the maxima it offers to the list in search
order, and the generator writes ``drops.hex`` into every case folder with one line for each search:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:32]
     - the frame's last sample
   * - [31:16]
     - local maxima offered to the list
   * - [15]
     - 1 if a core reset cuts the search short, so that it has no records
   * - [10:0]
     - cell of the 17th maximum, ``range << 5 | beam``, or 0 with 16 maxima or fewer

The bench does not wait for the event to show. It takes the ``aclk`` edge that sets the bit from the interface's
rule (Jute-RSP interface, section Register map). With two lanes and 32 beams the 17th maximum at beam ``a`` and bin
``r`` reaches the list at ``clk`` edge ``164 + 64*(a-1) + r``, counted from the edge that takes the last sample, and
the bit is set at the next ``aclk`` edge. In frame 3 of ``detections_dropped``, for example, the 17th maximum sits at
beam 9, bin 50, reaches the list at edge 726 and sets the bit at edge 728, 729 cycles after the cycle in which the
bench drives the last sample. ``BEAMS32`` is taken as written when the frame's ``rx_sof`` is driven.

Every read of ``IRQ_STATUS`` in every run is held to that prediction at the edge that takes the read. The bit reads
1 when an event edge lies at or after the last edge that cleared the bit and at or before the read's edge. A write
with bit 3 set clears it, and so does the bus reset, but an event at the clearing write's own edge keeps it. The
bench takes a read at the event's own edge to return the bit set, as a read taken with a write returns the written
value. No read accepts either value of the bit. The checkpoint before frame 5 of ``framing``, for example, reads
``IRQ_STATUS`` about 300 cycles after frame 4's last sample, in a search of 24 maxima whose 17th reaches the list at
edge 1,429, and expects the bit clear.

Every run that offers more than 16 maxima in a frame sets ``IRQ_ENABLE[3]`` and follows one event on ``irq``, which
must be low from the enable write on, high exactly one ``aclk`` cycle after the predicted edge, and low again exactly
one ``aclk`` cycle after a write of 8 to ``IRQ_STATUS``. A run with such a frame fails if it made no such check.

.. list-table::
   :header-rows: 1

   * - run
     - frame
     - ``IRQ_ENABLE``
     - notes
   * - ``workload``
     - 3
     - F, kept
     - written after the checkpoint before frame 3, so the sample stream, its timing and the power window in frame
       1 are unchanged
   * - ``reset_core``
     - 1
     - F, then 7
     - before the reset in frame 2
   * - ``overrun``
     - 1
     - F, kept
     - frame 1's records are held, so ``FRAME_DONE`` stays clear
   * - ``framing``
     - 6
     - F, kept
     - after frame 5's ``FRAME_ERR`` has been cleared
   * - ``tables``
     - 1
     - F, then 7
     - before frame 1's last record is released
   * - ``detections_dropped``
     - 3
     - 8
     - the clear comes within 64 cycles of the event, before the 28 later maxima
   * - ``reset_search``
     - 3 and 5
     - F
     - after the resets that cut frames 1, 2 and 4 short

``detections_dropped`` covers the event itself:

.. list-table::
   :header-rows: 1

   * - frame
     - maxima
     - what is checked
   * - 1
     - 16
     - the list fills and the bit stays clear
   * - 2
     - 17
     - the 17th is weaker than every entry and is refused. The bit is set while ``IRQ_ENABLE`` is 7, so ``irq``
       stays low, and ``irq`` then follows enable writes of F, 7 and 8, each one ``aclk`` cycle after its write
   * - 3
     - 45
     - the first maximum that meets the full list displaces the weakest entry. ``irq`` shows the event at its
       predicted edge and the bit is cleared. 27 more maxima follow, and neither the bit nor ``irq`` may come back
   * - 4
     - 45
     - ``FRAME_DONE`` of frame 3 is left set, and a write of F is taken at exactly the event's edge. Afterwards
       ``IRQ_STATUS`` reads 8, so ``FRAME_DONE`` is cleared and ``DETECTIONS_DROPPED`` is kept. ``irq`` rises one
       ``aclk`` cycle after that edge with ``IRQ_ENABLE`` at 8, falls when it is written with 7 and rises with 8
   * - end
     -
     - a core reset alone keeps the bit and ``irq``, a read while ``rst_n`` is low included. A bus reset alone
       clears both

The first dropped maximum lies in an odd row in frame 2 and in an even row in frames 3 and 4, so the event reaches
the bus side in both ``aclk`` phases.

``reset_search`` cuts three searches short with ``rst_n`` alone, at the three outcomes of the interface (section
Resets). The bench drives ``rst_n`` at a falling ``clk`` edge and times each fall from the 17th maximum of
``drops.hex`` and the rule above. Each search has more than 16 maxima. The interface leaves the outcome free when
``rst_n`` falls less than one ``clk`` period before the ``aclk`` edge, so the bench fails the case unless frame 2's
``aclk`` edge is the second edge after the 17th maximum reaches the list.

.. list-table::
   :header-rows: 1

   * - frame
     - ``rst_n`` falls
     - expected
   * - 1
     - half a cycle before the edge that enters the 17th maximum
     - the search stops, the bit stays clear and ``irq`` stays low
   * - 2
     - half a cycle after that edge, a cycle and a half before the ``aclk`` edge that would take the event
     - the event is lost, the bit stays clear and ``irq`` stays low
   * - 3
     - no reset
     - searched as usual, ``irq`` shows the event, tracks start
   * - 4
     - half a cycle after the ``aclk`` edge that takes the event
     - the bit is set and stays set through the reset, ``irq`` rises one ``aclk`` cycle after that edge
   * - 5
     - no reset
     - searched after the reset of frame 4, as frame 0 with one prediction and no tracks before it

After each cut ``STATUS`` reads 0 while ``rst_n`` is low and 0x11 once the core is up (``CORE_UP`` and ``SEEDING``,
nothing pending or busy), ``FRAME_COUNT`` reads 0, no record is offered and ``FRAME_DONE`` stays clear, and the next
frame reseeds the background (``STATUS`` 0x17 in its first snapshot). The model gives a cut search the maxima that
the whole search would offer, for ``drops.hex``, and then resets its core, so that the frame has no list, tracks or
records and the frame and prediction counts restart. The generator keeps the 16th maximum of frame 1 more than 8
edges ahead of the 17th, so that an event raised one maximum early falls before the reset.

Seen to fail
~~~~~~~~~~~~

Each of these checks failed once on a copy of the RTL, the model or the bench with one deliberate change. The first
six were run with the bench as it is now less its last check, on the phase of frame 2, which was added after them
and changes no other check:

.. list-table::
   :header-rows: 1

   * - check
     - change
     - run
     - failure
   * - exact bit at every read
     - ``drops.hex`` names bin 5 of beam 1, the first cell the search tests, as every 17th maximum
     - ``framing``
     - ``BENCH FAIL before frame 5: IRQ_STATUS taken at cycle 324243 reads 00000000, DETECTIONS_DROPPED should be 1
       (events at cycles 152063, 324095, last cleared at cycle 176313) (cycle 324246)``
   * - ``irq`` on the event
     - ``irq`` built from bits [2:0] of ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - ``workload`` (and the six other runs in the table above)
     - ``BENCH FAIL irq is low although an enabled status bit is set (DETECTIONS_DROPPED of search 2 due at cycle
       235605) (cycle 235609)``
   * - write of F at the event's edge
     - a clearing write in a cycle with any event keeps every bit
     - ``detections_dropped``
     - ``BENCH FAIL IRQ_STATUS after a write of F at the edge of DETECTIONS_DROPPED, FRAME_DONE set before: 000c
       reads 00000009, expected 00000008 (cycle 316492)``
   * - reset before the 17th maximum
     - the drop flag and ``list_dropped`` fire at ``list_count == 15``, the 16th maximum
     - ``reset_search``
     - ``BENCH FAIL irq is high although no enabled status bit is set (frame 1's search cut short by rst_n at cycle
       71764) (cycle 71361)``
   * - reset before the event's ``aclk`` edge
     - the frame controller's two ``DETECTIONS_DROPPED`` event flops have no reset
     - ``reset_search``
     - ``BENCH FAIL irq is high although no enabled status bit is set (frame 2's search cut short by rst_n at cycle
       153679) (cycle 153685)``
   * - reset after the event's ``aclk`` edge
     - the drop flag is not cleared at ``pass_start``, so frame 4 finds it still set from frame 3
     - ``reset_search``
     - ``BENCH FAIL irq is low although an enabled status bit is set (frame 4's search cut short by rst_n at cycle
       317493) (cycle 317497)``
   * - phase of the lost event's case
     - the bench asks frame 4, whose ``aclk`` edge is the first after the list entry, for a lost event
     - ``reset_search``
     - ``BENCH FAIL case reset_search: the aclk edge is less than one clk period after the reset in frame 4's search
       cut short by rst_n at cycle 317492 (cycle 254332)``

With the 16th maximum the event comes 403 cycles before the reset of frame 1, and the other runs with more than 16
maxima fail on it as well, as do ``predictions`` and ``association`` at their frames of exactly 16. Only
``reset_search`` sees the event flops without reset. Three more changes fail too: a list that raises the event for
every maximum after the 16th (``irq`` high again after the clear in six of the seven runs above, and the bit set
at the end of ``framing``), a clearing write that wins over an event in the same cycle (``tables`` and
``detections_dropped``), and an event of one ``clk`` cycle, which an ``aclk`` edge can miss (``workload``,
``reset_core``, ``overrun``, ``framing`` and ``detections_dropped``). The release 1.0 RTL fails at once with
``ID reads 4a520102``.

With the bench as it is now, on release 1.3's RTL (c53ec83, a clean clone), the sign-off command measured 100% of
lines (1,212) and 98.7% of branches (450 of 456), the six branches not reached being those listed above, and the
bench caught 29 of 30 mutants over all modules and 18 of 20 in control logic. The three survivors are the last three
listed above. The draw's two mutants of ``A_REN`` (the read enable of the coefficient RAM and of map bank 0
stuck at 1) were set aside by the command's rule for a RAM's unused reads and redrawn. On the 1.1 RTL (run 15) the figures were 1,205 lines, 442 of 448 branches
and 28 of 30 and 18 of 20 mutants, with all four above surviving. No mutant of the
default draw falls in the event's logic. Its second seed drew one in runs 13 and 14, the drop flag's set condition
stuck at 1, and the bench caught it.

What the bench does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 16-beam timing of the event (``100 + 64*(a-1) + r``). No run has more than 16 maxima at 16 beams.
- Four lanes. The interface gives the event's timing for two lanes only, and the bench fails a run with more than
  16 maxima on a four-lane design.
- A read taken at exactly the event's edge. The interface gives the bit set there (section Where requests meet) and
  the bench expects it, but no run makes such a read.
- An event that meets a bus reset, and the drop flag kept through a bus reset. The bench refuses a case whose event
  falls within a few cycles of a bus reset.
- In ``reset_search`` the window between the 17th maximum and the ``aclk`` edge is two cycles long, and ``rst_n``
  falls in its first cycle only. A fall in the second cycle may go either way (interface, section Resets), so it has
  no expected outcome to check.
- The boundary edges of the search decision and of the map release (interface, section Where requests meet).
  ``overrun`` and ``framing`` meet each decision with a margin of many cycles.
- The other three events under a core reset that meets them.

Operand hold
------------

The plan requires the multiplier and CFAR window inputs to keep their values when unused (Jute-RSP plan, section
Clock gating). We check this on the RTL with five checks that the bench binds into the RTL modules when it is built
with ``RSP_HOLD_CHECKS``. The sign-off bench also runs on netlists, where these names do not exist, so the checks
are left out of its build and ``tests/cases/operand_hold.sh`` runs them. A check fails when its registers change
into a cycle that does not use them. The registers take no reset, so each check starts at the first use after a
core reset.

.. list-table::
   :header-rows: 1

   * - check
     - registers
     - may change into a cycle in which
   * - ``lane sample``, each lane
     - ``operand_i``, ``operand_q`` after the lane's delay
     - ``operand_valid`` is high, so the product flops take them
   * - ``lane coefficient``, lanes 1 and up
     - ``operand_coefficient`` after the lane's delay
     - ``operand_valid`` is high
   * - ``lane 0 coefficient``
     - ``lane_coefficient[0]``, taken straight from the coefficient word
     - ``mac_valid`` is high
   * - ``CFAR window``
     - ``window[0]`` to ``window[2]``
     - ``cfar_words_valid`` was high in one of the three cycles before, so a row is entering or moving up
   * - ``tracker multiply-add``
     - ``mac_a``, ``mac_b``, ``mac_c``
     - the tag loaded with them (``mac_tag[0]``) names a destination

Lane 0 has no delay flops and reads the coefficient word directly. That word used to be the read register of the
host path as well, so a host read of the coefficient table changed lane 0's multiplier input while the lanes were
idle, and the check failed in ``tables``. Host reads now load flops of their own (``host_word``), and the check holds
without exception.

``tests/cases/operand_hold.sh [WORK]`` builds the bench with the checks on ``rtl/`` (or on the copy that
``HOLD_RTL`` names, a folder called ``rtl``) and requires every run in ``design.json`` to pass. It then builds five
copies of the RTL, each of which changes one group while it is unused, and requires that group's check to fail:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - run
   * - ``lane_sample``
     - lane 1's sample delay flops take 0 in the cycle after a burst
     - ``beams16``
   * - ``lane0_coefficient``
     - the coefficient word is clocked in every cycle and cleared whenever ``read_valid`` is low
     - ``beams16``
   * - ``lane_coefficient``
     - lane 1's coefficient delay flops are clocked in every cycle and take 0 outside a burst
     - ``beams16``
   * - ``cfar_window``
     - ``window[0]`` is cleared whenever no words arrive
     - ``beams16``
   * - ``tracker_mac``
     - the multiply-add issues in every tracker state but ``ASSOC`` and ``MAC_ISSUE``, the sign-off mutant on
       ``MAC_ISSUE``
     - ``beams16``

The script takes about 14 minutes with three jobs (``HOLD_JOBS``), nearly all of it in the six builds. On the
frozen RTL, and on the RTL with the region clock gates (commit 9f7036a), every run passed and each copy failed its
own check.

Checks of our own
-----------------

``scripts/check_floorplan.tcl`` holds the placed database and the flow settings to the floorplan and scan targets
(outline, utilization, keep-outs, pin edges, macro placement and orientation, layers, chains and their clocks), and
reads ``func.sdc`` for names that match nothing and for unconstrained endpoints. A flop input whose only path
starts at an asynchronous input under that input's maximum delay counts as constrained and is listed. Its own bad
cases, which ``make check_floorplan_case`` requires it to fail on, are ``tests/cases/moved_pin.tcl``, which moves
``rx_valid`` to the east edge, and a copy of ``func.sdc`` without the input delays of the ``rx_`` ports, which
leaves the receiver's input flops unconstrained.

``scripts/power.tcl`` measures standard-cell power for the three activities the targets name, from gate-level runs
of ``workload``, ``beams16`` and ``idle`` on a database (``make power``). Each run dumps one window: a whole
snapshot of frame 1 for the two loads and 4,000 cycles for idle. The check fails if more than 2% of the pins carry no
activity, and ``make power_case`` shows it failing on an activity file in which only the clock toggles. The figures
are zero-delay, so glitches are not counted, and the gap work after each frame is outside the windows.

Three netlist simulations in Icarus run on any netlist of the flow (``make netsim``), with cell models made at run
time from the kit's Verilog, flop outputs given 0.1 ns so that no bit is lost behind the clock tree:
``scripts/scan_shift.sh`` flushes a random stream through all eight chains in shift mode and checks that the chain
lengths add up to the netlist's scan flops, ``scripts/reset_xcheck.sh`` checks that no control output is unknown
after both resets, and ``scripts/latency.sh`` finds every ``cr_`` bit exactly 6 cycles after its ``rx_`` sample.
``make netsim_cases`` shows each failing on a broken copy of the netlist (a cut chain link, the ``rec_valid`` flop
left without reset, an extra flop on ``cr_q[5]``). All three passed on the final netlists of runs 05, 06, 07 and 12. Chain 7's clock
is checked by the floorplan check rather than by simulation, since the shift simulation drives both clock ports
from one clock.

``scripts/clock_report.tcl`` reads the routed database with its SPEF, one corner a session (``make clock_report``),
and reports what the sign-off command's figures do not give for this design: the standard-cell utilization of the
core less the SRAMs and their keep-outs (bar 70%), all cells over the core, the clock arrival at registers and at
the SRAM clock pins for each clock (bar: a mean ``clk`` arrival of at most 4.0 ns at the slow corner), the port
registers' spread and offset from the mean for each interface, and the difference between the ``clk`` and ``aclk``
means. The sign-off command holds the port registers to the mean itself, so those figures are reported only. The
report fails on a missing input or an empty set, and ``make clock_report_case`` shows it failing on a copy of the
database whose first two levels of the ``clk`` tree are delay cells (mean arrival 4.174 ns on run 12 against the bar
of 4.0 ns; on run 07, under the earlier bar of 3.0 ns, it was 3.597 ns).

``scripts/power.tcl`` also splits each run's power by unit and by clock-tree branch: the ``clk`` and ``aclk``
trunks with the gates on them, which run in every cycle, and the branches and gates below each gate.

``scripts/region_check.sh`` (``make region_check``) runs every bench run twice on the RTL, once as built and once with
the four region gates held open, and compares every net of the design in every cycle from 100 ns on, clock nets and
the region gates' own enables aside. A region gate that shuts while one of its flops would still change shows as a
difference. ``make region_check_case`` requires it to fail on a copy whose search region leaves ``results_done`` out
of its enable.

Release 1.3
-----------

Release 1.3 repairs two hand-overs, and each has a check that failed on release 1.2's RTL.

The ``tables`` run goes on, after a core reset, with case ``tables_frame_end``: four frames, each with one
coefficient read or write of word 0x10F4 whose handshake falls on the ``aclk`` edge that takes the frame's last
sample. Frames 1 and 2 have 32 beams at one sample every 18 cycles, so the lanes are idle when the last sample
arrives, and frames 3 and 4 have 16 beams at one every 16 cycles. Each access must answer SLVERR, the word must read
back unchanged, and every map word of bin 63 must equal the model's. The scene puts a strong target in bin 63, so
that a wrong coefficient shows in the truncated powers. The bench first makes the same access in mid-frame to learn
its delay to the handshake, and fails if the handshake misses the planned edge. With release 1.2's frame control
and beamformer (whose new assertion, that the host never takes the coefficient RAM in a forming cycle, otherwise
stops the run first) the run failed with ``BENCH FAIL coefficient read of 10f4 taken with the last sample of frame 1 answered 0, expected
SLVERR (cycle 293400)``. With that check switched off in a private copy of the bench, the map check failed in all
four frames (``map bank 0 word 504 (bin 63, beam 0) reads 55186, expected 59986`` in frame 1) and the word check
in frames 2 and 4, while an access one ``aclk`` edge earlier or later was refused. Only bin 63 of the map and one
coefficient word are read back.

``tests/cases/bus_reset_edges.sh`` (``make bus_reset_edges``) covers what a zero-delay bench cannot show, a bus
reset that falls inside a flop's setup window. Its own small testbench lets ``aresetn`` fall 0.3 ns before each of
the first eight ``aclk`` edges of a register write and of a coefficient write with a read beside it, and requires
every signal that loads the configuration registers or the table port's held access (``register_write`` with its
address, data and strobes, ``launch``, the table starts and addresses, the reset of both) to change only at a
``clk`` or ``aclk`` edge. It passed on release 1.3's RTL with 356 changes. ``make bus_reset_edges_case`` requires it
to fail on a copy whose ``aclk`` flops take the bus reset from the synchronizer as it falls, and release 1.2's RTL
failed it the same way (``register_write`` and the reset changed 0.3 ns before the edge).

Release 1.4
-----------

Release 1.4 repairs the bus reset of release 1.3, whose two sampling flops took ``aresetn`` from the pin. A low
pulse that held no rising ``aclk`` edge was never sampled, so only the AXI output gates saw it: a read in flight was
answered after the pulse, and every register kept its value. The sampling flops now take the output of the
``aclk`` ``rsp_reset_sync``, which falls with the pin and stays low through the next edge.

The ``reset_bus`` run goes on, after a core reset, with case ``reset_pulse``. The bench drives ``aresetn`` as its
cycle-based level ANDed with a pulse that ``bus_pulse`` places at an exact offset after a rising ``aclk`` edge and
refuses if it would reach the next edge. Frame 1 is searched with every register away from its reset value
(``CTRL.ENABLE`` 1, ``IRQ_ENABLE`` 0xF, ``FRAME_CFG`` 0x108, ``CFAR_CFG`` 0x10, ``TRK_GATE`` 0x1800, ``TRK_MISS`` 5),
and its ``FRAME_DONE`` leaves ``irq`` high. In the gap after it:

- a pulse 4.0 ns after an edge, 10.4 ns long, must drop ``irq`` at once and for good, every register must read its
  reset value with ``IRQ_STATUS`` at 0, and a ``CTRL`` read offered right after the pulse must be taken exactly at
  the seventh edge after the one before the pulse;
- a coefficient read of 0x1104, taken the edge before the pulse, is cut by a pulse 8.7 ns after the next edge and
  3.3 ns long, and by one 5.5 ns after it and 8.1 ns long. No ``rvalid`` or ``bvalid`` may follow in 32 edges, and
  the next read, offered as early as the bench can, must return its own word. A write cut the same way must get no
  ``bvalid``, and a write and read offered together after the pulse are both served;
- frame 2 then meets ``CTRL.ENABLE`` at 0 and must not be accepted.

A monitor requires every AXI output and ``irq`` at 0 whenever ``aresetn`` is low, between edges too, and a fall of
``aresetn`` between edges counts as a bus reset for the bench's outstanding accesses and its
``DETECTIONS_DROPPED`` window. The bench's model of the bus side's release moves with the RTL: every AXI output and
``irq`` at 0 up to the fifth edge after the rise, events lost up to the fourth, and ``reset_bus``'s write, offered as
``aresetn`` rises, taken exactly 11 ``clk`` cycles after the rise. A private copy of the RTL that released the bus side
one edge early failed ``reset_bus``, ``detections_dropped`` and ``reset_pulse``, and one that released it one edge
late failed ``reset_bus`` and ``reset_pulse``.

On release 1.3's RTL the run failed with ``BENCH FAIL AXI outputs or irq are not 0 before edge 6 after aresetn rose
(cycle 72319)``. With that check switched off in a private copy of the bench, it failed with ``irq is high although
no enabled status bit is set (after aresetn low 4.0 ns after an aclk edge for 10.4 ns)``, with ``CTRL`` reading 1,
and with the cut coefficient read answered 9 cycles after its handshake. ``make bus_reset_edges`` passes on release
1.4's RTL with 356 changes, all at clock edges.

Release 1.5
-----------

Release 1.5 changes the table port so that every table access handshaken after a pulse on ``rst_n`` shorter than a
``clk`` cycle falls gets one answer that matches what was done (interface, section Resets). The core side refuses every request
that starts up to the sixth ``clk`` edge after ``core_up`` rises, and while the bus side's copy of ``core_up`` reads 0
it answers waiting accesses too.

The ``reset_core`` run goes on, with the core idle, with pulses on ``rst_n`` that the bench drives as the cycle-based
level ANDed with ``rst_n_pulse``, placed at an exact offset after a rising ``clk`` edge and refused if they would
reach the next edge. Naming the rising ``clk`` edges after the pulse C1, C2 and so on:

- 702 pulses: two fixed shapes (5.8 ns after the edge and 2.4 ns long, 1.9 ns and 4.3 ns) and widths of 1 to
  8 ns at 0.2 ns, midway and 0.1 ns before the next edge, after an edge that is an ``aclk`` edge and after one that
  is not. After each, a coefficient write with strobe 0xA and every bit changed, a read, or both, handshaken at one
  ``aclk`` edge from the first after the pulse to the first at or after C8, which covers the first edge at which the
  core acts (C3 or C4). Before C8 each access must answer SLVERR, a read with ``rdata`` 0, and the word must read
  back unchanged. From C8 on it must answer OKAY 4 to 12 ``aclk`` cycles later, and the written bytes must read back.
- 28 pulses after a write and a read handshaken together at ``aclk`` edge A0, one after each ``clk`` edge from A0 to
  two edges before the write's answer, in four shapes. Both must answer SLVERR, the read with ``rdata`` 0. The
  written word may hold either value, as the interface allows, and is written back.
- Every access gets one answer, and none follows in 32 ``aclk`` edges. All 64 coefficient words, the registers,
  ``STATUS``, ``IRQ_STATUS`` and ``FRAME_COUNT`` are checked before and after.

On release 1.4's table port the run failed at its first check with ``rst_n low 5.8 ns after the clk edge of cycle
284438 (not an aclk edge) for 2.4 ns: coefficient write handshaken at C3 (cycle 284441): the write of d26aff73 with
strobe 1010 to 1190 answered SLVERR at C5 (cycle 284443), and the word then reads d295ff8c, expected 2d95008c``. With
the sweep switched off in a private copy of the bench, the pair failed with ``the waiting read answered OKAY with
da5b4646 at cycle 284209, expected SLVERR with 00000000``, and a copy that went on after each failure counted 224
misses. The other eleven runs passed on release 1.4. On release 1.5's RTL all twelve pass, and with ``LANES`` at 4
the 730 pulses pass too (a one-off run of the ``idle`` case made for four lanes, since ``reset_core``'s own checks
know the two-lane timing only). Map reads around a pulse are not covered.

The bench sees the pulses in one simulation without delays. The bound behind the refusal, that a request launched on
the old copy starts at most five ``clk`` edges after ``core_up`` rises, allows for the fall meeting the copy's first
flop in its setup window, which no simulation shows.
