# Puli-CSA

Puli-CSA is the encoder-synchronized C-scan grid accumulator of a portable
phased-array ultrasonic flaw detector SoC, in IHP SG13G2 at 120 MHz. It takes
one 64-bit record per beam from the acquisition front end, applies a per-beam
gain, keeps the largest gate A echo and the first gate B arrival of every cell
of a 64 x 64 grid, fires the pulser at each scan-axis grid line, and streams
finished rows to the DMA. It is built as one hardened grid partition
(`puli_grid`, four SRAMs) placed four times under a top level (`puli_csa`, two
FIFO SRAMs, three asynchronous clocks, a planned `clk_core` trunk with five
regional clock gates). Release 1.4 lays both levels out again with an antenna
diode beside every pin of an SRAM or partition, since a stricter reading of
the kit's antenna deck found SRAM address gates over the limit inside release
1.3's partition. Its RTL is release 1.3's, which holds the fire control
register `FIRE_CONTROL` and keeps a flush mark for every position of the
record FIFO.

![puli_csa routed: four partitions below the top strip, the FIFO SRAMs at its west end, and the strip's cells coloured by unit](doc/puli_csa.png)

The picture shows release 1.4's routed top. The strip's cells are coloured by
unit: record FIFO crimson (under the FIFO SRAMs, light green), flush marks
purple (beside the east SRAM), gain blue, dispatch yellow, each partition's
dispatch outputs and drain inputs cyan, drain merge magenta, registers and
AHB-Lite slave green, encoder and fire logic red, and the encoder
synchronisers with the fire output stage dark green at the west edge. The
halves of the strip are drawn larger in `doc/puli_csa_west.png` and
`doc/puli_csa_east.png`, and the placed layout in `doc/puli_csa_placed*.png`.

**Status: release 1.4 is signed off.** Its layouts come from the flow of
commit eae8f28: the partition was built from an empty `build/`, and the top
from its synthesis on. The top's final stage ran in three sessions, which
together run that commit's recipe, since its second hold pass was added when
the first left a miss (`runs/20261228_antenna_diodes.rst`). The release run
on those layouts, at eae8f28 with only documents and run records changed,
gave SIGNOFF PASS with the release bars on the partition (30 checks) and on
the top (31 checks), ten of ten project checks, the scan shift of all 12
chains, and a hand-off whose check passed in 12 of 12 sessions. The figures
below are that run's.

## Releases

Tags do not travel with the handed-off repository, so each release is named by
its commit.

| Release | Commit | Changes | Signed off by |
|---|---|---|---|
| 1.0 | 7ad5a8e | first release: both levels at the outline goals, trunk with five regional gates, hand-off files | release run of 7ad5a8e in a clean clone: SIGNOFF PASS `--release` at both levels, nine of nine project checks, scan shift of 12 chains, 6,837 s |
| 1.1 | aec962b | encoder synchronisers and fire output stage beside their pins, with registered wires between the encoder and fire logic and the registers and table; fire latency L + 5; column changes from registered quiet cycles; partition gates placed against their pin drivers; hand-off SDC with resolved budgets, `shift` timing models, names that read back, `make handoff-check`; unit placement check; `make gates-rtl` | release run of aec962b in a clean clone: SIGNOFF PASS `--release` at both levels, nine of nine project checks, scan shift of 12 chains, hand-off check 12 of 12 sessions, 9,053 s |
| 1.2 | 0b18a92 | `FIRE_CONTROL` (enable, forward only) as a functional ECO on release 1.1's routed top, with its patch of the RTL, testbench and model in `eco/`, its own sign-off configuration and review rows F1 to F3; the rule for settings written while the scan moves stated by the counted step | release run of 0b18a92: SIGNOFF PASS `--release` on the partition and on the ECO, nine of nine project checks and scan shift of 12 chains on the ECO layout, hand-off check 12 of 12 sessions, 4,515 s after the layouts |
| 1.3 | 479042e | the top laid out again from its RTL, which holds `FIRE_CONTROL` and keeps a flush mark for every FIFO position (`csa_flush_marks`, review rows M1 to M5), with the marks and the record FIFO fenced in their areas through global placement, the strip filled to 59% to hold the die goal, and Metal3 and Metal5 derated by 0.15 and 0.05 for the band under the FIFO banks; the core reset's minimum length at a slow `clk_fab`, and ten rules of the specification stated | release run of 479042e's layouts in a clone of 0ea4582: SIGNOFF PASS `--release` at both levels, nine of nine project checks (lockup-path check of 016d394), scan shift of 12 chains, hand-off check 12 of 12 sessions |
| 1.4 | eae8f28 | both levels laid out again with an antenna diode beside every input of an SRAM or partition and beside every gate that a block output drives (`flow/block_diodes.tcl`), since a stricter reading of the kit's antenna deck found three SRAM address gates of the partition at 233.5 to 243.6 against the limit of 200; `make antennas` in the project checks; a second hold pass at the end of the top's final stage, on a database whose open nets are routed | release run of eae8f28's layouts: SIGNOFF PASS `--release` at both levels, ten of ten project checks, scan shift of 12 chains, hand-off check 12 of 12 sessions |

## Targets and results

These are release 1.4's figures, from its release run (`signoff run
--release` on each level, `make checks` and `make scan-sim SCAN_STAGE=6_final`
on the final layouts, then `make handoff` and `make handoff-check`). The
`--record` runs of both levels on the same layouts renewed `runs/signoff.csv`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, 5% OCV | met | +0.020 ns (func), +22.519 ns (shift), TNS 0 | partition sign-off |
| Partition hold, fast corner | met | +0.027 ns (func), +0.103 ns (shift) | same |
| Partition DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS clean | same |
| Partition static IR drop | 2.0% of the 3% | 0.10% | same |
| Insertion, partition pin to sink | 2.7 ns | 1.527 ns | same (`clock_latency_ns`) |
| Skew within a partition | 0.6 ns | 0.153 ns | same (`clock_skew_ns`) |
| Partition outline (goal) | at most 1,530,000 um2 | 1,461.12 x 1,047.06 um, 1,529,880 um2; 56.0% at the floorplan, 59.9% placed | same (`die_area_um2`, `utilisation_pct`) |
| Top setup, slow corner, 5% OCV | met | +0.091 ns (func), +15.131 ns (shift), TNS 0 | top sign-off, `--release` |
| Top hold, fast corner | met | +0.050 ns (func), +0.050 ns (shift) | same |
| Top port skew, `func` and `shift` | within 0.5 ns and 1.2 ns of the mean | worst 0.239 ns | same (`port_skew_ns`) |
| Top clock-pin slew, typical corner | 150 ps | 134.2 ps | same (`clock_slew_ps`) |
| Top DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS clean, no open net | same |
| Top static IR drop | 1.0% of the 3% | 0.37% | same (`ir_drop_pct`) |
| Top power, typical corner, full-rate workload | | 313.4 mW, of which the partitions 4 x 56.6 mW | same (`power_mw`) |
| Top outline (goal) | at most 7,850,000 um2 | 5,945.28 x 1,319.22 um, 7,843,132 um2; strip 249.5 um, cells 826,506 um2 | same (`die_area_um2`) |
| Flat timing, both modes, slow and fast | met | func setup +0.020 ns (a path inside a partition), func hold +0.027 ns, shift +15.131 / +0.050 ns (setup slow / hold fast) | `make flat-timing` |
| Insertion, block pin to any core sink | 5.1 ns | 3.423 ns | `make clock-tree` |
| Skew across `clk_core` | 0.8 ns | 0.712 ns | same |
| Skew among partition clock pins | 0.25 ns | 0.176 ns | same |
| Insertion and skew within a partition | 2.7 ns and 0.6 ns | 1.644 ns and 0.268 ns (partition pin to sink, SRAM clock pins included) | same |
| `clk_core` flops behind a regional gate | 85% | 98.6% (16,317 of 16,555) | `make clock-gating` |
| Regional enables in one cycle, no exception | met | no exception covers them; setup slack 3.15 to 5.19 ns at slow, hold 0.87 to 1.64 ns at fast | `make gate-enables` |
| Scan shift through every chain | 0s and 1s at every position | 12 chains (8 of the partitions at 1,342 flops, 4 of the top at 1,504), 0 mismatches on the final netlists | `make scan-sim SCAN_STAGE=6_final` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 places at both levels | `make topmetal2` |
| Antenna ratio under the stricter reading of the kit's deck | 200, up to 220 may stand under that reading | partition: no gate over 200; top: two gates over 200, at 205.8 (the east FIFO SRAM's `B_DIN[10]`, from Metal3 on) and 200.3 (a drain merge gate, from Metal4 on) | `make antennas` |
| Lockup latch paths, whose hold `func` cuts | only scan data pins enabled by `scan_en` | every latch reaches only such pins (an antenna diode on one latch output aside) | `make lockup-paths` |
| Four-state after reset | no unknown control output | pass on both final netlists and on the RTL | `make four-state`, and `make four-state-rtl` in CI |
| Encoder synchronisers and fire output stage beside their pins | held in their area | all 15 flops within 250 um of it; fire nets 108 to 184 um routed | `make partition-floorplan` |
| `records_per_acq_cycle` | 1.0 | 1.000 at 64, 16 and 5 active columns | `make bench` (csa `workload`, `rate16`, `rate5`) |
| `records_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| `drain_beats_per_core_cycle` | 1.0 | 1.0 | `make bench` (grid) |
| Encoder edge to fire | filter length + 8 cycles | filter length + 5 at most (`bench_fire_latency_cycles_beyond_filter`) | csa `encoder` |
| Partition cells | about 16,000 | 16,349 placed (336 of them block diodes), 13,275 synthesized (`QUEUE_DEPTH` 24) | partition sign-off |
| Top cells | about 14,000 | 36,375 synthesized, 44,833 placed | top sign-off (`synth_cells`, `placed_cells`) |
| Channels between partitions | at most 25 um | 20.16 um | `make partition-floorplan` |
| Mutants caught | 26 of 30, 14 of 20 control | grid 30 of 30 and 17 of 20; top 26 of 30 and 19 of 20; the top's control survivor and two of the others are caught by `make gates-rtl` and `make four-state-rtl` | sign-off `mutants` |
| Coverage | 90% lines and branches | grid 100% and 100%, top 100% and 99.7% | sign-off `coverage` |
| Hand-off files alone in OpenSTA | no unmatched constraint, unannotated net or unconstrained endpoint | 12 of 12 sessions pass, worst model arc 0.0054 ns from the netlist against a tolerance of 0.0919 ns | `make handoff-check` |

The top level is about 2.6 times its cell estimate in synthesized cells. Most
of it is the fire-position table (64 x 32 flops) with its read mux and the gain
table (64 x 16 flops) with two multipliers, both held in flops because the
block has no SRAM beyond its 18, and the flush marks (2,251 cells) add to it.
The logic stays inside the sign-off size bar
(1.5 times the planned ceiling of 28,000 cells).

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
| `make signoff` | both levels to GDS, `signoff run --release` on each, the project's own checks and the scan shift simulation |
| `make signoff-grid`, `make signoff-csa` | `signoff run --release` on one level |
| `make handoff` | the hand-off files of both levels into `build/handoff/`, with a manifest |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make formal` | unbounded proof of the partition's forwarding pipeline (SBY, k-induction with smtbmc and Z3) |
| `make formal-fault` | the same proof on four broken copies of `grid_rmw`, passes only if each one fails |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make ci` | what `.ci/run` runs on every landing |

## RTL freeze

The RTL was frozen at commit 9698726, from which release 1.0 and the partition
of every release were signed off. Release 1.1 changes the top's RTL at commit
ade5df0, for the placement of the encoders and fire logic that release 1.0's
layout and its run records showed, after a review of the changed plan (rows E1
to E10 of the design review). A later RTL change needs a reason from a report,
a review or a failing test, named in its commit. Release 1.2 carried its change
as a patch on a copy of the RTL, so that the routed top of release 1.1 stood as
it was. Release 1.3 applies that patch to the RTL itself (9177840) and changes
the top's RTL for the flush marks (aa09e6c, 87ae43c and 7dfe7cf, rows M1 to M5
of the design review). The partition's RTL is that of release 1.0. Its layout
is that of release 1.0 up to release 1.3, and release 1.4 lays it out again
with antenna diodes at its SRAM pins.

