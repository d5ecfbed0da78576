# Jute-RSP

Jute-RSP is the UWB radar range-angle imager and tracker of an in-cabin sensing SoC, hardened as one flat IHP SG13G2
macro, `jute_rsp`, at 115 MHz. It removes the static background from 12-bit I/Q samples of eight antennas, forms
16 or 32 beams for each of 64 range bins with two beamformer lanes, accumulates a range-angle power map over 8 to 64
snapshots, and in the receiver's idle gap runs a 2D CFAR, keeps the 16 strongest detections, flags a frame that had
more, and updates eight Kalman tracks. Clutter-removed samples leave east exactly 6 cycles after entry, detection and
track records leave east on a valid/ready stream, and the host programs the block over AXI4-Lite from the north.

![Release 1.5 database, cells coloured by unit](runs/layout.png)

Release 1.5's signed database (run 28, the third ECO round's, 1883 by 1179 um), fill left out: SRAMs hatched,
flops coloured by unit (beamformer blue, clutter green, map purple, CFAR red, detection list orange, tracker olive,
records pink, bus side indigo), other cells grey.

## Release 1.5

Release 1.5 changes the table port so that every table access handshaken after a short `rst_n` pulse falls gets one
answer that matches what was done (ffa4746), and is laid out anew on the same outline, pins and SRAM placement. The core side
refuses every table request that starts up to the sixth `clk` edge after `core_up` rises. That covers every request
that the bus side can still launch on its two-flop copy of `core_up`, which trails the core, and none launched once
the copy reads 1 again. While the copy reads 0 the bus side answers the request in flight and every waiting access
with SLVERR. A table access handshaken after `rst_n` falls and before the eighth rising `clk` edge after it rises
answers SLVERR and changes nothing, and one handshaken at that edge or later is served (interface, section Resets).
`STATUS` and `FRAME_COUNT`, the other reads of the copy, behave as the interface gives.

The bench's `reset_core` run goes on with 730 `rst_n` pulses of 1 to 8 ns between two `clk` edges, in both `aclk`
phases: a write, a read or both handshaken at every `aclk` edge from the first after the pulse to the first at or
after the eighth `clk` edge, each read back, and a write and a read handshaken together just before a pulse. It
fails on release 1.4's RTL and passes on 1.5's ([doc/verification.rst](doc/verification.rst), section Release 1.5).

