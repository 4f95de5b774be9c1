# Puli-CSA

Puli-CSA is the encoder-synchronized C-scan grid accumulator of a portable
phased-array ultrasonic flaw detector SoC, in IHP SG13G2 at 120 MHz. It takes
one 64-bit record per beam from the acquisition front end, applies a per-beam
gain, keeps the largest gate A echo and the first gate B arrival of every cell
of a 64 x 64 grid, fires the pulser at each scan-axis grid line, and streams
finished rows to the DMA. It is built as one hardened grid partition
(`puli_grid`, four SRAMs) placed four times under a top level (`puli_csa`, two
FIFO SRAMs, three asynchronous clocks, a planned `clk_core` trunk with five
regional clock gates).

![puli_csa routed, with the four partitions below the top strip](doc/puli_csa.png)

**Status: both levels give SIGNOFF PASS, and the project's own checks pass.**
Both layouts were built by the stages of `make`, run one at a time. The
partition `puli_grid` was rebuilt with this repository's flow before its last
ECO changes (the shift round and the ECO's own setup margin, which do not act
on a partition whose ECO finds nothing to repair), gave the same views, bit for
bit, as its build before, and was signed off again. The top level `puli_csa` was
built from commit e591633, whose flow and constraints differ from this commit's
only in that the levels' configs now pin the thread counts those runs used (6
for the partition, 8 for the top), and signed off on that layout (run E in `runs/20261225_puli_csa_route2.rst`).
The release run, `make signoff` from a clean checkout in one go, has not been
run. `make route` in a clean clone of commit a99d252 (49 minutes) rebuilt both
layouts: the partition's views, netlist and DEF byte for byte, and the top's
netlist and DEF apart from one net whose Yosys name carries the checkout's path. Figures below come from those two sign-off runs and from `make checks` and
`make scan-sim` on the same layouts.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, 5% OCV | met | +0.043 ns (func), +22.5 ns (shift) | `signoff run signoff/puli_grid.toml` |
| Partition hold, fast corner | met | +0.041 ns (func), +0.096 ns (shift) | same |
| Partition DRC, LVS, antennas, routing | clean | 0 markers, LVS clean | same |
| Partition static IR drop | 2.0% of the 3% | 0.10% | same |
| Insertion, partition pin to sink | 2.7 ns | 1.527 ns | same (`clock_latency_ns`) |
| Skew within a partition | 0.6 ns | 0.146 ns | same (`clock_skew_ns`) |
| Top setup, slow corner, 5% OCV | met | +0.223 ns (func), +15.35 ns (shift) | `signoff run signoff/puli_csa.toml` (run E) |
| Top hold, fast corner | met | +0.015 ns (func), +0.032 ns (shift) | same |
| Top port skew, `func` and `shift` | within 0.5 ns and 1.2 ns of the mean | 0.309 ns (`clk_core`), 0.584 ns (`clk_scan`) | same |
| Top clock-pin slew, typical corner | 150 ps | met | same |
| Top DRC, LVS, antennas, routing | clean | 0 markers over 862 rules, LVS clean, no open net | same |
| Top static IR drop | 1.0% of the 3% | 0.140% VDD, 0.118% VSS | same |
| Top power, typical corner, full-rate workload | | 306 mW | same (`power_mw`) |
| Flat timing, both modes, slow and fast | met | func +0.036 / +0.015 ns (setup slow / hold fast), shift +15.35 / +0.032 ns | `make flat-timing` |
| Insertion, block pin to any core sink | 5.1 ns | 3.455 ns | `make clock-tree` |
| Skew across `clk_core` | 0.8 ns | 0.743 ns | same |
| Skew among partition clock pins | 0.25 ns | 0.138 ns | same |
| Insertion and skew within a partition | 2.7 ns and 0.6 ns | 1.638 ns and 0.262 ns (partition pin to sink, SRAM clock pins included) | same |
| `clk_core` flops behind a regional gate | 85% | 98.9% (16,007 of 16,192) | `make clock-gating` |
| Regional enables in one cycle, no exception | met | no exception covers them; setup slack 3.38 to 5.09 ns at slow, hold 0.90 to 1.49 ns at fast | `make gate-enables` |
| Scan shift through every chain | 0s and 1s at every position | 12 chains (8 of the partitions, 4 of the top), 0 mismatches on the final netlists | `make scan-sim SCAN_STAGE=6_final` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 places at both levels | `make topmetal2` |
| `records_per_acq_cycle` | 1.0 | 1.000 at 64, 16 and 5 active columns | `make bench` (csa `workload`, `rate16`, `rate5`) |
| `records_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| `drain_beats_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| Encoder edge to fire | filter length + 8 cycles | filter length + 5 by design; 16 cycles at length 12 in the bench | csa `encoder` |
| Partition cells | about 16,000 | 15,954 placed, 13,275 synthesized (`QUEUE_DEPTH` 24) | `signoff run signoff/puli_grid.toml` |
| Top cells | about 14,000 | 37,935 placed (31,016 not buffers), 40,824 routed | run E |
| Partition utilization and outline | 56%, aspect at most 2:1 | 56.1% at the floorplan, 1461.12 x 1047.06 um, aspect 1.40 | `make check-grid` |
| Top outline | partitions in a row | 5,945.28 x 1,391.04 um, strip 321 um | `flow/puli_csa/floorplan.tcl` |
| Channels between partitions | at most 25 um | 20.16 um | `make partition-floorplan` |
| Lockup latch paths, whose hold `func` cuts | only scan data pins enabled by `scan_en` | every latch reaches only such pins | `make lockup-paths` |
| Mutants caught | 26 of 30, 14 of 20 control | grid 30 of 30 and 17 of 20; top 27 of 30 and 20 of 20, and two of the top's three survivors fail the four-state simulation | `make bench`, `make four-state-rtl` |
| Coverage | 90% lines and branches | grid 100% and 100%, top 100% and 99.7% | `make bench` |

