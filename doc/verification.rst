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
       test-mode bypass of both synchronizers
   * - ``reset_bus``
     - ``aresetn`` alone with a write in flight; the core finishes its frame and accepts no more; access in the
       first cycle after release. Also drops tracks on a miss and divides by zero in the gain
   * - ``overrun``
     - ``rec_ready`` held low across the next frame's search (review finding R2), then across nine more frames so
       that every track is dropped (S4)
   * - ``framing``
     - an early ``rx_sos`` (S1), one snapshot too many (S5), samples too close, and a frame that arrives during
       the search (R4)
   * - ``tables``
     - coefficient writes with byte strobes, the whole map read back, refusals while busy, read and write in one
       cycle, write-one-to-clear against an event in the same cycle, unmapped addresses, register limits
   * - ``association``
     - six tracks from three pairs of targets, then in each frame one weaker target between the tracks of a pair,
       which the first track takes and the second must then miss. Strong new targets push these detections to
       list positions 7 to 15, and both the generator and the bench check that they do

All nine runs take about 14 seconds of simulation together. The sign-off command's gate-level check ran every run
on the synthesized and the final netlist of run 06 from three random starts and from all ones, and all passed.
(Run 06 had eight runs; ``association`` came after it.) An early
version of the search tested cells in the pipeline's first steps, whose window flops have no reset, and so reported
a false detection from a random start; the search now skips them.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the nine runs and draws mutants from the RTL. On the
frozen RTL (commit 4615570) coverage was 100% of lines (1,190) and 98.6% of branches (438 of 444), and the bench
caught 27 of 30 mutants drawn over all modules and 18 of 20 in control logic (90% each, against bars of 85% and
70%). Six branches are not reached: the prediction count saturating at 15 on an overrun, a miss count reaching 15,
the negative saturation of a track distance, one arm of the beamformer's sequencer, and the two arms of the frame
controller's configuration copy in which ``frame_accept`` is low. That copy is clocked only at an accepted
``rx_sof``, so those two arms can run only in scan.

Before ``association`` was added, a sixth mutant survived: a detection at list position 7 that a track takes was
never marked taken. Every earlier scene filled all eight track slots in its first frame, so no second track ever
wanted the same detection. The new run catches that mutant, and the same loss at each of positions 8 to 15. The
loss at positions 0 to 6 is still not tested.

Five mutants survive. We keep them listed rather than change the design:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test sees it
   * - ``A_REN`` stuck at 1 on the coefficient RAM
     - a host write then also updates the RAM's read output, but every later use of that output follows a new read
   * - a constant bit of the tracker state ``MAC_ISSUE``
     - the multiply-add operands then reload in idle tracker states and the results are discarded; only power changes
   * - ``list_count`` of the detection list never reset
     - the count is read only after the start of a search, which clears it
   * - stage 2 of the table request synchronizer never reset
     - a request held through a core reset is refused by the core half, which counts three cycles from its reset
       before it serves; not shown by a test
   * - ``bin_ready`` of the beamformer never reset
     - a core reset in the one cycle in which a bin waits for the lanes would let the lanes form it after the reset
       and write stale powers into the map, which the next frame's first snapshot overwrites. A test needs a reset
       on that exact cycle followed by a map read; the bench has none yet

Checks of our own
-----------------

``scripts/check_floorplan.tcl`` holds the placed database and the flow settings to the floorplan and scan targets
(outline, utilization, keep-outs, pin edges, macro placement and orientation, layers, chains and their clocks). Its
own bad case, ``tests/cases/moved_pin.tcl``, moves ``rx_valid`` to the east edge, and ``make check_floorplan_case``
requires the check to fail on it.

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
``make netsim_cases`` shows each failing on a broken copy of the netlist (a cut chain link, a flop left without
reset, an extra flop on ``cr_q[5]``). All three passed on the final netlists of runs 05, 06 and 07. Chain 7's clock
is checked by the floorplan check rather than by simulation, since the shift simulation drives both clock ports
from one clock.

``scripts/clock_report.tcl`` reads the routed database with its SPEF, one corner a session (``make clock_report``),
and reports what the sign-off command's figures do not give for this design: the standard-cell utilization of the
core less the SRAMs and their keep-outs (bar 70%), all cells over the core, the clock arrival at registers and at
the SRAM clock pins for each clock (bar: a mean ``clk`` arrival of at most 3.0 ns at the slow corner), the port
registers' spread and offset from the mean for each interface, and the difference between the ``clk`` and ``aclk``
means. The sign-off command holds the port registers to the mean itself, so those figures are reported only. The
report fails on a missing input or an empty set, and ``make clock_report_case`` shows it failing on a copy of the
database whose first two levels of the ``clk`` tree are delay cells (mean arrival 3.597 ns).
