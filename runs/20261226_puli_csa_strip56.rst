Top strip at 56%
================

These runs brought ``puli_csa`` to the outline that 56% utilization gives, 5,945.28 x
1,319.22 um (7,843,132 um2 against the goal of 7,850,000 um2). The strip over the
partitions is 249.48 um high instead of 321.30 um, from the floorplan script's own
formula with ``STRIP_UTILIZATION`` at 56.

Unit plan
---------

The floorplan script now collects the strip's units by instance name and gives each an
area in the order of its data. Each partition's output area holds the dispatch's output
registers for that partition, the logic that feeds only them and the drain merge's first
gates on that partition's drain outputs, found by tracing the netlist.

.. list-table:: Unit areas (``2_1_floorplan`` log)
   :header-rows: 1

   * - Unit
     - Cells
     - Area of the cells (um2)
     - x span (um)
   * - encoders and fire
     - 1,144
     - 18,661
     - 0 to 478, under the west FIFO bank
   * - record FIFO
     - 1,131
     - 26,492
     - 498 to 1,513, under both banks
   * - gain
     - 9,609
     - 158,733
     - 1,534 to 2,925
   * - dispatch
     - 2,715
     - 41,951
     - 2,945 to 3,313
   * - drain merge
     - 12,972
     - 264,888
     - 3,333 to 5,655
   * - registers, bridge and AHB-Lite slave
     - 1,424
     - 28,602
     - 5,675 to 5,945
   * - outputs of partition 0 to 3
     - 393 to 435 each
     - 12,133 to 12,670 each
     - 545 um over each pin corridor, 42 um high

Fences
------

The areas were first made fences (``dbRegion`` of type ``EXCLUSIVE`` with a group for
each unit). Three arrangements were placed and none was kept.

1. Fences through the whole flow. The timing-driven placer stopped in its buffering
   (``RSZ-2008 buffering pin u_drain_merge/_14188_/Y: wire step options empty``), with
   every unit fenced and with only the four output areas fenced. Without timing, the
   placer stopped on divergence (``GPL-0307``) while the large fences still overflowed by
   0.5 to 0.8. Spread over their fences in the order of the initial placement, the fenced
   cells converged (overflow 0.099). The legalizer then could not place the repair
   buffers in the fences (``DPL-0017``). Given 3,000 sites it placed them, but moved cells
   by 64 um on average and up to 1,320 um, and the wire length grew by 70%.
2. Fences for global placement only, released before legalization. The gain's ready chain
   (dispatch ``spare_valid`` through the three stage enables to the record FIFO's read
   enable of the west bank) crossed the 1,400 um gain area three times and missed by
   4.17 ns at placement, 5.65 ns with the handshake in an area of its own at the gain's
   west end. Columns of the drain merge also ended over full, and the legalizer failed in
   the tree stage.
3. The fenced units at the ends and over the corridors held fixed while the rest was
   placed again by timing. The placer stopped with ``RSZ-2008`` on the same net, and also
   when the groups had been removed, so any fixed or grouped cell among a net's loads
   triggers it.

The plan therefore places no fence. It orders the pins: the drain pins stand over the
drain merge's area and the AHB-Lite pins, ``clk_fab`` and ``rst_fab_n`` over the
registers' area. The placer then puts the record FIFO under the banks, the gain east of
them, the drain merge along the east half and the registers at the east end, but the
encoders and fire logic beside the registers that configure them rather than at the west
end. Its timing-driven placement missed by 0.160 ns at placement, against 4.17 ns fenced.

Clock trunk
-----------

The ungated ``clk_core`` registers now form four groups along the strip (31 pins at x 369
um, 2 at 2,101 um, 3 at 3,581 um and 153 at 5,679 um). The tree builder's repair stopped
on a 1,339 um trunk wire that it may not buffer, and the local trunk net drove ten pins
with its diodes. Each chain now has a buffer every 1,000 um at most and leaves the local
buffer through a buffer for its side of the centre. The trunk's skew check holds only the
Metal5 estimate (0.107 ns); the platform's clock wire estimate read 0.206 to 0.256 ns.