The top level is about 2.2 times its cell estimate. Most of it is the
fire-position table (64 x 32 flops) with its read mux and the gain table
(64 x 16 flops) with two multipliers, both held in flops because the block
has no SRAM beyond its 18. The logic stays inside the sign-off size bar (1.5
times the planned ceiling of 28,000 cells).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, resets, order of meeting requests (the specification) |
| [doc/plan.rst](doc/plan.rst) | data flow, clocking, floorplan, power and timing budgets |
| [doc/integration.rst](doc/integration.rst) | how to connect and program the block |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [runs/](runs) | table of flow runs and a record of each run that decided something |

## Building

You need the tools of an OpenROAD-flow-scripts installation (Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout), Icarus Verilog, Verilator, SBY with
Z3, Python 3.11, the IHP SG13G2 PDK under `$PDK_ROOT`, ORFS under `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. Only its SIGNOFF
PASS counts as signed off. The repository holds no PDK, netlist, database or
GDS, and `make` rebuilds every result into `build/`.

| Command | What it does |
|---|---|
| `make bench` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make place` | synthesis, floorplan, scan, power grid and placement of both levels |
| `make route` | both levels to GDS, with the partition's views for the top |
| `make signoff` | both levels to GDS, `signoff run` at each level, the project's own checks and the scan shift simulation |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make formal` | unbounded proof of the partition's forwarding pipeline (SBY, k-induction with smtbmc and Z3) |
| `make formal-fault` | the same proof on four broken copies of `grid_rmw`, passes only if each one fails |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make ci` | what `.ci/run` runs on every landing |

## RTL freeze

The RTL is frozen at commit 9698726, the last change to `rtl/`. Both
testbenches, coverage and mutants pass on it, and the partition was signed off
from it. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Closed and open

Closed: the specification, reference model, full RTL of both levels, both
testbenches (mutants and coverage included), the forwarding proof,
constraints for both modes, scan stitching with its shift simulation, both
levels from RTL to a signed-off GDS with their abstract and timing views, the
trunk latency report (`build/puli_csa/reports/4_1_trunk_latency.rpt`), and the
project's checks of the targets that `signoff` does not measure.

Open:

- The release run: `make signoff` from a clean checkout, in one go. A clean
  `make route` already rebuilds the signed-off layouts (see Status).
- The top's DRC at sign-off needs at most three jobs on a 47 GB machine: at six
  the KLayout decks were killed for memory. `make signoff-csa` therefore runs
  with `TOP_SIGNOFF_CORES` (3 by default).
- One top net is named by Yosys after the path of the checkout
  (`u_rec_fifo/gray_to_binary$func$.../rtl/csa_rec_fifo.v:184...`), so netlists
  from two checkouts differ in that name alone.
- Mutants that the sign-off benches cannot catch, each with its reason in the
  plan: at the top, the AHB address phase taken outside the idle states (only
  an interconnect that breaks AHB-Lite could show it), a partition clock gate
  forced open and the dispatch enable flop without reset (no port changes, and
  both fail `make four-state-rtl`, which the sign-off's mutant figures do not
  count); in the partition, two SRAM read enables stuck on and a wait term
  that forwarding makes redundant (no drained word or update changes).
- The forwarding proof covers `grid_rmw` and its SRAM wrappers from one reset
  with `scan_en` low. The queue, the drain sequencer and a reset in
  mid-traffic are not in it.
- The partition's inputs were written to reach a flop through one gate, but
  synthesis restructures `drain_ready` into two to four levels. The port budget
  is met at sign-off.
- The top holds 2.2 times its cell estimate (see above), and its die is 1,391 um
  high against the plan's 1,200 um, because the strip's rows were sized for 40%
  to give its long east-west nets room.
