# Jute-RSP

Jute-RSP is the UWB radar range-angle imager and tracker of an in-cabin sensing SoC, hardened as one flat IHP SG13G2
macro, `jute_rsp`, at 115 MHz. It removes the static background from 12-bit I/Q samples of eight antennas, forms
16 or 32 beams for each of 64 range bins with two beamformer lanes, accumulates a range-angle power map over 8 to 64
snapshots, and in the receiver's idle gap runs a 2D CFAR, keeps the 16 strongest local maxima and updates eight
Kalman tracks. Clutter-removed samples leave east exactly 6 cycles after entry, detection and track records leave
east on a valid/ready stream, and the host programs the block over AXI4-Lite from the north.

![Routed design, cells coloured by unit](runs/layout.png)

Run 08 after routing (1883 by 1179 um), fill left out: SRAMs hatched, flops coloured by unit (beamformer blue,
clutter green, map purple, CFAR red, detection list orange, tracker olive, records pink, bus side indigo), other
cells grey.

## Targets and results

The design is **not signed off**. Run 08 is the latest whole `make signoff` from a clean checkout (commit 0be23de),
verdict SIGNOFF FAIL with 25 checks passed, DRC, LVS and the RTL check among them. The region clock gates added after
run 07 met both power targets on the routed design, but the clock tree left the flops on the `clk` trunk 1 ns after
the mean arrival and `aclk` 2 ns before it, so setup between the clocks, some hold paths and the `rx_` port-register
window were missed. Commit 5ddb2bf balances the tree; run 10 took run 08's placement through routing with it:
setup +0.022 ns and hold +0.017 ns at the slow corner, eight fast-corner hold misses of at most 0.055 ns (which the
ECO stage of `make signoff` exists for), the `rx_` registers 0.34 ns from the mean, and power still within both
targets (idle 8.5%, 16 beams 57.8%). No whole run of the current
commit has been made yet. Every figure names the run and commit that gave it; runs are recorded in
[runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| clock `clk`, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz) | routed: WNS -1.63 ns on 54 endpoints between `clk` and `aclk` (run 07: -0.009 ns on one; run 09, the ECO on run 07: +0.002 ns) | run 08, 0be23de |
| hold, recovery and removal, slow, typical and fast corners | met | 17 hold endpoints (worst -0.24 ns) and 3 to 10 removal endpoints in shift (worst -0.44 ns) missed, all between the late trunk flops and the rest | run 08, 0be23de |
| slew, load and fanout | the Liberty and SDC limits, fanout 8 | every clock net at most 8 (fanout repair and stop in the flow); every SRAM pin within its limit; one data net at 2.56 against 2.507 ns and one flop output at 303 against 300 fF | run 08, 0be23de |
| clock-pin slew at typical, port-register skew | 150 ps; 300 ps of the mean | slew met; `rx_` registers 0.89 ns after the mean (missed) | run 08, 0be23de |
| size | about 33,000 cells, ceiling 66,000 | 46,956 cells from synthesis with buffers and ties, 5,646 flops, 67 clock gates | run 08, 0be23de |
| lanes | 2 to 4, nearest 33,000 cells | 2 (36,379 logic cells against 43,023 at four) | run 01, b90eb3f |
| outline | rectangle 1.6:1, 53% starting utilization, fixed at RTL freeze | 1883.04 x 1179.36 um (2,220,782 um2), 52.9% at the start | run 07, 4615570 |
| utilization of the core less the SRAMs and keep-outs | at most 70% routed (plan) | within 70% (`make clock_report` passed) | run 08, 0be23de |
| clock insertion delay, `clk` mean at the slow corner | at most 4.0 ns (plan, raised from 3.0 ns for the region level) | 3.06 ns (`aclk` 1.00 ns) | `make clock_report`, run 08 |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routed and gridded so; the LEF abstract has nothing on TopMetal2 | run 08, 0be23de |
| snapshot throughput | 16,384 lane-cycles a snapshot | 8,192 cycles x 2 lanes = 16,384 | bench `workload`, 0be23de |
| frame gap work | within 16,384 cycles | 3,424 cycles with one prediction, 3,760 with eight | bench `workload`, `predictions`, 0be23de |
| clutter latency | at most 6 cycles, fixed | 6 cycles, pin to pin, on RTL and on the final netlist | bench; `make netsim`, run 08 |
| static IR drop | 3% per rail | passed, fed at the block's TopMetal1 supply pins (run 07: 0.03% on each rail) | run 08, 0be23de |
| idle power | at most 15% of full load | 8.8%: 1.106 of 12.591 mW, of which the clock tree that runs in every cycle 0.786 mW | `make power`, run 08 |
| partial load (16 beams) | at most 60% of full load | 58.0%: 7.298 mW | `make power`, run 08 |
| flops behind clock gates | at least 85% | 98.7% (5,574 of 5,646) | `make power`, run 08 |
| scan | 8 chains, chain 7 `aclk` only | shift simulated through all eight chains, 5,646 flops | `make netsim`, run 08 |
| DRC and LVS | clean, no waiver | both clean (DRC 84 minutes, no marker), the SRAMs as black boxes; density not checked by the command | run 08, 0be23de |

