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

![puli_grid routed](doc/puli_grid.png)

**Status: not signed off.** The partition `puli_grid` gives SIGNOFF PASS on its
routed layout. The top level `puli_csa` is routed and streamed to GDS, and its
latest full `signoff run` fails on the items in `signoff/pending`: two
synchroniser first stages that feed a lockup latch, one open trunk net, one SRAM
input slew and 0.120 ns of setup. The flow has since been changed for each of
them (see Open). Partition figures come from a sign-off run of the partition
rebuilt with the flow of commit aa80238 and later, which reproduced the layout of
b11e004 exactly. Top figures name their run; `routed (A)` is the layout recorded
in `runs/20261225_puli_csa_route2.rst` (flow of d75718f, ECO in `func` only).

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, 5% OCV | met | +0.043 ns (func), +22.5 ns (shift) | `signoff run signoff/puli_grid.toml` |
| Partition hold, fast corner | met | +0.041 ns (func), +0.096 ns (shift) | same |
| Partition DRC, LVS, antennas, routing | clean | 0 markers, LVS clean | same |
| Partition static IR drop | 2.0% of the 3% | 0.10% | same |
| Insertion, partition pin to sink | 2.7 ns | 1.527 ns | same (`clock_latency_ns`) |
| Skew within a partition | 0.6 ns | 0.146 ns | same (`clock_skew_ns`) |
| Top setup, slow corner, 5% OCV | met | -0.120 ns, 10 of 11,762 endpoints | `signoff run signoff/puli_csa.toml`, routed (A) |
| Top hold in `func` and `shift`, both corners | met | met in both modes | same |
| Top port skew, `func` and `shift` | within 0.5 ns and 1.2 ns of the mean | met in both modes | same |
| Top clock-pin slew, typical corner | 150 ps | met | same |
| Top DRC, LVS | clean | one open trunk net (LVS, routing); DRC not finished at this writing | same |
| Top static IR drop | 1.0% of the 3% | passed | same |
| Insertion, block pin to any core sink | 5.1 ns | 3.16 ns estimated after the tree; routed not measured | `build/puli_csa/reports/4_1_clock_balance.rpt`, routed (A) |
| Skew across `clk_core` | 0.8 ns | 0.604 ns estimated after the tree; routed not measured | same |
| Skew among partition clock pins | 0.25 ns | 0.080 ns with OCV on the wide Metal5 estimate, 0.139 ns on the platform's clock wire; routed not measured | `build/puli_csa/reports/4_1_trunk_latency.rpt`, routed (A) |
| `clk_core` flops behind a regional gate | 85% | 98.9% (15,994 of 16,176) | `make clock-gating` on the placed levels |
| Regional enables in one cycle, no exception | met | no exception covers them; routed not measured | `make gate-enables` |
| `records_per_acq_cycle` | 1.0 | 1.000 at 64, 16 and 5 active columns | `make bench` (csa `workload`, `rate16`, `rate5`) |
| `records_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| `drain_beats_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| Encoder edge to fire | filter length + 8 cycles | filter length + 5 by design; 16 cycles at length 12 in the bench | csa `encoder` |
| Partition cells | about 16,000 | 15,954 placed, 13,275 synthesized (`QUEUE_DEPTH` 24) | `signoff run signoff/puli_grid.toml` |
| Top cells | about 14,000 | 38,519 placed, 31,016 of them not buffers | `make place-csa`, routed (A) |
| Partition utilization and outline | 56%, aspect at most 2:1 | 56.1% at the floorplan, 1461.12 x 1047.06 um, aspect 1.40 | `make check-grid` |
| Top outline | partitions in a row | 5,945.28 x 1,391.04 um, strip 321 um | `flow/puli_csa/floorplan.tcl`, routed (A) |
| Channels between partitions | at most 25 um | 20.16 um | `make partition-floorplan` |
| Lockup latch paths, whose hold `func` cuts | only scan data pins enabled by `scan_en` | 10 latches reach 10 such pins | `make lockup-paths`, routed (A) |
| Mutants caught | 26 of 30, 14 of 20 control | grid 30 of 30 and 17 of 20; top 27 of 30 and 20 of 20 | `make bench` |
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
| `make formal` | bounded proof of the partition's forwarding pipeline (SBY, smtbmc with Z3, depth 10) |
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
constraints for both modes, scan stitching with its shift simulation, the
partition from RTL to a signed-off GDS, and the top from RTL to a routed GDS
whose sign-off run passes timing in both modes apart from 0.120 ns of setup,
and passes port skew, clock slew, crossings in `func`, IR drop, power, the
bench on its netlist and equivalence.

Open, each with its figure in `signoff/pending`:

- Two synchroniser first stages fed a lockup latch beside their second stage.
  The stitching now keeps first stages off the points where a chain changes
  tree; no routed top has been judged with it yet.
- One trunk net (`clk_trunk_west_2`) is open at a regional gate's clock pin,
  under a trunk rule that also widened the Metal4 drops. The rule now widens
  Metal5 alone; a layout built with it routed and passed its ECO rounds, but
  has not been judged by sign-off yet.
- Setup misses by 0.120 ns on dispatch paths to partition 3 after the ECO's
  own reroute. The ECO now aims at 0.2 ns, and its second round, with the
  shift constraints, repairs hold alone: with repair_design as well it had put
  weak repeaters on functional paths and lost 0.8 ns.
- One FIFO SRAM address input has 0.8465 ns of slew against 0.5952 ns.
- The routed insertion, skew and regional-enable figures, flat timing and the
  clock-path slew check have not run to completion on a routed top: they stop,
  as they must, on the open trunk net.
- Mutants that no legal stimulus shows: at the top, the AHB address phase
  taken outside the idle states (only an interconnect that breaks AHB-Lite
  could show it), a partition clock gate forced open and the dispatch enable
  flop without reset (both change power only); in the partition, extra SRAM
  reads while idle and a wait term that forwarding makes redundant.
- The forwarding proof is bounded (depth 10) on a harness with four cells per
  bank and narrowed fields.
- The partition's inputs were written to reach a flop through one gate, but
  synthesis restructures `drain_ready` into two to four levels. The port budget
  is met at sign-off.
- The TopMetal2 spacing check (TM2.bR) has run only on test layouts so far.