Two changes to the ECO rounds came with this layout: a fast-corner hold miss at an SRAM input gets its delay cell
ahead of the input's buffer at the keep-out edge, whose net to the macro is dont-touch (6d30df8), and a third round
with 0.05 ns of setup margin follows where the second still misses a bar (2d06f37). Run 28, a whole `make signoff
SIGNOFF_FLAGS=--record` begun on a clean clone of ffa4746 with an empty build folder and with its ECO rounds redone
in that folder after each change, gave SIGNOFF FAIL on `rebuilt` alone, the views it was about to commit
([runs/28_release_1_5_record.rst](runs/28_release_1_5_record.rst)). Its views and `runs/signoff.csv` are committed
in **d04e187**, the release commit. Run 29, `make -o signed signoff SIGNOFF_FLAGS=--release` on d04e187 in a copy
of run 28's build folder, gave **SIGNOFF PASS** (31 checks passed with the release bars; frozen, levels and faults
not applicable; `rebuilt` 4 of 4, `record` 20 of 20) on a signed database with the same MD5 sum as run 28's
([runs/29_release_1_5.rst](runs/29_release_1_5.rst)). Run 30 repeated the release from an empty build folder in
one pass, `make signed` on a clean clone of f8479e2 (the release's flow and RTL) and then `make signoff
SIGNOFF_FLAGS=--release` on 7cd7170, and gave **SIGNOFF PASS** on the same signed database
([runs/30_release_1_5_clean.rst](runs/30_release_1_5_clean.rst)).

| figure | release 1.4 (runs 25 to 27) | release 1.5 (runs 28 to 30) | goal or bar |
|---|---|---|---|
| `cell_area_um2` | 735,630 um2 | 735,612 um2 | at most 755,000 |
| `power_mw`, sign-off workload (SRAMs an estimate) | 14.332 mW | 14.464 mW | at most 14.65 |
| standard cells, full load | 11.553 mW | 11.689 mW | at most 11.92 |
| 16 beams, share of full load | 6.712 mW, 58.1% | 6.835 mW, 58.5% | at most 60% |
| idle, share of full load | 1.051 mW, 9.1% | 1.176 mW, 10.1% | at most 15%; release 1.2 goal 1.085 mW, **missed** |
| worst setup, hold (both modes, every corner) | +0.006, +0.007 ns | +0.143, +0.030 ns | 0 |
| clock slew, typical corner | 102.8 ps | 107.5 ps | 150 ps |
| `clk` mean arrival, slow corner | 3.045 ns (aclk 3.651) | 2.962 ns (aclk 3.626) | 4.0 ns |
| IR drop, worst rail | 0.384 mV (0.032%, VDD) | 0.336 mV (0.028%) | 3% |
| utilization less SRAMs and keep-outs | 52.29% | 52.29% | 70% |
| flops behind clock gates | 98.6% (5,576 of 5,653) | 98.6% (5,576 of 5,657) | 85% |
| DRC, LVS | clean (run 25: 862 rules), 11 of 11 | clean (run 28: 862 rules; run 29: 590), 11 of 11 | clean |
| mutants (all, control), coverage (lines, branches) | 29/30, 18/20; 100%, 98.7% | 29/30, 18/20; 100%, 98.7% | 85%, 70%; 90%, 90% |

The standard-cell figures come from `make power` and `make clock_report` on run 28's signed database; the SRAMs'
share of `power_mw` rests on their typical-only model and is an estimate. Idle rose by 0.125 mW: 0.050 mW in the
table port, whose refusal counter adds four flops on the ungated clock with their clock buffers, and most of the rest
in the clock buffers of other ungated flops, which the tree builder placed differently
([runs/28_release_1_5_record.rst](runs/28_release_1_5_record.rst)).

`make signoff` on release 1.5 exits with status 2 on that one miss, which stands under the key `power` in
`signoff/pending`. Release 1.5 is not signed off while that row stands. The sign-off command passes, the views and
every other own check pass, and the output ends with `own checks: status 1, failed in power` (from `FAIL  idle 1.176
mW, at most 1.085 mW`) and `make signoff: failed in own_checks`. Run 31, `make signoff` on a clean clone of 4cf8e8c with
an empty build folder on another machine, rebuilt the same signed database (MD5 sum equal to run 28's), gave
SIGNOFF PASS with all 862 DRC rules, and failed its own checks in `power` alone
([runs/31_signoff_clean.rst](runs/31_signoff_clean.rst)). Run 32 ran `make signoff` with the present own checks on
that database ([runs/32_own_checks_output.rst](runs/32_own_checks_output.rst)).

A line of the output that starts with `FAIL` is a failure on the design. Each own check also runs on a bad input of
its own, which must fail: its expected failure is printed behind `bad case, failing as required` with the name of
its log (for example the clock report's `FAIL  clk mean register arrival 4.124 ns` on a database whose `clk` tree
starts with delay cells, and the region check's `association: FAIL: tb.s_axi_bready differs first` on a copy whose
search region drops `results_done` from its enable), and each operand hold copy's behind `bad copy, failing as
required`. The bad cases' logs hold their whole output, with its `FAIL` and `N passed, 1 failed` lines.

## Release 1.4

Release 1.4's figures below are runs 25's to 27's; its database is superseded by release 1.5's.

Release 1.4 repairs the bus reset of release 1.3 and is laid out anew on the same outline, pins and SRAM placement
with the same flow. The repair is in 620ab7f and 40e9c80.

Release 1.3's `rsp_reset_sync_clocked` sampled the `aresetn` pin with two plain flops, so an `aresetn` pulse that
held no rising `aclk` edge reset nothing but the AXI outputs: a read in flight was answered after the pulse, and the
registers and `IRQ_STATUS` kept their values. The two sampling flops now take the output of the `aclk`
`rsp_reset_sync`, which falls with `aresetn` and stays low through the next `aclk` edge, so every pulse of at least
1 ns resets the bus side. Its reset is still asserted and released only at `aclk` edges, so the configuration
registers and the write path that loads them still change only at edges. The AXI outputs and `irq` are held at 0
from the fall by the synchronizer's output ANDed with both sampling flops, which rises with the bus side's reset.
The registers still reach their reset values at the third `aclk` edge after the fall. The bus side now first changes
at the fifth rising `aclk` edge after `aresetn` rises (the third in release 1.3), and `IRQ_STATUS` is held in reset up
to and including the fourth (the second); the interface and the integration notes say so (section Resets in
each). `rsp_reset_sync_clocked` has a file of its own. The `rst_n` synchronizer clears both its flops as the pin
falls and misses no pulse, and no other flop samples a reset pin.

The bench's `reset_bus` run goes on with case `reset_pulse`: `aresetn` pulses of 10.4, 3.3 and 8.1 ns between two
`aclk` edges, with the registers away from their reset values and `irq` high, and with a coefficient read or write in
flight. No answer may follow, every register must read its reset value with `irq` low, and the next access must be
taken at the exact edge and return its own word. It failed on release 1.3's RTL (`AXI outputs or irq are not 0
before edge 6 after aresetn rose`; with that check off, `irq` high, `CTRL` reading 1 and the cut read answered 9
cycles after its handshake) and passes on 1.4's ([doc/verification.rst](doc/verification.rst), section Release 1.4).

Run 25, a whole `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 40e9c80 with an empty build folder, ran
both ECO rounds and gave SIGNOFF FAIL on `rebuilt` alone, the views it was about to commit
([runs/25_release_1_4_record.rst](runs/25_release_1_4_record.rst)). Its views and `runs/signoff.csv` are committed in
**7e6d962**, the release commit. Run 26, `make -o signed signoff SIGNOFF_FLAGS=--release` on 7e6d962 in a copy
of run 25's build folder, gave **SIGNOFF PASS** (31 checks passed with the release bars; frozen, levels and faults
not applicable; `rebuilt` 4 of 4, `record` 20 of 20) and own checks status 0
([runs/26_release_1_4.rst](runs/26_release_1_4.rst)). Run 27, `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of 7e6d962 with an empty build folder, gave **SIGNOFF PASS** and own checks status 0 as well, and its signed
database and netlist have the same MD5 sums as run 25's ([runs/27_release_1_4_clean.rst](runs/27_release_1_4_clean.rst)).

| figure | release 1.3 (runs 23, 24) | release 1.4 (runs 25 to 27) | goal or bar |
|---|---|---|---|
| `cell_area_um2` | 731,640 um2 | 735,630 um2 | at most 755,000 |
| `power_mw`, sign-off workload (SRAMs an estimate) | 14.442 mW | 14.332 mW | at most 14.65 |
| standard cells, full load | 11.679 mW | 11.553 mW | at most 11.92 |
| 16 beams, share of full load | 58.0% | 6.712 mW, 58.1% | at most 60% |
| idle, share of full load | 1.040 mW, 8.9% | 1.051 mW, 9.1% | at most 15% |
| worst setup, hold (both modes, every corner) | +0.044, +0.024 ns | +0.006, +0.007 ns | 0 |
| clock slew, typical corner | 105.0 ps | 102.8 ps | 150 ps |
| `clk` mean arrival, slow corner | 3.065 ns (aclk 3.665) | 3.045 ns (aclk 3.651) | 4.0 ns |
| IR drop, worst rail | 0.355 mV (0.030%, VSS) | 0.384 mV (0.032%, VDD) | 3% |
| utilization less SRAMs and keep-outs | 52.01% | 52.29% | 70% |
| flops behind clock gates | 98.7% | 98.6% (5,576 of 5,653) | 85% |
| DRC, LVS | clean, 11 of 11 | clean (run 25: 862 rules), 11 of 11 | clean |
| mutants (all, control), coverage (lines, branches) | 29/30, 18/20; 100%, 98.7% | 29/30, 18/20; 100%, 98.7% | 85%, 70%; 90%, 90% |

The standard-cell figures come from `make power` and `make clock_report` on run 25's signed database; the SRAMs'
share of `power_mw` rests on their typical-only model and is an estimate.

## Release 1.3

Release 1.3's figures below are runs 23's and 24's; its database is superseded by release 1.4's.

Release 1.3 repairs two faults in release 1.2's RTL and is laid out anew on the same outline, pins and SRAM
placement with release 1.2's flow. The repairs are in d1c6cda:

- A table access whose handshake fell on the `aclk` edge that took a frame's last sample was served while the lanes
  formed range bin 63, and bin 63 of the map came out wrong. `engine_busy` now includes `frame_complete`, which
  covers the one cycle between `frame_active` falling and `draining` rising, so such an access answers SLVERR.
- The configuration registers, which the core reads at its own edges, took the asynchronously asserted bus reset as
  a synchronous arm, while the write path that loads them was cleared between `aclk` edges by the same net. Every
  `aclk` flop now takes the bus reset from two flops that sample `aresetn` (`rsp_reset_sync_clocked`), so it is
  asserted and released at `aclk` edges, and the AXI outputs and `irq` are held at 0 from the fall of `aresetn`
  through gates on `rsp_reset_sync`'s output. The registers reach their reset values at the third `aclk` edge after
  the fall (interface, section Resets).

The testbench's `tables` run checks the first with accesses at the last sample at 16 and 32 beams, and
`make bus_reset_edges` checks the second with `aresetn` falling 0.3 ns before an `aclk` edge. Both failed on release
1.2's RTL ([doc/verification.rst](doc/verification.rst), section Release 1.3).

The layout took four runs. Run 21 (d1c6cda) failed slack: the back end timed `aresetn`'s test-mode path into the
new output gates against the functional reset bound and spent its repair on it, and the sampled reset missed shift
hold ([runs/21_release_1_3_first.rst](runs/21_release_1_3_first.rst)). Run 22 (2b32abb, from an empty build folder)
met setup and left one fast-corner hold path from `rx_valid`
([runs/22_release_1_3_second.rst](runs/22_release_1_3_second.rst)). Run 23 continued run 22's build with a second
ECO round that gives a hold miss on the routed parasitics a delay cell, made the views and recorded
`runs/signoff.csv` ([runs/23_release_1_3_record.rst](runs/23_release_1_3_record.rst)). Run 24, `make -o signed
signoff SIGNOFF_FLAGS=--release` on **ac4a43f**, the release commit, in a copy of run 23's build folder, gave
**SIGNOFF PASS** (31 checks passed with the release bars; frozen, levels and faults not applicable; `rebuilt` 4 of 4, `record` 20 of 20) ([runs/24_release_1_3.rst](runs/24_release_1_3.rst)).

| figure | release 1.2 (run 19) | release 1.3 (runs 23, 24) | goal or bar |
|---|---|---|---|
| `cell_area_um2` | 733,342 um2 | 731,640 um2 | at most 755,000 |
| `power_mw`, sign-off workload (SRAMs an estimate) | 14.318 mW | 14.442 mW | at most 14.65 |
| standard cells, full load | 11.548 mW | 11.679 mW (`make power`, run 24) | |
| 16 beams, share of full load | 6.729 mW, 58.3% | 58.0% | at most 60% |
| idle, share of full load | 1.071 mW, 9.3% | 1.040 mW, 8.9% | at most 15% |
| worst setup, hold (both modes, every corner) | +0.094, +0.024 ns | +0.044, +0.024 ns | 0 |
| clock slew, typical corner | 105.5 ps | 105.0 ps | 150 ps |
| `clk` mean arrival, slow corner | 3.118 ns (aclk 3.562) | 3.065 ns (aclk 3.665) | 4.0 ns |
| IR drop, worst rail | 0.440 mV (0.037%) | 0.355 mV (0.030%, VSS) | 3% |
| placed cells, utilization less SRAMs and keep-outs | 46,140, 52.13% | 46,003, 52.01% | 70% |
| DRC, LVS | clean (862 rules; 11 of 11) | clean (run 24: 590 rules with the release bars; runs 21, 22: 862), LVS 11 of 11 | clean |
| mutants (all, control), coverage (lines, branches) | 28/30, 18/20; 100%, 98.7% | 29/30, 18/20; 100%, 98.7% | 85%, 70%; 90%, 90% |

## Release 1.2

Release 1.2's figures below are run 19's; its database is superseded by release 1.3's.

Release 1.2 is a new implementation of release 1.1's source on the same outline, pins and SRAM placement, with less
standard-cell area and power: shared reset tie cells, hold repaired without over-fixing, a clock tree of small leaf
buffers without balancing loads, and far clock sinks given their own branch buffers. Its views in `views/` are
run 19's, and its LEF is byte-equal to release 1.1's.

Run 19, a whole `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 87533cb with an empty build folder, gave
**SIGNOFF OPEN** with only `rebuilt` open (the views it was about to commit), 29 checks passed, and own checks
status 0; its views and `runs/signoff.csv` are committed in a42f4a1 ([runs/19_release_1_2_record.rst](runs/19_release_1_2_record.rst)).
Run 20, `make signoff SIGNOFF_FLAGS=--release` on **a42f4a1**, the release commit, from a clean clone with an empty
build folder, gave **SIGNOFF PASS** (31 checks passed with the release bars; frozen, levels and faults not
applicable) and own checks status 0; its signed database has the same MD5 sum as run 19's, so the figures below hold
for the release ([runs/20_release_1_2.rst](runs/20_release_1_2.rst)).