Power figures are standard cells only, at the typical corner, on the routed netlist with the flow's SPEF and
activity from gate-level runs of the bench. The IR drop is the block's own, with ideal supplies at its pins; the
SoC grid's share comes on top. The level is flat, so flat timing across a hierarchy does not arise.

## RTL freeze

The RTL was frozen at commit 4615570. The outline that 53% starting utilization gave for it, 1883.04 by 1179.36 um
(2,220,782 um2, core 1862.88 by 1156.68 um), is fixed in `flow/config.mk` from then on. Every RTL change since then
names its reason in its commit message: the region clock gates and the narrowed CFAR and tracker words (9f7036a, the
power and RTL-check reports of run 07) and the host read flops of the coefficient table (1fe488a, the operand hold
check).

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact model and its cases, the RTL of every unit at full
size with two levels of clock gating, the testbench (ten runs, all passing), coverage (100% of lines, 98.6% of
branches), mutants (28 of 30 caught), the operand hold checks, the region check of the clock gates, the constraints
of both modes, the flow to GDS with a designed floorplan, grid, clock tree and scan chains, the incremental ECO stage
(`make eco`, run 09), the hand-off views (`make views`) and our own scripts: floorplan and scan check, power, clock and
utilization report, and the netlist simulations. Both power targets are met on the routed design of run 08.

In run 08 the sign-off command passed design, size, bench, coverage, mutants, gate-level runs of both netlists,
equivalence, the RTL check, structure, crossings, placement, macros, grid, antennas, routing, IR drop, parasitics,
corners, the constraint checks, power, LVS and DRC, and the LEF of the views equalled the committed one.

Open:
- timing of run 08: setup between `clk` and `aclk`, hold and shift-mode removal, and the `rx_` port-register
  window, all from the tree's balance. The fix (5ddb2bf, `flow/clock_balance.tcl`) is in, and its first whole run
  is the next step;
- two electrical items of run 08 (a data net's slew 2% over, a flop's load 1% over with antenna diodes counted).
  The incremental ECO repairs such items (run 09 took run 07's setup and SRAM slews to zero, DRC and LVS clean). It
  is now a stage of `make signoff` (`make signed`, after run 08): the routed design is checked at the slow and fast
  corners, the ECO runs when a timing or electrical bar is missed, and its database is the one signed off. No whole
  run has gone through that stage yet;
- the Liberty views in `views/` are run 07's, so sign-off's rebuilt check fails until they are copied from the run
  that signs off; `runs/signoff.csv` holds no figures yet, so the record check fails until a run is recorded;
- the surviving mutants, each listed with what was tried and why no port shows it in
  [doc/verification.rst](doc/verification.rst);
- Metal5 straps over the standard cells, which the plan asked for and the grid generator could not connect
  (the cells are fed from TopMetal1 alone; see the plan's Power grid section);
- about 5,300 tie cells that hold the reset pins of flops without a reset, one tie each.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, unit boundaries, frame sequencing, clocks,
  floorplan and margins.
- [doc/interface.rst](doc/interface.rst): ports, registers, tables, records, resets and colliding requests.
- [doc/integration.rst](doc/integration.rst): what the SoC must provide.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbench runs, coverage, mutants and our own checks.

## Building

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with NumPy runs the
model. The flow runs with 8 threads.

| command | does |
|---|---|
| `make ci` | the test command: front-end sign-off (lock, design, bench, mutants, coverage) beside the flow through placement, then the floorplan check and its bad case, and early sign-off on the placed database |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/flow` |
| `make model` | regenerates the bench cases in `tests/cases` from the model |
| `make picture` | the layout picture of the routed design in `runs/` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make netsim`, `make netsim_cases` | scan shift, four-state reset and latency simulations of a netlist (`NETLIST`, default the final one), and their bad cases |
| `make signoff` | the back end to GDS, the views, the sign-off command and our own scripts; every part runs, and it fails if any failed |
| `make signed` | checks the routed design's timing and electrical bars and runs the ECO if one is missed; the signed-off database goes to `build/flow/results/ihp-sg13g2/jute_rsp/signed` |
| `make eco` | the incremental ECO on the routed database (repair, then reroute of the changed nets only), finished as flow variant `eco` |
| `make views`, `make views_cases` | the hand-off views of the routed database (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode and the SoC's side) into `build/views`, and their bad cases |
| `make region_check`, `make region_check_case` | every bench run with the region clock gates held open and gated, all nets compared, and its bad case |
| `make operand_hold` | the operand hold checks on the RTL and on copies that reload each operand group |
| `make clock_report` | utilization, clock insertion delay and port-register skew of the routed design at each corner |
| `make power` | gate-level runs of workload, beams16 and idle on a database (`POWER_DB`, `POWER_SPEF`), the power ratios and the gated-flop share |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

`.ci/run` (`make ci`) passed in 19.8 minutes on a clean clone of commit 7e1cf83 with an empty `HOME`, at low
priority beside two flow runs. Run 07's checkout had taken about 32 minutes with the front-end checks and placement
one after the other; the mutants (about 5 to 9 minutes) now run beside placement.