The fire control ECO of release 1.2 stays in the tree for the record, outside
the build and CI: `eco/` (the patch, the scripted edit of the routed database,
its stages and pictures), `flow/puli_csa_eco/config.mk` and
`signoff/puli_csa_eco.toml`. Release 1.3's layout does not need them, and the
patch no longer applies to the RTL. They run at commit fba1ed2, where `make
gds-eco` builds the ECO from release 1.1's routed top and `make signoff-eco`
signs it off.

## Hand-off

`make handoff` writes the hand-off files into `build/handoff/` from the routed
levels, which it builds first if they are missing. For each level
(`puli_grid/`, `puli_csa/`) it holds the GDS, the final netlist, SPEF at the
slow, typical and fast corners, and the SDC of each mode (`_func.sdc`,
`_shift.sdc`), in which every port budget is resolved to a number on the
routed layout, so that they read with nothing beside the netlist. It also
holds an abstract (`.lef`) and Liberty models at the three corners, each
corner written in an OpenROAD session of its own. The partition's models are
those the top was built and signed off with, in `func`, and the top has models
for `func` (`puli_csa_{slow,typ,fast}.lib`) and `shift`
(`puli_csa_shift_{slow,typ,fast}.lib`).
`puli_csa/puli_csa_trunk_latency.rpt` gives the routed `clk_core` trunk
latency to each regional gate, dispatch group tap and ungated tap, and the
partition clock pin arrivals, in both modes at the slow and fast corners. `build/handoff/MANIFEST`
lists every file with its size, its SHA-256 and the commit.
[doc/integration.rst](doc/integration.rst) describes the files for the SoC
team. For a release, run `make signoff` and then `make handoff` in a clean
checkout. `make handoff-check` then loads the hand-off alone in OpenSTA, one
session per level, mode and corner, and fails on a constraint that matches
nothing, a net without parasitics, an unconstrained endpoint, or a timing
model whose port timing differs from the netlist's by more than its
tolerance.