| figure | release 1.1 (runs 13, 14) | release 1.2 (run 19) | release 1.2 goal or bar |
|---|---|---|---|
| `cell_area_um2` | 794,379 um2 | 733,342 um2 (-7.7%) | at most 755,000 |
| `power_mw`, sign-off workload (SRAMs an estimate) | 15.174 mW | 14.318 mW (SRAMs 4.460) | at most 14.65 |
| standard cells, full load | 12.548 mW | 11.548 mW (-8.0%) | at most 11.92 |
| 16 beams, share of full load | 7.266 mW, 57.9% | 6.729 mW, 58.3% | at most 7.27 mW, 60% |
| idle, share of full load | 1.085 mW, 8.6% | 1.071 mW, 9.3% | at most 1.085 mW, 15% |
| worst setup, hold (both modes, every corner) | +0.019, +0.072 ns | +0.094, +0.024 ns | 0 |
| clock slew, typical corner | within 150 ps | 105.5 ps | 150 ps |
| `clk` mean arrival, slow corner | 3.004 ns | 3.118 ns (aclk 3.562) | 4.0 ns |
| IR drop, worst rail | 0.374 mV | 0.440 mV (0.037%, VSS) | 3% |
| placed cells, utilization less SRAMs and keep-outs | 51,918, 56.46% | 46,140, 52.13% | 70% |
| flops behind clock gates, scan chains | 98.7%, 8 | 98.7% (5,576 of 5,651), 8 | 85%, 8 |
| DRC, LVS | clean | clean (862 rules; 11 of 11) | clean |

