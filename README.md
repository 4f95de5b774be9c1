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
routed layout. The top level `puli_csa` is placed, scan-stitched and has its
clock trunk and trees; its routing, GDS and sign-off run are open. Figures
below come from commit b11e004 unless the row says otherwise.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, 5% OCV | met | +0.043 ns (func), +22.5 ns (shift) | `signoff run signoff/puli_grid.toml` |
| Partition hold, fast corner | met | +0.041 ns (func), +0.096 ns (shift) | same |
| Partition DRC, LVS, antennas, routing | clean | 0 markers, LVS clean | same |
| Partition static IR drop | 2.0% of the 3% | 0.10% | same |
| Insertion, partition pin to sink | 2.7 ns | 1.527 ns | same (`clock_latency_ns`) |
| Skew within a partition | 0.6 ns | 0.146 ns | same (`clock_skew_ns`) |
| Insertion, block pin to any core sink | 5.1 ns | not measured routed; 3.46 ns estimated after a trial tree | `flow/puli_csa/clock_trunk.tcl` trial, estimated parasitics |
| Skew across `clk_core` | 0.8 ns | not measured routed; 0.47 ns estimated | same |
| Skew among partition clock pins | 0.25 ns | 0.061 ns estimated (trunk, slow, OCV) | `build/puli_csa/reports/4_1_trunk_latency.rpt` |
| `clk_core` flops behind a regional gate | 85% | 98.9% (15,994 of 16,176) | `make clock-gating` on the placed levels |
| Regional enables in one cycle, no exception | met | no exception covers them; setup 5.6 to 6.2 ns; hold not yet measured after the trunk | `make gate-enables` on the placed top |
| Top static IR drop | 1.0% of the 3% | not measured | open |
| Top placed setup | within 5% of the period (-0.42 ns) | +0.208 ns placed, +0.055 ns after the tree (estimated) | `make place-csa`, `cts-csa` |
| `records_per_acq_cycle` | 1.0 | 1.000 at 64, 16 and 5 active columns | `make bench` (csa `workload`, `rate16`, `rate5`) |
| `records_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| `drain_beats_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| Encoder edge to fire | filter length + 8 cycles | filter length + 5 by design; 16 cycles at length 12 in the bench | csa `encoder` |
| Partition cells | about 16,000 | 15,954 placed, 13,275 synthesized (`QUEUE_DEPTH` 24) | `signoff run signoff/puli_grid.toml` |
| Top cells | about 14,000 | 37,411 placed, 30,737 synthesized without buffers | `make place-csa` |
| Partition utilization and outline | 56%, aspect at most 2:1 | 56.1% at the floorplan, 1461.12 x 1047.06 um, aspect 1.40 | `make check-grid` |
| Channels between partitions | at most 25 um | 20.16 um | `make partition-floorplan` |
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
constraints for both modes, the flow through placement at both levels with
placed timing inside 5% of the period, scan stitching with its shift
simulation, and the partition from RTL to a signed-off GDS.

Open:

- A first routed top (recorded in `runs/20261225_puli_csa_route.rst`, from
  flow changes not yet committed) misses setup by 2.627 ns and shift hold by
  2.197 ns and has two open trunk nets. The committed flow stops before that.
- The top level's detailed routing, GDS and its `signoff run`, with flat
  timing, the routed insertion and skew figures, the regional enables' hold,
  the top's IR drop and its DRC and LVS. Its global route needs extra
  iterations against overflow in the top strip, where about 31,000 cells and
  the 2.3 mm buses to the partitions share Metal2 and Metal3. The partition's
  abstract blocks Metal5 over its whole outline, so the next step lets the top
  route across the partitions on Metal5 between their straps.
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
- The lockup-latch paths are cut in `func` by a false path whose reason is that
  `scan_en` is held at 0 there; no bench assertion stands behind it.