## Closed and open

Closed: the specification, reference model, full RTL of both levels, both
testbenches (mutants and coverage included), the unbounded forwarding proof
with its fault check, constraints for both modes, scan stitching with its
shift simulation, both levels at the outline goals from RTL to GDS with their
abstract and timing views, SIGNOFF PASS with the release bars at both levels
(releases 1.0 and 1.1 from a clean checkout, release 1.2 on the ECO,
release 1.3 on layouts built in clean clones), the
`clk_core` trunk with its dispatch H-tree and ungated groups inside every clock
target and its partition clock pins balanced by construction, the encoder
synchronisers and fire output stage beside their pins with registered wires to
the rest of the strip (reviewed, rows E1 to E10), the top's power grid inside
its share of the static drop, netlists and layouts that do not depend on the
checkout's path, net names that the SPEF reader finds, the hand-off target with
resolved constraints, timing models in both modes, its trunk latency report,
manifest and a check that loads it alone, the integration notes, and the
project's checks of the targets that `signoff` does not measure. Release 1.2
closed the fire control register as a functional ECO (rows F1 to F3), and
release 1.3 carries it in the RTL. For the lost flush marks (rows M1 to M5)
release 1.3 closes the RTL (a mark for every FIFO position), the testbench
cases that fail without it, the plan and the review, and the specification's
eleven corrections (the core reset's length at a slow `clk_fab` among them),
and a top laid out again and signed off. Release 1.4 closes the antenna
ratios over the limit that the stricter deck found inside the partition, with
a diode at every block pin, `make antennas`, and both levels laid out again
and signed off.

Open:

- The partition's timing view is written for a sharp edge at its clock pin,
  which the top drives with 0.075 to 0.085 ns of slew. Flat timing covers the
  difference.
- The top's antennas are repaired after detailed routing only, since the
  repair's reroute at global routing overflowed the band under the FIFO banks.
  The top's repairs at global routing route through congestion, and a full
  route of every net after them must converge
  (`runs/20261227_puli_csa_flush_marks.rst`). That band needs Metal3 and
  Metal5 derated by only 0.15 and 0.05 on the top, since at 0.35 and 0.1 the
  router took detours of up to 4 mm there
  (`runs/20261227_puli_csa_band_capacity.rst`).
- An ECO round's detailed routing on the top can leave a trunk net with a
  non-default rule open without counting a violation (`clk_dispatch_east_2`
  and `clk_dispatch_west_1` in release 1.4). The final stage routes such nets
  again after each hold round, which moves the dispatch clock's latency (the
  east group taps come 0.07 to 0.16 ns after the west ones), so its last hold
  pass repairs each mode only once the open nets are routed. The router's
  cause was not traced.
