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

![puli_csa routed: four partitions below the top strip, the FIFO SRAMs at its west end, and the strip's cells coloured by unit](doc/puli_csa.png)

In the picture the strip's units are coloured: record FIFO purple (under the
FIFO SRAMs, light green), gain dark green, dispatch yellow, each partition's
dispatch outputs and drain inputs cyan, drain merge magenta, registers and
AHB-Lite slave green, encoders and fire logic red. The halves of the strip are
drawn larger in `doc/puli_csa_west.png` and `doc/puli_csa_east.png`, and the
placed layout in `doc/puli_csa_placed*.png`.

**Status: not signed off.** Both levels were rebuilt from commit 89d5990 at
the outline goals of the locked limits (56% utilization): the partition in a
clean clone, the top in this working tree, and the two builds gave the same
netlists, DEF and hand-off views, and SPEF and GDS that differ only in date
stamps. The partition gave SIGNOFF PASS with the release bars and its outline
goal (`signoff run signoff/puli_grid.toml --release`, 30 checks). The top's sign-off
(`signoff run signoff/puli_csa.toml -j 3 --record`) had not finished when
these figures were taken: timing in both modes at every corner, electrical,
crossings, equivalence, structure, placement, antennas, routing, the power
grid, macros, parasitics, the SDC, constraint and exception checks, the
benches with coverage, and power passed; LVS passed in a run of its own (`--only lvs`) after the first had read the
partition's sign-off while that was being redone, and the outline goal passed
(`--only placement,goals`, 7,843,132 um2 against 7,850,000). The clocks
check failed: two gate enable flops see 214.67 ps of clock-pin slew at the
typical corner against 150 ps (listed in `signoff/pending`). The DRC decks,
mutants, gate-level simulation, the RTL checks, IR drop and the record had not
finished, so `runs/signoff.csv` still holds the figures of the earlier top. The project's clock-tree check
misses the skew target across `clk_core` (see Open), and its eight other
checks and the scan shift simulation pass. The release run, `make signoff`
and then `make handoff` from a clean checkout in one go, has not passed yet.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, 5% OCV | met | +0.043 ns (func), +22.5 ns (shift) | `signoff run signoff/puli_grid.toml --release` |
| Partition hold, fast corner | met | +0.041 ns (func), +0.096 ns (shift) | same |
| Partition DRC, LVS, antennas, routing | clean | 0 markers, LVS clean | same |
| Partition static IR drop | 2.0% of the 3% | 0.10% | same |
| Insertion, partition pin to sink | 2.7 ns | 1.527 ns | same (`clock_latency_ns`) |
| Skew within a partition | 0.6 ns | 0.146 ns | same (`clock_skew_ns`) |
| Partition outline (goal) | at most 1,530,000 um2 | 1,461.12 x 1,047.06 um, 1,529,880 um2; 56.0% at the floorplan, 59.7% placed | same (`die_area_um2`, `utilisation_pct`) |
| Top setup, slow corner, 5% OCV | met | +0.088 ns (func), +14.26 ns (shift) | `signoff run signoff/puli_csa.toml -j 3 --record` (partial) |
| Top hold, fast corner | met | +0.017 ns (func), +0.017 ns (shift) | same |
| Top port skew, `func` and `shift` | within 0.5 ns and 1.2 ns of the mean | met (figure in the unfinished report) | same |
| Top clock-pin slew, typical corner | 150 ps | **214.67 ps at 2 of 5,663 pins, missed** (see Open) | same |
| Top DRC, LVS, antennas, routing | clean | LVS clean (`--only lvs`), antennas and routing clean, 0 router violations; DRC not finished | same |
| Top static IR drop | 1.0% of the 3% | not judged in this session | same |
| Top power, typical corner, full-rate workload | | passed; figure in the unfinished report | same (`power_mw`) |
| Top outline (goal) | at most 7,850,000 um2 | 5,945.28 x 1,319.22 um, 7,843,132 um2; strip 249.5 um, cells 768,275 um2, 65.0% of the strip's rows after routing | same (`die_area_um2`, `utilisation_pct`) |
| Flat timing, both modes, slow and fast | met | func +0.043 / +0.017 ns (setup slow / hold fast), shift +14.27 / +0.017 ns | `make flat-timing` |
| Insertion, block pin to any core sink | 5.1 ns | 4.264 ns (west FIFO bank's read clock) | `make clock-tree` |
| Skew across `clk_core` | 0.8 ns | **1.509 ns, missed** (see Open) | same |
| Skew among partition clock pins | 0.25 ns | 0.215 ns | same |
| Insertion and skew within a partition | 2.7 ns and 0.6 ns | 1.638 ns and 0.262 ns (partition pin to sink, SRAM clock pins included) | same |
| `clk_core` flops behind a regional gate | 85% | 98.9% (16,007 of 16,192) | `make clock-gating` |
| Regional enables in one cycle, no exception | met | no exception covers them; setup slack 1.79 to 4.71 ns at slow, hold 1.02 to 2.20 ns at fast | `make gate-enables` |
| Scan shift through every chain | 0s and 1s at every position | 12 chains (8 of the partitions, 4 of the top), 0 mismatches on the final netlists | `make scan-sim SCAN_STAGE=6_final` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 places at both levels | `make topmetal2` |
| `records_per_acq_cycle` | 1.0 | 1.000 at 64, 16 and 5 active columns | `make bench` (csa `workload`, `rate16`, `rate5`) |
| `records_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| `drain_beats_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| Encoder edge to fire | filter length + 8 cycles | filter length + 5 by design; 16 cycles at length 12 in the bench | csa `encoder` |
| Partition cells | about 16,000 | 15,954 placed, 13,275 synthesized (`QUEUE_DEPTH` 24) | `signoff run signoff/puli_grid.toml` |
| Top cells | about 14,000 | 38,087 placed (31,016 not buffers), 41,491 routed without fill | `signoff run signoff/puli_csa.toml` |
| Channels between partitions | at most 25 um | 20.16 um | `make partition-floorplan` |
| Lockup latch paths, whose hold `func` cuts | only scan data pins enabled by `scan_en` | every latch reaches only such pins | `make lockup-paths` |
| Four-state after reset | no unknown control output | pass on RTL and on both final netlists | `make four-state` |
| Mutants caught | 26 of 30, 14 of 20 control | grid 30 of 30 and 17 of 20; top 27 of 30 and 20 of 20, and two of the top's three survivors fail the four-state simulation | `make bench`, `make four-state-rtl` |
| Coverage | 90% lines and branches | grid 100% and 100%, top 100% and 99.7% | `make bench` |

Partition figures come from the partition of 89d5990: SIGNOFF PASS with
`--release` in the clean clone (29 checks, 556 s, before the outline goal was
copied into the limits), and again with the goal in force on the identical
working-tree build (30 checks, 815 s). Top figures come from the
working-tree build of 89d5990, whose netlist, DEF, SPEF and GDS equal those of
the clean clone (`strmcmp` finds no difference). The project's checks ran on
the same layouts with the sign-off's extraction.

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
| `make signoff` | both levels to GDS, `signoff run --release` at each level, the project's own checks and the scan shift simulation |
| `make handoff` | the hand-off files of both levels into `build/handoff/`, with a manifest |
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

## Hand-off

`make handoff` writes the hand-off files into `build/handoff/` from the routed
levels, which it builds first if they are missing. For each level
(`puli_grid/`, `puli_csa/`) it holds the GDS, the final netlist, SPEF at the
slow, typical and fast corners, and the SDC of each mode (`_func.sdc`,
`_shift.sdc`). It also holds an abstract (`.lef`) and Liberty models at the
three corners, each corner written in an OpenROAD session of its own; the
partition's are those the top was built and signed off with.
`puli_csa/puli_csa_trunk_latency.rpt` gives the routed `clk_core` trunk
latency to each regional gate and ungated tap, and the partition clock pin
arrivals, in both modes at the slow and fast corners. `build/handoff/MANIFEST`
lists every file with its size, its SHA-256 and the commit.
[doc/integration.rst](doc/integration.rst) describes the files for the SoC
team. For a release, run `make signoff` and then `make handoff` in a clean
checkout.

## Closed and open

Closed: the specification, reference model, full RTL of both levels, both
testbenches (mutants and coverage included), the unbounded forwarding proof
with its fault check, constraints for both modes, scan stitching with its
shift simulation, both levels at the outline goals from RTL to GDS with their
abstract and timing views, netlists and layouts that do not depend on the
checkout's path, the hand-off target with its trunk latency report and
manifest, the integration notes, and the project's checks of the targets that
`signoff` does not measure, all but one of which pass.

Open:

- Skew across `clk_core` is 1.509 ns against 0.8 ns on the routed top
  (`make clock-tree`, listed in `signoff/pending`), so the block is not signed
  off. The west FIFO bank's read clock arrives at 4.264 ns: the record FIFO's
  read side sits under the west bank, at the far end of the dispatch tree,
  whose root serves 5,277 sinks from x 3,400 um, and repair put two repeaters
  on the long net to the bank's leaf buffer. The balance after the tree
  already read 0.882 ns. The read side needs a subtree of its own near the
  bank, balanced like the other branches.
- The top's sign-off and the release run. A clean clone of 89d5990 built
  both levels to GDS with `make signoff SIGNOFF_FLAGS="--release --record"`,
  but sign-off refuses `--record` with `--release` ("releases compare figures
  with the record"), so neither level was judged in that run. The partition
  was then signed off with `--release`. The top's run with
  `--record` on the same layout (`build/signoff/puli_csa`) had passed timing,
  the benches and most layout checks, failed its clocks check, and not
  finished its DRC decks, mutants, gate-level simulation, RTL checks and IR
  drop at this commit, so `runs/signoff.csv` still holds the earlier top's
  figures, and a release run would fail the record check at the top. Next:
  mend the two clock misses, sign the top off with `--record` (about 1.5 h on
  this machine with `-j 3`), commit its record, then run `make signoff` and
  `make handoff` in a clean checkout (about 2 h 40 min).
- Clock-pin slew at the top: the two enable flops of the regional gates near
  partition 1 (`u_clock_enable/enable_dispatch_flop` and one more) see
  214.67 ps at the typical corner against 150 ps (sign-off `clocks`, listed
  in `signoff/pending`). They form the ungated tap of two sinks, whose tree
  leaves them on long leaf nets; that tap needs its buffer beside them.
- The strip's units are planned by the floorplan script but not fenced. With
  fences the timing-driven placer stopped (RSZ-2008), the legalizer moved cells
  up to 1.3 mm, and the gain's ready chain missed by 4 to 5.7 ns
  (`runs/20261226_puli_csa_strip56.rst`). The placer puts the encoders and
  fire logic beside the registers at the east end rather than at the west end.
- One record FIFO net keeps the Yosys name
  `u_rec_fifo/gray_to_binary$func$rtl/csa_rec_fifo.v:184$2772.$result[8]`.
  OpenROAD's SPEF reader does not find it, so it has no parasitics in the
  flow's own sessions and in the hand-off's timing models and trunk report
  (`STA-1650`). The sign-off's extraction annotates every net.
- Mutants that the sign-off benches cannot catch, each with its reason in the
  plan: at the top, the AHB address phase taken outside the idle states (only
  an interconnect that breaks AHB-Lite could show it), a partition clock gate
  forced open and the dispatch enable flop without reset (no port changes, and
  both fail `make four-state-rtl`, which the sign-off's mutant figures do not
  count); in the partition, two SRAM read enables stuck on and a wait term
  that forwarding makes redundant (no drained word or update changes). The
  top bench's own checks for unknowns do nothing under the sign-off's
  two-state simulator.
- The forwarding proof covers `grid_rmw` and its SRAM wrappers from one reset
  with `scan_en` low. The queue, the drain sequencer and a reset in
  mid-traffic are not in it.
- The hand-off SDC files source `/opt/signoff/sdc.tcl` for their reference
  pins, and the top's Liberty models `func` only.
- The partition's inputs were written to reach a flop through one gate, but
  synthesis restructures `drain_ready` into two to four levels. The port budget
  is met at sign-off.
- The top holds 2.2 times its cell estimate (see above).
