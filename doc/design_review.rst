Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked concrete cases through
it by hand. A second reading of the plan and the requirements added cases S1 to S5, and work on the RTL found S6.
The region clock gates added after run 07 changed the architecture, so the new Clock gating and Clock tree sections
of the plan were reviewed the same way, with only the requirements and the plan, before their RTL was taken
further. That review gave C1 to C9. Release 1.1's event ``DETECTIONS_DROPPED`` was reviewed the same way, with the
requirements, the plan and the interface document only, once the event had become part of the source. That review
gave D1 to D10. Release 1.2's recovery plan was reviewed the same way, with the requirements and the plan only,
before its first full layout run, and that review gave P1 to P10.
Each finding below held for the plan as written. The table gives the failing case, its severity, the fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sample on ``rx_`` in cycle 0 passed seven flops in series (input, subtract, four relays, output) and
       reached ``cr_`` in cycle 7, against the limit of 6.
     - serious
     - Three relay flops, six stages in all. Latency is defined at the pins as exactly 6 cycles.
     - bench ``FIGURE clutter_latency``, held to 6 by the locked goal; ``make netsim`` latency on the final
       netlists of runs 06 and 07
   * - R2
     - With 8 snapshots the DMA holds ``rec_ready`` low for about 50,000 cycles. Frame k+1's search rewrote the
       only detection list before the overrun check, so frame k's records carried frame k+1's detections.
     - serious
     - The check is made when frame k+1's search would start. Frame k+1 is then skipped as a whole,
       ``RESULT_OVERRUN`` is set and its prediction is made up at the next tracker run.
     - bench run ``overrun``
   * - R3
     - A toggle left at 1 on both sides after an odd number of frames raised a false interrupt when one domain was
       reset alone, and a toggle request could repeat a table access.
     - serious
     - Only levels cross. Events are two-cycle pulses, table access is a four-phase handshake, and ``core_up`` lets
       the bus side answer SLVERR while the core is in reset.
     - bench runs ``reset_core`` and ``reset_bus``
   * - R4
     - A frame whose ``rx_sof`` came 1,000 cycles after the last one wrote the map banks while the search still read
       them, giving a searched map that mixed two frames, or lost writes, with no error.
     - serious
     - A frame accepted before the search has finished reading the map is not imaged, is marked bad and sets
       ``FRAME_ERR``. The clutter stream continues.
     - bench run ``framing`` (d)
   * - R5
     - In SoC test the tester drives ``clk`` at 25 MHz and the divider gives ``aclk`` 12.5 MHz, so a chain that
       crossed from ``clk`` to ``aclk`` flops lost every second bit.
     - serious
     - Chain 7 holds the ``aclk`` flops alone. The integration notes require ``aclk`` from the test clock with the
       divider bypassed in test mode.
     - scan shift simulation through all eight chains on the final netlists of runs 06 and 07; floorplan and scan
       check in CI
   * - R6
     - With the lanes two cycles apart, lane 1 needed coefficient word 0 while the RAM was delivering word 2.
     - minor
     - Lane l takes its coefficient slice and its sample through 2l cycles of delay flops.
     - bench run ``workload``, which checks every beam of every lane through the records and the map
   * - R7
     - The plan used the address hold figure of 0.85 ns for every SRAM input, but data and mask need 0.91 ns
       (512x32) and 1.05 ns (64x64).
     - minor
     - Hold is budgeted pin by pin from the Liberty tables. ``A_BM`` is tied high on every macro that writes whole
       words.
     - hold slack at the slow, typical and fast corners in sign-off runs 06 and 07, met in both modes
   * - S1
     - A snapshot of 511 samples: the clutter unit had prefetched entry 511 when the next sample arrived with
       ``rx_sos``, subtracted the wrong background and wrote an average based on entry 511 into entry 0.
     - serious
     - A register copy of entry 0's background, written together with the RAM, is used for every sample that carries
       a marker.
     - bench run ``framing`` (a), which checks every clutter output against the model
   * - S2
     - The clocks enter at separate pins. With 2 ns of unshared delay in the SoC, a 5% variation alone makes
       ``aclk`` 0.1 ns late, and a path closed with zero hold slack fails, while both the block and the SoC sign
       off clean.
     - serious
     - The integration notes require the rising edges of ``clk`` and ``aclk`` at our pins within 0.3 ns of each
       other. The constraints add 0.3 ns to the setup and hold uncertainty of every path between the two clocks.
     - hold and setup slack between ``clk`` and ``aclk`` in the sign-off run
   * - S3
     - ``rst_n`` released before sample 200 of a snapshot: processing that resumed at once seeded entries 0 to 311
       from bins 25 to 63, and later snapshots subtracted wrong backgrounds.
     - serious
     - After a core reset no sample leaves until the next accepted ``rx_sof``, and the background is reseeded until
       one complete snapshot of 512 samples has been written.
     - bench run ``reset_core``
   * - S4
     - After a stall of one second the next tracker run had to repeat about 2,340 predictions, which overran the
       frame gap.
     - serious
     - At most 8 predictions are repeated. If more frames have elapsed, all tracks are dropped and the header says
       so.
     - bench run ``overrun``, which also prints the gap of that frame
   * - S5
     - With 8 snapshots programmed and 16 sent, the input rule made the frame bad while the map rule kept it valid
       and made the next frame bad.
     - serious
     - The frame ends, still good, at its programmed count. Later samples set ``FRAME_ERR`` and only feed the
       clutter stream, and the next ``rx_sof`` starts a clean frame.
     - bench run ``framing`` (b)
   * - S6
     - Each reset clears its domain's flops between the other clock's edges. A core reset at an ``aclk`` edge let the
       bus side's control flops see ``core_up`` and the acknowledge fall at different times, so a table access could
       hang or be answered twice, and a bus reset at an ``rx_sof`` could let a frame copy half-reset configuration.
       After a core reset shorter than a ``clk`` cycle the bus side's copy of ``core_up`` still read 1, so a table
       write handshaken as the core came up answered SLVERR and was carried out.
     - serious
     - ``core_up`` and the table request cross through two-flop level synchronizers, and the table port's held
       access and acknowledge take no reset. The core side refuses every table request that starts up to the sixth
       ``clk`` edge after ``core_up`` rises, which covers every request launched on the old copy, and while the copy
       is low the bus side refuses waiting accesses too. Every ``aclk`` flop takes the bus reset from two flops that
       sample the ``aresetn`` synchronizer, so the configuration registers and the write path that loads them change
       only at ``aclk`` edges, and a pulse with no ``aclk`` edge inside still resets them.
     - random-reset simulation of the table port against every access (not part of the bench); bench runs
       ``reset_core`` (with 730 ``rst_n`` pulses that hold no ``clk`` edge against table accesses) and
       ``reset_bus`` (with case ``reset_pulse``, pulses that hold no ``aclk`` edge); ``make bus_reset_edges``
   * - C1
     - The plan named ``image_valid`` as the start of the image region without saying who owns it. Were it a flop of
       the beamformer, the clutter's valid would have cleared before the region passed its first edge, and every
       sample arriving while the lanes were idle would be lost.
     - serious as written
     - ``image_valid`` is a flop of the input side on ``clk``, set at the edge before the beamformer takes the sample.
       The plan now says so.
     - region check (``scripts/region_check.sh``) and every bench run
   * - C2
     - The power estimate counted 0.35 mW for the tree that runs in every cycle but left out the trunk to the west
       input side and the chains to the flops on ``clk``. With 0.83 mW there, 16 beams come to 59.7%.
     - moderate
     - The plan states the condition (at most about 0.9 mW in every cycle) and the routed figure of ``make power``
       decides. ``make power`` reports the tree split into the part that runs in every cycle and the gated part.
     - ``make power`` on the routed design
   * - C3
     - The clutter region was said to run about half the cycles, which holds only at two lanes (7 of 16).
     - minor
     - The plan gives the duty at the built lane count.
     - ``make power``
   * - C4
     - The idle estimate could not be derived from the listed savings.
     - minor
     - The plan lists the flops inside the regions and the capture flops as the further saving.
     - ``make power``
   * - C5
     - A scan chain's first flop can sit 0.4 ns after the mean arrival, beyond the 300 ps port-register window.
     - minor
     - None needed: sign-off's clocks check counts the ``scan_in`` and ``scan_out`` paths as inserted ports, and it
       passed on run 07 with the same chain heads.
     - sign-off ``clocks``
   * - C6
     - The ``rx_i`` and ``rx_q`` gate takes ``rx_valid`` straight from its pin, so a port path ends at a clock gate
       that is clocked earlier than the port registers.
     - moderate
     - The path is timed as a clock-gating check against the gate's own clock. Static timing does not count a
       clock gate among the registers (``all_registers`` lists 5,588 on run 07, none of them a gate), so the
       port-register window does not apply to it.
     - sign-off ``slack`` (gating) and ``clocks``
   * - C7
     - Moving a balancing chain behind its gate shifts that branch by up to 0.1 ns, which could push a ``cr_`` or
       ``rec_`` register out of the 300 ps window.
     - minor
     - The tree's port-register offsets are reported after the move and held by sign-off's clocks check.
     - ``make clock_report``, sign-off ``clocks``
   * - C8
     - A bus reset that withdrew a table request one cycle after the core half had decided to serve it dropped the
       region enable before the RAM access, so the access was never made.
     - minor
     - The image and map enables also hold while the table port's ``engaged`` flop is set, which lasts until the
       read data are loaded.
     - region check, bench run ``reset_bus``
   * - C9
     - The reset term of the region enables changed asynchronously at the gates' latches and could cut a clock
       pulse short.
     - minor
     - The term is a copy of ``core_up`` in a flop without reset, so it changes only at clock edges.
     - region check, bench runs ``reset_core`` and ``reset_bus``
   * - D1
     - ``rst_n`` falling 0.5 ns before the ``aclk`` edge that would take an event was said to lose it. The clear
       reaches the event flops through the reset synchronizer and the reset tree, several ns, so the ``aclk`` flop
       can still take the event, or see its input change at the edge.
     - moderate
     - The interface now gives the outcome only where it is certain: lost when ``rst_n`` falls at least one
       ``clk`` period before the edge, kept when it falls after, either within the last period. The RTL is the
       locked 1.1 RTL and stays as it is. The other three events have the same window, as they had in 1.0. A
       ``clk``-synchronous clear of the event flops would remove it and is left to the next implementation.
     - bench run ``reset_search``, whose lost and kept events each lie more than one ``clk`` period from the
       ``aclk`` edge; a fall inside the window has no expected outcome
   * - D2
     - A bus reset was said to lose events that "occur while ``aresetn`` is asserted". An event whose ``aclk``
       edge comes after ``aresetn`` rises but no later than the bus side's release is lost too, and one that rose
       in the core just before ``aresetn`` fell is lost although it occurred before.
     - moderate
     - The interface states the rule by the event's ``aclk`` edge: lost from the fall of ``aresetn`` up to and
       including the fourth rising ``aclk`` edge after it rises.
     - bench runs ``reset_bus`` and ``detections_dropped`` (a bus reset clears the bit); the edges at the
       boundary are not tested
   * - D3
     - The interface did not say at which ``aclk`` edge a register write takes effect or what a read returns when
       it meets an event, so the collision of a clearing write with an event could not be placed from the ports.
     - moderate
     - A write takes effect at its handshake edge, and a read returns the value that the register takes at its own
       handshake edge, including an event taken there. The table of colliding requests has a row for the read.
     - every bench read and clearing write of ``IRQ_STATUS`` is judged at its handshake edge, and
       ``detections_dropped`` takes a write of F at the event's edge; no run reads at the event's edge
   * - D4
     - Whether a frame is searched or skipped, and whether an early ``rx_sof`` makes its frame bad, depends on
       edges that no document gave.
     - moderate
     - The interface gives both edges, counted from the edge that takes the last sample: records taken by edge
       143 (79 at 16 beams) let the frame be searched, and an ``rx_sof`` taken from edge 2,072 (984 at 16 beams,
       145 after a skipped frame) starts a good frame.
     - bench runs ``overrun`` and ``framing`` on either side of each decision, with margin; the boundary edges
       themselves are not tested
   * - D5
     - The event's timing rule was given for two lanes only, while ``LANES`` is generic.
     - minor
     - The interface says that the counts hold for the block as built, with two lanes.
     - every run checks ``ID[3:0]`` against the lane count of the cases
   * - D6
     - The plan said that a frame with more than 16 local maxima raises the event. A local maximum below the
       threshold is not a detection, so 17 maxima of which one fails give no event.
     - minor
     - The plan and interface say detections throughout.
     - bench: every case's maxima are the model's detections offered to the list
   * - D7
     - The plan said that the next search waits for a frame's records, while elsewhere such a frame is skipped.
     - minor
     - The plan says skipped.
     - bench run ``overrun``
   * - D8
     - The plan counted 54 flops on the ungated ``clk`` in one place and 52 in its power estimate.
     - minor
     - The estimate is 1.0's and now says so; 1.1's two event flops are the difference.
     - ``make power`` of runs 13 and 14
   * - D9
     - The interface's release history said every other register was unchanged, though ``ID`` changed.
     - minor
     - The row names ``ID``.
     - every run checks ``ID``
   * - D10
     - The plan gave the scan chains of run 04 and did not say where 1.1's five scan flops went. The two ``aclk``
       flops must join chain 7.
     - minor
     - The plan gives 1.1's chains, with the two ``aclk`` flops in chain 7.
     - ``make check_floorplan`` of run 14, and of the head's placement in run 15 (chains of 763 or 764 flops,
       and 306 in chain 7)
   * - P1
     - The recovery plan as first written saved almost no power. Tie cells draw none, and all 1,601 hold cells draw
       0.098 mW, so removing 776 of them saves at most 0.047 mW of the 0.628 mW that the full-load goal needs.
     - serious
     - The clock tree, a third of full load and two thirds of idle, became the main power item (plan, section
       Power and area recovery).
     - ``make power`` of run 17
   * - P2
     - Below 12.11 mW of full load the 60% ratio binds before the 16-beam goal. A 0.628 mW cut only in logic that
       runs at full load leaves 16 beams at 7.266 of 11.92 mW, 61.0%.
     - moderate
     - The plan states the binding figure (at most 7.15 mW at 11.92 mW), and the power script checks the ratio
       and both absolute goals.
     - ``make power`` of run 17
   * - P3
     - The idle and 16-beam goals equal 1.1's figures, with no item that lowers them, while a new implementation
       changes every cell. Ten microwatts more in the always-on tree would fail idle.
     - moderate
     - The tree item cuts the always-on trunk as well, and the rest of the tree recipe (region gates, chains moved
       behind the gates, ``aclk`` chain) is kept.
     - ``make power`` of run 17
   * - P4
     - Tie cells and the 403 margin cells alone leave about 2,700 um2 to the area goal, and a fresh synthesis of
       1.1's RTL is 359 cells larger than 1.0's beyond the change, about 3,200 um2.
     - moderate
     - Measured on the head rather than estimated: 744,967 um2 at global route with tie sharing and the new hold
       margins, before the tree item.
     - run 17 trial at global route; sign-off ``cell_area_um2`` of run 17
   * - P5
     - With 0.03 ns at global route, every path that the global-route view reads more than 0.03 ns too well falls
       to the routed ECO, whose own routing is not timed again by the flow. At SRAM inputs the slow corner binds,
       and one more cell costs 0.6 ns of setup.
     - moderate
     - The routed ECO times on the sign-off extraction rules at both corners with the test pins free, and the
       sign-off command times the result. The trial route of run 17 measures what the ECO had to repair.
     - ``make signed`` check and sign-off ``slack`` of run 17
   * - P6
     - The plan held the block's IR drop to the full 3%, while the requirements share the limit between levels.
       A block at 2.5% with 1% in the SoC grid gives 3.5% at the cells.
     - moderate
     - The block keeps half, 1.5% per rail, at its TopMetal1 pins. The locked limit stays at 3%, since the
       configuration cannot tighten an included bar, so the run record compares the figure with 1.5%.
     - sign-off ``ir`` of run 17
   * - P7
     - The plan said synchronizer first stages are found by the tie-high cell on D, which misses the two level
       synchronizers.
     - moderate
     - The plan now says how scan stitching finds both kinds (a tie-high or another clock's flop on D), as the
       stitching script does.
     - ``make check_floorplan`` (chains, no chain ending on a first stage) and sign-off ``crossings`` of run 17
   * - P8
     - A group made only of SRAM pins has its middle on the SRAM edge, inside the 40 um keep-out.
     - minor
     - Detailed placement legalizes the tie outside the keep-out, and the floorplan check holds every keep-out.
     - ``make check_floorplan`` of run 17
   * - P9
     - The class table added to 794,151 um2 without the antenna diodes, and gave 1,601 hold cells where the text
       gave 1,611.
     - minor
     - The table lists the antenna diodes. The 1,601 are the cells named ``hold*``, and the 1,611 also count the
       ten delay cells at the scan and reset ports.
     - run 16
   * - P10
     - The new goals were tied to no check or measurement window.
     - minor
     - The area and sign-off power goals are in the sign-off configuration and the three loads in the power
       script, measured as in run 16.
     - sign-off ``goals`` and ``make power`` of run 17
