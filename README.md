# Jute-RSP

Jute-RSP is the UWB radar range-angle imager and tracker of an in-cabin sensing SoC, hardened as one flat IHP SG13G2
macro, `jute_rsp`, at 115 MHz. It removes the static background from 12-bit I/Q samples of eight antennas, forms
16 or 32 beams for each of 64 range bins with two beamformer lanes, accumulates a range-angle power map over 8 to 64
snapshots, and in the receiver's idle gap runs a 2D CFAR, keeps the 16 strongest local maxima and updates eight
Kalman tracks. Clutter-removed samples leave east exactly 6 cycles after entry, detection and track records leave
east on a valid/ready stream, and the host programs the block over AXI4-Lite from the north.

![Routed design, cells coloured by unit](runs/layout.png)

Run 07 after routing (1883 by 1179 um), fill left out: SRAMs hatched, flops coloured by unit (beamformer blue,
clutter green, map purple, CFAR red, detection list orange, tracker olive, records pink, bus side indigo), other
cells grey.

## Targets and results

The design is **not signed off**. Run 06 was the first whole `make signoff` from a clean checkout (commit 830ff44,
verdict SIGNOFF FAIL); run 07 repeated it on the frozen RTL (commit 4615570) with the fixes that run 06 called for.
In run 07 setup misses by 9 ps on one endpoint, two SRAM data pins are 1% over their slew limit, two clock buffers
drive 16 loads against 8, twelve registers fail the RTL check through bits that synthesis merges, and the idle and
partial-load power targets are missed. Each miss stands in `signoff/pending` with its figure. Run 07's verdict was
SIGNOFF FAIL: 23 checks passed, DRC and LVS among them; rtl and record failed, slack and electrical stood open, and
power, ir and parasitics failed only on run 05's pending rows, which its checkout still carried.
Every figure names the run and commit that gave it; runs are recorded in [runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| clock `clk`, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz) | routed: WNS -0.009 ns, one endpoint in the tracker (run 06: -0.27 ns) | run 07, 4615570 |
| hold, recovery and removal, slow, typical and fast corners | met | met in both modes | run 07, 4615570 |
| slew, load and fanout | the Liberty and SDC limits, fanout 8 | 2 slew misses (SRAM data pins, worst 0.600 against 0.595 ns); 2 clock buffers of the records unit's gated tree at fanout 16 | run 07, 4615570 |
| clock-pin slew at typical, port-register skew | 150 ps; 300 ps of the mean | met | run 07, 4615570 |
| size | about 33,000 cells, ceiling 66,000 | 37,258 logic cells (46,984 with buffers and ties), 5,581 flops, 62 clock gates | run 07, 4615570 |
| lanes | 2 to 4, nearest 33,000 cells | 2 (36,379 logic cells against 43,023 at four) | run 01, b90eb3f |
| outline | rectangle 1.6:1, 53% starting utilization, fixed at RTL freeze | 1883.04 x 1179.36 um (2,220,782 um2), 52.9% at the start | run 07, 4615570 |
| utilization of the core less the SRAMs and keep-outs | at most 70% routed (plan) | 56.2% (59.9% of the whole core with the SRAMs) | `make clock_report`, run 07 |
| clock insertion delay, `clk` mean at the slow corner | at most 3.0 ns (plan) | 2.532 ns (`aclk` 1.075 ns) | `make clock_report`, run 07 |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routed and gridded so | `make check_floorplan`, run 07 |
| snapshot throughput | 16,384 lane-cycles a snapshot | 8,192 cycles x 2 lanes = 16,384 | bench `workload`, 4615570 |
| frame gap work | within 16,384 cycles | 3,424 cycles | bench `workload`, 4615570 |
| clutter latency | at most 6 cycles, fixed | 6 cycles, pin to pin, on RTL and on the final netlist | bench; `make netsim`, run 07 |
| static IR drop | 3% per rail | 0.03% on each rail, fed at the block's TopMetal1 supply pins | run 07, 4615570 |
| idle power | at most 15% of full load | 25.7% (missed): 3.738 of 14.529 mW, of which the clock tree 2.843 mW | `make power`, run 07 |
| partial load (16 beams) | at most 60% of full load | 64.6% (missed): 9.385 mW | `make power`, run 07 |
| flops behind clock gates | at least 85% | 97.6% (5,449 of 5,581) | `make power`, run 07 |
| scan | 8 chains, chain 7 `aclk` only | chains 0 to 6 of 753 or 754 `clk` flops, chain 7 of 304 `aclk` flops, by location; shift simulated through all eight | `make check_floorplan`, `make netsim`, run 07 |
| DRC and LVS | clean, no waiver | both clean (DRC 82 minutes, no marker), the SRAMs as black boxes; density not checked by the command | run 07, 4615570 |

