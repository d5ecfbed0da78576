# Jute-RSP

Jute-RSP is the UWB radar range-angle imager and tracker of an in-cabin sensing SoC, hardened as one flat IHP SG13G2
macro, `jute_rsp`, at 115 MHz. It removes the static background from 12-bit I/Q samples of eight antennas, forms
16 or 32 beams for each of 64 range bins with two beamformer lanes, accumulates a range-angle power map over 8 to 64
snapshots, and in the receiver's idle gap runs a 2D CFAR, keeps the 16 strongest local maxima and updates eight
Kalman tracks. Clutter-removed samples leave east exactly 6 cycles after entry, detection and track records leave
east on a valid/ready stream, and the host programs the block over AXI4-Lite from the north.

![Placement, cells coloured by unit](runs/place.png)

Placement of run 04 (1878 by 1176 um): SRAMs hatched, flops coloured by unit (beamformer blue, clutter green, map
purple, CFAR red, detection list orange, tracker olive, records pink, bus side indigo), other cells grey.

## Targets and results

The design is **not signed off**. Run 05 took it through the clock tree, routing and GDS, and parts of the sign-off
command ran on the result; the full `signoff run` (`make signoff`) has not yet been run to its verdict. Every figure
below names the run and commit that gave it; runs are recorded in [runs/](runs/runs.rst).

| target | specification | measured | from |
|---|---|---|---|
| clock `clk`, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz) | routed: WNS -0.65 ns on the detection list's insert, 91 endpoints (placed: +0.34 ns) | run 05 (04), f78d518 |
| hold, slow and fast corners | met | routed: -0.11 ns from `scan_in` to chain heads; removal -0.11 ns from `rst_n` in shift | run 05, f78d518 |
| size | about 33,000 cells, ceiling 66,000 | 36,747 logic cells, 5,539 flops, 62 clock gates | run 04, f78d518 |
| lanes | 2 to 4, nearest 33,000 cells | 2 (36,379 logic cells against 43,023 at four) | run 01, b90eb3f |
| outline | rectangle 1.6:1, 53% starting utilization | 1878.24 x 1175.58 um, 52.9% at the start, 56.5% placed | run 04, f78d518 |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | flow and grid set so, checked on the placed database | `make check_floorplan`, run 04 |
| snapshot throughput | 16,384 lane-cycles a snapshot | 8,192 cycles x 2 lanes = 16,384 | bench `workload`, d9c1e4f |
| frame gap work | within 16,384 cycles | 3,424 cycles | bench `workload`, d9c1e4f |
| clutter latency | at most 6 cycles, fixed | 6 cycles, pin to pin | bench, every run, d9c1e4f |
| static IR drop | 3% per rail | not measured: the power annotation failed on the stitcher's bracketed buffer names | run 05, f78d518 |
| idle power | at most 15% of full load | 18.6% (missed; 39.7% once the clock tree is in), estimate from placement parasitics | `make power`, run 04 |
| partial load (16 beams) | at most 60% of full load | 61.3% (missed; 71.3% with the tree), estimate from placement parasitics | `make power`, run 04 |
| flops behind clock gates | at least 85% | 97.6% (5,406 of 5,539) | `make power`, run 04 |
| scan | 8 chains, chain 7 `aclk` only | chains 0 to 6 of 747 or 748 `clk` flops, chain 7 of 304 `aclk` flops, by location | `make check_floorplan`, run 04 |
| sign-off | SIGNOFF PASS | not run whole. Pass: lock, design, bench, mutants, coverage, gate-level runs of the synthesized netlist, placement, macros, grid, antenna, routing, LVS, clocks, corners and the constraint checks. Fail: slack, electrical, parasitics, power, ir (listed in `signoff/pending`) | `make ci`; run 05 |

The level is flat, so flat timing across a hierarchy does not arise.

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact model and its cases, the RTL of every unit at full
size, the testbench (eight runs, all passing), coverage (100% of lines, 99.1% of branches) and mutants (93% caught,
90% in control logic), the constraints of both modes, and the flow through placement with a designed floorplan, grid
and scan chains that the floorplan check holds to the plan.

Also closed: the clock tree and routing of run 05 (no overflow, no router violation, clock slew and port-register
skew within the limits), and our own netlist simulations, which pass on its final netlist (scan shift through all
eight chains, no unknown control output after reset, every `cr_` bit at 6 cycles).

Open:
- the full `signoff run` in both modes at every corner, with the misses of run 05 listed in `signoff/pending`:
  setup on the detection list's insert, hold at `scan_in`, removal at the reset synchronizer in shift, a few slew and
  load limits at map bank 2, and the parasitics, power and IR drop that the stitcher's bracketed names upset (the
  names are fixed in 07177cd, not yet routed again);
- the idle and partial-load power ratios, listed in `signoff/pending`. At placement (run 04) about half of the idle
  power came from the frame controller's configuration copy, which was clocked whenever ENABLE was 1; commit
  42d49f4 clocks it only at an accepted `rx_sof`, and the ratios have not been measured again since. Once the tree
  is in, two thirds of the idle power is the clock tree, which is built of `sg13g2_buf_16`;
- four surviving mutants, listed with their reasons in [doc/verification.rst](doc/verification.rst);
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
| `make picture` | the placement picture in `runs/` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make netsim`, `make netsim_cases` | scan shift, four-state reset and latency simulations of a netlist (`NETLIST`, default the final one), and their bad cases |
| `make signoff` | the back end to GDS, the sign-off command and our own scripts |
| `make power` | gate-level runs of workload, beams16 and idle on a database (`POWER_DB`, `POWER_SPEF`), the power ratios and the gated-flop share |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.