Global route
------------

.. list-table:: Global route of the top
   :header-rows: 1

   * - Figure
     - Metal3 at 0.5, Metal5 at 0.15
     - Metal3 at 0.35, Metal5 at 0.1
   * - Overflow
     - 31 (13 on Metal3, 18 on Metal5)
     - 0
   * - Metal2 in use
     - 47.6%
     - 49.7%
   * - Metal3 in use
     - 63.2%
     - 55.9%
   * - Metal4 in use
     - 18.2%
     - 9.9%
   * - Metal5 in use
     - 53.3%
     - 41.5%
   * - Trunk rule dropped against congestion
     - three nets (GRT-0273)
     - none

Every overflow lay under the FIFO banks between x 0 and 1,513 um, where all westbound
nets share 75 um of rows and the space below the banks. The record inputs fill those rows
under the west bank, and after the repair on global-route parasitics one hold buffer there
found no site within the legalizer's default 500 sites, so the top's legalizer may move
cells up to 2,000 sites.

Sign-off and release attempt
----------------------------

A clean clone of 89d5990 ran ``make signoff SIGNOFF_FLAGS="--release --record"`` and
``make handoff``. It built both levels to GDS, but the sign-off refused the pair of
flags at both levels::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so that run judged nothing. Its scan shift simulation passed (792 s) and its hand-off
wrote 23 files, 4,532 s in all. Its partition was then signed off with ``--release``:
SIGNOFF PASS, 29 checks, 556 s, before the outline goals were copied into the limits, and
again with the goal in force on the identical working-tree build: SIGNOFF PASS, 30 checks,
815 s. The top's sign-off ran with
``--record`` on the working-tree build of the same commit, whose synthesized and final
netlists, DEF and hand-off views equal the clean clone's byte for byte, and whose SPEF
and GDS differ only in date stamps (``strmcmp`` finds no difference).

That run passed timing in both modes at every corner, with 5% derates::

   func   slow  setup +0.088 ns   fast  hold +0.017 ns
   shift  slow  setup +14.265 ns  fast  hold +0.017 ns

and the electrical, crossings, equivalence, structure, placement, antenna, routing, power
grid, macros and parasitics checks. Its LVS check read the partition's sign-off while that
was being redone and stopped (``nothing shows that this macro is clean``); run alone, LVS
passed. The outline goal passed in a run with ``--only placement,goals``. The benches
with coverage, power and the SDC, constraint and exception checks passed, and the clocks
check failed on clock-pin slew::

   fail slew/func/typ_1p20V_25C: 214.67 ps (at most 150), u_clock_enable/enable_dispatch_flop$_DFF_PN1_/CLK; 2 of 5663 pins over

The DRC decks, mutants, gate-level simulation, RTL checks, IR drop and the record had
not finished when this record was written.

``make checks`` on the same layouts passed eight of nine checks. The clock-tree check
failed::

   FAIL skew across clk_core: 1.509 ns, at most 0.80 ns (late u_rec_fifo/u_sram_low/u_macro/A_CLK, early u_clock_enable/enable_grid_flop[0]$_DFF_PN1_/CLK)

The west FIFO bank's read clock reaches its pin through ten levels of the dispatch tree,
whose root serves 5,277 sinks from x 3,400 um, and through two repeaters that repair put
on the long net to the bank's leaf buffer::

   7    0.401    0.155    0.177   11.221 ^ clkbuf_7_88_0_clk_dispatch/X (sg13g2_buf_16)
   1    0.245    0.108    0.309   11.530 ^ wire21949/X (sg13g2_buf_16)
   1    0.337    0.127    0.279   11.809 ^ wire21948/X (sg13g2_buf_16)
   7    0.070    0.062    0.377   12.186 ^ clkbuf_leaf_53_clk_dispatch/X (sg13g2_buf_16)

The balance after the tree had already read 0.882 ns against the 0.8 ns target, so the
fix belongs in the tree stage: a subtree of its own for the record FIFO's read side
under the west bank, balanced like the other branches. The miss stands in
``signoff/pending``.