Power figures are standard cells only, at the typical corner, on the routed netlist with the flow's SPEF and
activity from gate-level runs of the bench. The IR drop is the block's own, with ideal supplies at its pins; the
SoC grid's share comes on top. The level is flat, so flat timing across a hierarchy does not arise.

## RTL freeze

The RTL is frozen at commit 4615570. The outline that 53% starting utilization gave for it, 1883.04 by 1179.36 um
(2,220,782 um2, core 1862.88 by 1156.68 um), is fixed in `flow/config.mk` from then on. An RTL change now needs a
reason from a report, a review or a failing test, given in its commit message.

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact model and its cases, the RTL of every unit at full
size, the testbench (nine runs, all passing), coverage (100% of lines, 98.6% of branches), mutants (90% caught,
90% in control logic), the constraints of both modes, the flow to GDS with a designed floorplan, grid, clock tree
and scan chains, and our own scripts: floorplan and scan check, power, clock and utilization report, and the
netlist simulations (scan shift through all eight chains, no unknown control output after reset, every `cr_` bit at
6 cycles).

In run 07 the sign-off command passed lock, design, size, bench, coverage, mutants, gate-level runs of both
netlists, equivalence, structure, crossings, placement, macros, grid, antennas, routing, corners, clocks, IR drop,
the constraint checks, LVS and DRC.

Open:
- setup by 9 ps on one tracker endpoint, two SRAM data-pin slews 1% over, and two clock buffers of the records
  unit's tree at fanout 16. The ECO stage (`make eco`) brought run 06 from -0.27 to -0.04 ns, but its full
  reroute left 8,780 Metal2 minimum-area violations that the router did not report (see
  [runs/07_frozen_rtl.rst](runs/07_frozen_rtl.rst)), so it is not yet part of `make signoff`;
- the RTL check: twelve CFAR detection registers differ through four registers that synthesis merges or renames
  (the threshold sum's two top bits and the tracker's packed `reduced` rows). 372 differed in run 06;
- idle and partial-load power. The clock tree is most of the idle power, and the part that runs with every gate
  shut (the trunk to 62 clock gates and 132 ungated flops across the die) also stays on at 16 beams. Meeting both
  needs a gate ahead of the imaging and search units, so that the trunk under it stops when the block is idle, and
  fewer ungated flops; neither is in the frozen RTL, and either would be an RTL change with this report as its
  reason;
- `runs/signoff.csv` holds no figures yet, so the command's record check fails until a run is recorded;
- five surviving mutants, listed with their reasons in [doc/verification.rst](doc/verification.rst), and the loss
  of a taken detection at list positions 0 to 6, which no run tests;
- Metal5 straps over the standard cells, which the plan asked for and the grid generator could not connect
  (the cells are fed from TopMetal1 alone; see the plan's Power grid section);
- 5,300 tie cells that hold the reset pins of flops without a reset, one tie each.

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
| `make ci` | the test command: front-end sign-off (lock, design, bench, mutants, coverage), the flow through placement, the floorplan check and its bad case, and early sign-off on the placed database |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/flow` |
| `make model` | regenerates the bench cases in `tests/cases` from the model |
| `make picture` | the layout picture of the routed design in `runs/` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make netsim`, `make netsim_cases` | scan shift, four-state reset and latency simulations of a netlist (`NETLIST`, default the final one), and their bad cases |
| `make signoff` | the back end to GDS, the sign-off command and our own scripts; every part runs, and it fails if any failed |
| `make eco` | the timing ECO on the routed database, finished as flow variant `eco` |
| `make clock_report` | utilization, clock insertion delay and port-register skew of the routed design at each corner |
| `make power` | gate-level runs of workload, beams16 and idle on a database (`POWER_DB`, `POWER_SPEF`), the power ratios and the gated-flop share |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