- The strip's rows are filled to 59% (the partitions' figure is 56%) to hold
  the die goal with the flush marks' 34,025 um2. The band under the FIFO banks
  is the strip's most crowded routing, and the marks and the record FIFO are
  fenced through global placement to keep other units out of it. The gain
  keeps about 5,500 um2 in partition 0's output area, which is not fenced.
- The block's Liberty models give `clk_core` a clock tree path of 1.607 to
  3.236 ns at the slow corner against a mean of 3.038 ns at the top's own
  registers, `clk_acq` 2.435 to 2.532 ns against 2.867 ns, and `clk_fab`
  2.174 to 2.196 ns against 2.288 ns (trunk report of release 1.4). The slow
  model's minimum for `clk_core` (1.607 ns, rising) lies below the typical
  model's (1.744 ns), and release 1.3's slow model gave 2.708 ns. The cause
  was not traced. Balance the SoC's tree against the trunk report's means.
- Only the encoder synchronisers and the fire output stage stand beside their
  pins. The filters, quadrature decode, backlash correction, grid-line logic
  and fire holding register (about 1,200 cells) are placed by timing, in the
  east half of the strip. With their registered wires they could stand at the
  west end, but there their 140 nets to the registers and the fire-position
  table overflowed the band under the FIFO banks at global routing (12,429
  overflows), whether the unit was fenced, moved or placed twice
  (`runs/20261226_puli_csa_west_end.rst`). A wider band or a narrower
  interface to the registers would let it move.