Standard-cell power comes from `make power` on the signed netlist with its SPEF and gate-level activity of the
bench; the SRAMs' share of `power_mw` rests on their typical-only model and is an estimate. The recovery is
described in [doc/plan.rst](doc/plan.rst) (section Power and area recovery), the diagnosis of release 1.1 in
[runs/16_recovery_diagnosis.rst](runs/16_recovery_diagnosis.rst), and the whole runs that led to run 19 in
[runs/17_release_1_2_first.rst](runs/17_release_1_2_first.rst) (clock slew at typ over on four pins) and
[runs/18_release_1_2_second.rst](runs/18_release_1_2_second.rst) (one branch buffer left without loads).

## Source and releases

The source at the head holds release 1.5: release 1.1's function with the repairs of releases 1.3 to 1.5 in the RTL
(sections above). Its RTL is release 1.1's, which the specification locked until release 1.2, changed only in
d1c6cda, 620ab7f, 40e9c80 and ffa4746, and its
model, cases and testbench check the `DETECTIONS_DROPPED` event with the four cases that release 1.1 left out and
the table accesses at a frame's last sample ([doc/verification.rst](doc/verification.rst) lists what stays
untested). The sections from Targets and results on keep release 1.0's and 1.1's figures, each naming its run.

| release | commit | change | rebuild and sign-off from a clean clone | figures |
|---|---|---|---|---|
| 1.0 | **adac671** | first release | `make signoff SIGNOFF_FLAGS=--release` | run 12, repeated from an empty build in run 14 |
| 1.1 | **f737dda** | `DETECTIONS_DROPPED` (`IRQ_STATUS[3]`, `IRQ_ENABLE[3]`), `ID` version 2; a layout ECO on 1.0's signed-off database | `make eco1`, then `make eco1_signoff SIGNOFF_FLAGS=--release` (builds 1.0 first) | run 13, repeated from an empty build in run 14 |
| 1.2 | **a42f4a1** | 1.1's source laid out anew with less area and power; same outline, pins and LEF | `make signoff SIGNOFF_FLAGS=--release` | run 19 (`--record`), repeated by the release run 20 |
| 1.3 | **ac4a43f** | two RTL repairs (`ENGINE_BUSY` at a frame's completion, the bus reset at `aclk` edges), laid out anew; same outline, pins and LEF | `make signoff SIGNOFF_FLAGS=--release` (run 24 used `make -o signed` in run 23's build) | runs 23 and 24 |
| 1.4 | **7e6d962** | the bus reset takes every `aresetn` pulse, laid out anew; same outline, pins and LEF | `make signoff SIGNOFF_FLAGS=--release` | run 25 (`--record`), repeated by the release runs 26 and 27 (from empty) |
| 1.5 | **d04e187** | the table port's answers after a short `rst_n` pulse, laid out anew with a third ECO round; same outline, pins and LEF | `make signoff SIGNOFF_FLAGS=--release` | run 28 (`--record`), repeated by the release runs 29 and 30 (from empty) |