- The timing-driven placer does not keep the gain, dispatch, drain merge,
  registers and partition output units in their floorplan areas (the plan's
  unit table). The floorplan check holds only the units that the plan places,
  and reports the others.
- The `clk_acq` and `clk_fab` trees are balanced against `clk_core` in `shift`
  with an allowance of 0.8 ns that the routed layouts of 4839c6c set, since
  the estimate after the tree misses the routed core tree and the lag of
  `clk_scan` to the muxes. A change of the trunk or the strip needs it checked
  again against the final stage's `shift` round (how many nets it repairs).
- Mutants that the sign-off benches cannot catch: at the top, the AHB address
  phase taken outside the idle states (only an interconnect that breaks
  AHB-Lite could show it), a partition clock gate forced open and the dispatch
  enable flop without reset (no port changes, and both fail `make
  four-state-rtl`, which the sign-off's mutant figures do not count), the fire
  wake of `u_clock_enable` stuck at 1 (keeps the dispatch clock running;
  `make gates-rtl` catches it), and, new in this draw, the flush marks'
  `columns_held` without reset (a flop that powers up at 1 gives the first
  token at FIFO position 0 a columns flag, and dispatch then runs a column
  change to the same `N`: records wait a few cycles, and no port shows a
  different value); in the partition, two SRAM read enables stuck on and a
  wait term that forwarding makes redundant (no drained word or update
  changes). The top bench's own checks for unknowns do nothing under the
  sign-off's two-state simulator. Draws with other seeds (a probe, not the
  sign-off's draw) left survivors in the FIFO's `busy`, in a byte write to an
  upper lane of `COLUMNS` while `N` is odd, in a `COLUMNS` write during a
  running change, in the AHB slave's `refused`, in `grid_rmw`'s
  `pipeline_busy` and in a clock gate's `scan_en`, with no test added for them.
- The top bench's reference treats a `COLUMNS` write during a running change
  as a change with a flush of its own, where the specification starts no
  second flush. No test writes records between two such writes, so no check
  depends on it.
- The bench runs `clk_fab` at 50 MHz only, so the core reset's minimum length
  at a slower `clk_fab` (four `clk_fab` cycles) is not simulated.
- The white-box simulation and the proof of the flush marks (design review M5)
  were run on 7dfe7cf outside the repository's tests and are not kept.
- The forwarding proof covers `grid_rmw` and its SRAM wrappers from one reset
  with `scan_en` low. The queue, the drain sequencer and a reset in
  mid-traffic are not in it.
- The hand-off SDC files give each budget one number, from the slow corner's
  mean clock arrival for `-max` and the fast corner's for `-min`. Timing hold
  at the slow corner with them reads 1.4 to 1.8 ns pessimistic on the inputs
  (see the integration notes, Timing models).
- The partition's inputs were written to reach a flop through one gate, but
  synthesis restructures `drain_ready` into two to four levels. The port budget
  is met at sign-off.
- The top holds about 2.6 times its cell estimate (see above).
- The skew across `clk_core` is 0.712 ns (target 0.8 ns), between the
  first stage of the index encoder's synchroniser, late, and partition 3's
  enable flop, early.
- The sign-off's antenna check reads neither the metal nor the gates inside
  the SRAMs and the partition, and the kit's own deck counts a driver that
  only a higher metal joins. `make antennas` (part of `make checks`) reads
  both layouts with a stricter copy of that deck in its place. Under that
  reading a ratio up to 220 may stand against the limit of 200, and the
  top's gates over 200 are listed under Targets and results.
- `make handoff-check` compares only the arcs that a model holds, so a port
  whose arc is missing from the partition's own model goes unnoticed in the
  partition's sessions, though the top's sessions at that corner catch it.