The 1.0 and 1.1 commands gave **SIGNOFF PASS** with the release bars and own checks status 0: 1.0's on adac671 itself (run 12's
release run) and, from an empty build folder, on ba55f3d, whose flow, views and scripts are adac671's; 1.1's from an
empty build folder on d9c5932 (`make eco1`) and f737dda (`make eco1_signoff`), which share the ECO script and
patches (run 14). Run 14's databases had the same MD5 sums as runs 12 and 13. Run 14 ran in a folder that does not
have the specification's lock beside it, where the sign-off command's lock check does not apply. Beside the lock as
it now stands the lock check of both commits fails, because the lock now holds release 1.1's RTL in `rtl/` and both
commits keep 1.0's RTL there (f737dda carries the 1.1 RTL as a patch in `eco/eco1`). The ECO targets, `eco/eco1` and
the `jute_rsp-eco1` configuration exist only in the release commits, since they patch 1.0 sources that the head no
longer has.

| figure | release 1.0 (run 12) | release 1.1 (run 13) | bar |
|---|---|---|---|
| worst setup slack, slow corner | +0.021 ns | +0.019 ns, the same tracker path | 0 |
| worst hold slack, fast corner | +0.072 ns | +0.072 ns | 0 |
| cells added, removed, resized, moved | | 50, 0, 0, 0 (and 8 diodes, 232 fill cells replaced) | 86, 0, 0, 0 |
| nets rerouted | | 438 (112 touched by the change, the rest neighbours' pieces) | 1,100 |
| placed cells, cell area | 51,860, 793,600 um2 | 51,918, 794,379 um2 | |
| idle power, 16 beams, of full load | 8.5%, 57.8% | 8.6% (1.085 of 12.548 mW), 57.9% | 15%, 60% |
| flops behind clock gates | 98.7% (5,574 of 5,646) | 98.7% (5,576 of 5,651) | 85% |
| utilization less SRAMs and keep-outs | 56.41% | 56.46% | 70% |
| `clk` mean arrival, slow corner | 2.996 ns | 3.004 ns | 4.0 ns |
| scan chains | 764, 763 (six), 304 | 764, 763, 763, 763, 764, 765, 763, 306 | 8 chains |
| power at the sign-off workload | 15.157 mW | 15.174 mW (SRAMs 4.451 mW, an estimate) | |
| IR drop | 0.374 mV | 0.374 mV (0.031%) | 3% |
| DRC, LVS | clean (862 rules) | clean (862 rules, 6,258 s) | clean |
| mutants (all, control), coverage (lines, branches) | 28/30, 18/20; 100%, 98.6% | 28/30, 18/20; 100%, 98.7% | 85%, 70%; 90%, 90% |

Release 1.1 was made as an ECO so that 1.0's layout stayed as signed off: the ECO script placed the change's own
synthesized logic (37 cells) and five scan flops in fill next to their logic, stitched each flop into the chain
beside its neighbour, and routed only the touched nets again. Its sign-off configuration had the same limits, a
`[frozen]` table on the 1.0 database and goals that bounded the change. Run 13 gave **SIGNOFF PASS** for
`jute_rsp-eco1` (31 checks passed) with `--record` ([runs/13_eco1_record.rst](runs/13_eco1_record.rst)), and run 14
repeated both releases from an empty build folder ([runs/14_clean_releases.rst](runs/14_clean_releases.rst)).
Release 1.0's release run is recorded in [runs/12_release.rst](runs/12_release.rst). The figures in Targets and
results below are run 12's; the layout picture and the views are release 1.2's.

## Targets and results

These are release 1.0's figures. Every one comes from run 12, a `make signoff` on a clean checkout of commit 43b1269
(the same RTL, flow and views as the release commit, which adds the run record and documents, the picture's make
target and the region check's tenth run), unless its row names another run. Release 1.1's differ as the table above
shows.
Runs are recorded in [runs/](runs/runs.rst); run 12's record is [runs/12_release.rst](runs/12_release.rst).

| target | specification | measured | from |
|---|---|---|---|
| clock `clk`, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns (115 MHz) | worst setup slack +0.021 ns over both modes and every corner, on the sign-off command's extraction | run 12, sign-off `slack` |
| hold, recovery and removal, slow, typical and fast corners | met | worst hold slack +0.072 ns (fast corner); recovery and removal met | run 12, sign-off `slack` |
| slew, load and fanout | the Liberty and SDC limits, fanout 8 | no violation; every clock net at most 8 (fanout repair and stop in the flow) | run 12, sign-off `electrical` |
| clock-pin slew at typical, port-register skew | 150 ps; 300 ps of the mean | both met; `rx_` registers +0.347 ns from the `clk` mean at the slow corner (spread 0.072 ns), within the sign-off command's 0.5 ns window there | run 12, sign-off `clocks`; `make clock_report` |
| size | about 33,000 cells, ceiling 66,000 | 46,949 cells from synthesis with buffers and ties, 5,646 flops, 67 clock gates; the ECO added 140 cells and an antenna diode | run 12, sign-off `size` |
| lanes | 2 to 4, nearest 33,000 cells | 2 (36,379 logic cells against 43,023 at four) | run 01, b90eb3f |
| outline | rectangle 1.6:1, 53% starting utilization, fixed at RTL freeze | 1883.04 x 1179.36 um (2,220,782 um2), 53.06% at the start | run 12, `make check_floorplan` |
| utilization of the core less the SRAMs and keep-outs | at most 70% routed (plan) | 56.41% (60.02% with every cell) | run 12, `make clock_report` |
| clock insertion delay, `clk` mean at the slow corner | at most 4.0 ns (plan, raised from 3.0 ns for the region level) | 2.996 ns (`aclk` 3.493 ns) | run 12, `make clock_report` |
| layers | Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routed and gridded so (0 shapes on TopMetal2); the LEF abstract has nothing on TopMetal2 | run 12, `make check_floorplan`, `make views` |
| snapshot throughput | 16,384 lane-cycles a snapshot | 8,192 cycles x 2 lanes = 16,384 | bench `workload`, run 12 |
| frame gap work | within 16,384 cycles | 3,424 cycles with one prediction, 3,760 with eight | bench `workload`, `predictions` |
| clutter latency | at most 6 cycles, fixed | 6 cycles, pin to pin, on RTL and on the final netlist | bench; `make netsim`, run 12 |
| static IR drop | 3% per rail | at most 0.37 mV on `VDD` and 0.32 mV on `VSS` (0.03% of 1.2 V), fed at the block's TopMetal1 supply pins | run 12, sign-off `ir` |
| idle power | at most 15% of full load | 8.5%: 1.069 of 12.531 mW, of which the clock tree that runs in every cycle 0.749 mW | `make power`, run 12 |
| partial load (16 beams) | at most 60% of full load | 57.8%: 7.249 mW | `make power`, run 12 |
| flops behind clock gates | at least 85% | 98.7% (5,574 of 5,646) | `make power`, run 12 |
| scan | 8 chains, chain 7 `aclk` only | chains of 764, 763 (six) and 304 flops, chain 7 on `aclk`; shift simulated through all eight, 5,646 flops | run 12, `make check_floorplan`, `make netsim` |
| DRC and LVS | clean, no waiver | both clean: DRC 0 violations on 862 deck rules (4,887 s), LVS 11 of 11 items (1,026 s), the SRAMs as black boxes; density not checked by the command | run 12, sign-off `drc`, `lvs` |

Power figures are standard cells only, at the typical corner, on the signed-off netlist with its SPEF and activity
from gate-level runs of the bench. The SRAMs' 6.660 mW at full load comes from the kit's typical SRAM model and is
an estimate. The IR drop is the block's own, with ideal supplies at its pins; the SoC grid's share comes on top. The
level is flat, so flat timing across a hierarchy does not arise.

## RTL freeze

The RTL was frozen at commit 4615570. The outline that 53% starting utilization gave for it, 1883.04 by 1179.36 um
(2,220,782 um2, core 1862.88 by 1156.68 um), is fixed in `flow/config.mk` from then on. Every RTL change since then
names its reason in its commit message: the region clock gates and the narrowed CFAR and tracker words (9f7036a, the
power and RTL-check reports of run 07) and the host read flops of the coefficient table (1fe488a, the operand hold
check). From commit 337ef43 `rtl/` held release 1.1's RTL, which the specification locked for releases 1.1 and
1.2. Release 1.3 changes it in d1c6cda: `engine_busy` includes `frame_complete`, and the `aclk` flops take the bus
reset at `aclk` edges, with the AXI outputs and `irq` held at 0 from its fall. Release 1.4 changes it in 620ab7f and
40e9c80: the bus reset's sampling flops take the `aclk` synchronizer's output rather than the pin, so that a pulse
with no `aclk` edge inside resets the bus side, and `rsp_reset_sync_clocked` moves to a file of its own. Release 1.5
changes it in ffa4746: the table port's core side refuses every request that starts up to the sixth `clk` edge after
`core_up` rises, and its bus side answers waiting accesses too while its copy of `core_up` reads 0. The outline
stays as fixed.

## What is closed and what is open

Release 1.1 into the source is closed with run 15: `rtl/` equal to the locked 1.1 RTL, the model, cases and
bench of 1.1 in the source with the four cases that release 1.1 had left out, coverage and mutants at least 1.1's,
our own RTL checks with every bench run, and CI on the source.
Run 15 (14b5ee4) gave PASS for lock, design and bench with twelve runs, 100% of lines and 98.7% of branches, and
28 of 30 and 18 of 20 mutants; the region check with all twelve runs and the operand hold checks passed with their
bad cases failing; and CI passed in 15.6 minutes ([runs/15_source_1_1.rst](runs/15_source_1_1.rst)).

Release 1.1 is closed with runs 13 and 14: the change as patches with its model, cases and bench run, the ECO
script, its sign-off configuration with the frozen table and goals, SIGNOFF PASS recorded and with the release
bars, our own scripts on the ECO database and the patched copy, and the 1.1 timing models (now in `views/`).

Release 1.0 is closed, with run 12's figures: the specification and interface documents, the bit-exact model and its
cases, the RTL of every unit at full size with two levels of clock gating, the testbench (ten runs, all passing),
coverage, mutants, the operand hold checks, the region check of the clock gates, the constraints of both modes, the
flow to GDS with a designed floorplan, grid, clock tree and scan chains, the incremental ECO stage as part of `make
signoff`, the hand-off views and our own scripts (floorplan and scan check, netlist simulations, power, clock and
utilization report, region check, operand hold), each with a bad case that fails. Run 12's `make signoff` on a clean
checkout of 43b1269 gave **SIGNOFF PASS** (29 checks passed; lock, frozen, levels, faults and record not applicable
there) and `own checks: status 0`, and run 14 repeated the release run of 1.0 from an empty build folder.

Release 1.2 is closed with runs 19 and 20: the diagnosis of 1.1 by cell class and unit (run 16), the recovery
in the flow (shared ties, hold margins, the clock tree, far clock sinks), goals for area and power in the
configuration, and run 19's `--record` with SIGNOFF OPEN on `rebuilt` alone and own checks status 0, whose views,
`runs/signoff.csv` and layout picture are committed, and run 20's release run on a42f4a1 from a clean clone with an
empty build folder with SIGNOFF PASS and own checks status 0.

Release 1.3 is closed with runs 21 to 24: the two RTL repairs (d1c6cda), a bench case and an own check that fail on
release 1.2's RTL and pass on 1.3's, the documents, the flow changes that the new bus reset needed (the back end's
exception for the test-mode path, the delay cell ahead of the sampled reset, a second ECO round), the views and
`runs/signoff.csv` of run 23, and run 24's release run on ac4a43f with SIGNOFF PASS. Run 24's own checks had passed every part that finished (floorplan, netlist simulations, power, clock report, views and their bad cases) when the work stopped; its region check, operand hold and bus reset edge checks on the RTL were still running, and they passed on c53ec83 (the same RTL) before.

Release 1.4 is closed with runs 25 to 27: the bus reset repair (620ab7f, 40e9c80), the bench case `reset_pulse`
that fails on release 1.3's RTL and passes on 1.4's, the bench's model of the new release edges, the documents, the
floorplan check's new bad case, run 25's whole run from an empty build folder with its views and `runs/signoff.csv`,
run 26's release run on 7e6d962 with SIGNOFF PASS and own checks status 0, and run 27, the same release run from an
empty build folder, with SIGNOFF PASS and own checks status 0 on the same database.

Release 1.5 is closed, except for the idle goal, with runs 28 to 30: the table port repair (ffa4746), the
`reset_core` run's 730 `rst_n` pulses against table accesses, which fail on release 1.4's RTL and pass on 1.5's, the documents (interface, plan,
design review S6, verification), the two flow repairs that the new layout needed (a hold delay cell ahead of an
SRAM input's edge buffer, the third ECO round), run 28's whole run with its views and `runs/signoff.csv`, and run
29's release run on d04e187 and run 30's from an empty build folder, both with SIGNOFF PASS. The own checks of runs 28 and 29 ended with status 1 on one item,
the power script's release 1.2 goal for idle (open below); every other part passed. Run 31 repeated `make signoff`
from a clean clone of 4cf8e8c on another machine, with the same signed database, SIGNOFF PASS and the same one
failing part, and run 32 gave the own checks' present output on that database.

Open:
- idle power is 1.176 mW (10.1% of full load, within the specification's 15%), above the 1.085 mW of release 1.1
  that the power script holds as a release 1.2 goal, so `make power`, the own checks and `make signoff` fail on
  release 1.5 (runs 28 to 32). The miss is the row `power` of `signoff/pending`. Of the idle run's 1.176 mW,
  0.822 mW is the clock tree that runs in every cycle and 0.348 mW the ungated flops (run 31). The table port's refusal counter runs on the ungated clock; gating it once it
  is full, or counting to seven in three flops (release 1.4 had three), would take about 0.05 mW off (the make breakdown
  comparison of run 28's record), short of the 0.091 mW needed. Meeting the goal needs that change to the RTL, a
  new layout, and clock buffers for the other ungated flops back near release 1.4's;
- the table port's refusal up to the sixth `clk` edge after `core_up` rises rests on `aclk` being `clk` divided by
  two with aligned edges (a requirement of the integration notes) and on a bound that allows one late sample of the
  fall by the `core_up` copy. Neither the bench nor the random probe of run 28's record simulates metastability,
  and map reads around a pulse are not covered;
- the 1 ns least width of a reset pulse rests on the kit's Liberty (the flops' minimum reset pulse width) and the
  input's delay cell; no pulse that short was simulated at gate level with delays, and the bench's pulses are 3.3 ns
  and longer at RTL. The sign-off command allows at most twelve bench runs, so the pulse case runs inside
  `reset_bus` rather than as a run of its own;
- release runs' DRC runs 590 of the deck's 862 rules (the sign-off command leaves the kit's extra rules out of a
  release over 10,000 cells); run 25 ran all 862 clean on release 1.4's signed database;
- the back end's own timing reports, which read `func.sdc` with the test pins free, no longer show `aresetn`'s
  test-mode path to the AXI outputs; mode shift times it in sign-off;
- the bench leaves some edges of the event untested, listed in [doc/verification.rst](doc/verification.rst)
  (section Release 1.1, What the bench does not cover): the event's 16-beam timing, a read at the event's own edge,
  an event or the drop flag meeting a bus reset, the other three events under a core reset, and the exact edges of
  the search decision and the map release;
- an event whose `aclk` edge comes less than one `clk` period after `rst_n` falls may be kept or lost, because the
  core reset clears the event flops asynchronously (design review D1). The interface says so; a `clk`-synchronous
  clear of the event flops would remove the window, and releases 1.3 and 1.4, which make only their repairs, leave it;
- the sign-off command's lock check fails on the release commits adac671 and f737dda beside the lock as it now
  stands (1.1's RTL), see section Source and releases;
- the surviving mutants, each listed with what was tried and why no port shows it in
  [doc/verification.rst](doc/verification.rst);
- Metal5 straps over the standard cells, which the first plan asked for: release 1.2 leaves them out, since the
  grid generator could not connect them and the drop fed from TopMetal1 alone is 0.037% (the plan's Power grid
  section and Power and area recovery, Power grid);
- DRC density rules, which the sign-off command does not check (its note); fill is inserted by the flow.

## Hand-off

The committed views are release 1.5's, from run 28's signed database: its LEF, byte-equal to 1.0's to 1.4's, and
its Liberty models. `make signoff` leaves every hand-off view in `build/views` (in 1.1's release commit
`make eco1_signoff` leaves them in `build/eco1/views`); `make views VIEWS_DB=...` rebuilds them from any routed
database.
[doc/integration.rst](doc/integration.rst) says what each holds and how it was checked.

| view | file | committed |
|---|---|---|
| layout, SRAMs merged | `jute_rsp.gds` | no |
| abstract | `jute_rsp.lef` | `views/` (1.0 to 1.5 alike) |
| timing models, slow, typical and fast | `jute_rsp_<corner>.lib` | `views/` (1.5) |
| scan-inserted netlist | `jute_rsp.v` | no |
| parasitics of each corner | `jute_rsp_<corner>.spef` | no |
| constraints of each mode and corner as the SoC reads them | `jute_rsp_<mode>_<corner>.sdc` | no |
| the SoC's side: `clk` and `aclk` skew checks, test constants | `jute_rsp_soc_<mode>.sdc` | no |

The sign-off command's `rebuilt` check holds the committed LEF and Liberty files to the built ones.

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
| `make picture` | the layout picture of the signed-off database in `runs/` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make netsim`, `make netsim_cases` | scan shift, four-state reset and latency simulations of a netlist (`NETLIST`, default the final one), and their bad cases |
| `make signoff` | the back end of the source as it now is to GDS, the views, the sign-off command and our own scripts; every part runs, and it fails if any failed, its last line naming the failed parts (release 1.5: `own_checks`, on the idle goal; runs 28 to 32) |
| `make own_checks` | our own scripts on the signed database and netlist, each part with its bad case in a make of its own; ends with `own checks: status 0`, or with status 1 and the failed parts |
| `make signed` | checks the routed design's timing and electrical bars and runs the ECO if one is missed, its second round if the first still misses one, and its third if the second does; the signed-off database goes to `build/flow/results/ihp-sg13g2/jute_rsp/signed` |
| `make eco`, `make eco2`, `make eco3` | the incremental ECO on the routed database (repair, then reroute of the changed nets only), finished as flow variant `eco`; its second round on that result (a delay cell ahead of each fast-corner hold miss on the routed parasitics first), as `eco2`; and a third on that, with 0.05 ns of setup margin, as `eco3` |
| `make views`, `make views_cases` | the hand-off views of the routed database (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode and the SoC's side) into `build/views`, and their bad cases |
| `make region_check`, `make region_check_case` | every bench run with the region clock gates held open and gated, all nets compared, and its bad case |
| `make operand_hold` | the operand hold checks on the RTL and on copies that reload each operand group |
| `make bus_reset_edges`, `make bus_reset_edges_case` | a bus reset falling 0.3 ns before an `aclk` edge may change what loads the configuration registers and the table port's held access only at clock edges, and its bad case |
| `make clock_report` | utilization, clock insertion delay and port-register skew of the routed design at each corner |
| `make power` | gate-level runs of workload, beams16 and idle on a database (`POWER_DB`, `POWER_SPEF`), the power ratios and the gated-flop share |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

`.ci/run` (`make ci`) passed in 15.6 minutes on a clean clone of 14b5ee4 with an empty `HOME`, beside the RTL
checks of run 15, in 19.4 minutes on b1ab82e (the same code, with run 15's record), and in 19.6 minutes on ab76889, with 1.1's RTL and bench. On 8b9fa12 (release 1.2's documents and views) it passed in 9.0 minutes, niced beside a whole run. On b0e8559 (release 1.4's records) it passed in 10.9 minutes, beside run 27's own checks, on f8479e2 (release 1.5's RTL, bench and flow) in 12.8 minutes, niced beside run 28's sign-off, on 7cd7170 in 11.2 minutes, on 70fd19c (the own checks' present output) in 8.9 minutes, niced beside run 32, and on 6e266a7 (the pending row `power`) in 9.4 minutes. Release 1.1's CI, which also ran the
patched copy's front end, took 19.5 minutes on f737dda. The mutants (about 5 minutes) run beside placement.
