Top clock groups, shift balance and bank grid
=============================================

These runs mended the two clock misses of the 56% top (skew across ``clk_core`` and
clock-pin slew) in the tree stage, and the sign-off of the mended layout then found two
more misses that the earlier run had not reached: port skew in ``shift`` and the static
drop at the top.

Dispatch H-tree and ungated groups
----------------------------------

At 89d5990 one tree served the whole dispatch region, 5,277 clock pins spread over the
5.9 mm strip, from its gate at x 3,395 um. The tree builder hung the leaf of the west
FIFO bank's read clock (x 487 um) on a branch at x 3,520 um, and repair put two
repeaters on that 3 mm net. The traced path at the slow corner on the routed layout::

   u_rec_fifo/u_sram_low/u_macro/A_CLK    x    0  late 4.264
   clkbuf_leaf_53_clk_dispatch/A          x  487  late 4.011
   wire21948/A                            x 1860  late 3.625
   wire21949/A                            x 2651  late 3.303
   clkbuf_7_88_0_clk_dispatch/A           x 3520  late 3.010

The ungated branch had three groups split at gaps wider than half the partition pitch.
One of them ran from x 3,375 to 5,700 um, so the gate enable flop of the dispatch region
hung on a 1.1 mm leaf wire, with a repeater, and saw 214.67 ps of slew.

``clock_trunk.tcl`` now splits the dispatch pins into four groups by the nearest
partition tap and drives them from the gate through an H-tree of its own on the trunk's
Metal5 rule, with a tap buffer at each group centre. Ungated groups span at most half
the partition pitch, and a side buffer feeds at most three chains.

.. list-table:: Balance after the tree, slow corner (``4_1_clock_balance.rpt``)
   :header-rows: 1

   * - Figure
     - 89d5990
     - b7c4a96
   * - dispatch sinks, spread of late arrivals
     - 0.554 ns (one tree)
     - 0.038 to 0.133 ns (four groups)
   * - insertion, block pin to any sink
     - 3.398 ns
     - 2.867 ns
   * - skew across ``clk_core``
     - 0.882 ns
     - 0.361 ns
   * - setup, slow corner, after the tree
     - -0.100 ns
     - -0.058 ns
   * - setup and hold of the routed layout (flow report)
     - +0.088 / +0.017 ns
     - +0.111 / +0.113 ns

Sign-off of b7c4a96
-------------------

A run with ``--only placement,routing,parasitics,slack,clocks,electrical,power,
constrained,exceptions,sdc,goals,ir --record`` renewed the top's figures in
``runs/signoff.csv`` (setup +0.1106 ns, hold +0.1128 ns, 772,083 um2 of cells,
3,335,430 um of wire, 307.1 mW). The clock-pin slew now passes at every corner, and the
slew rows left ``signoff/pending``. Two checks failed::

   fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.4493 ns (at most 1.2), u_rec_fifo/write_data[39]$_DFFE_PP_/CLK at 4.949, mean 3.5; 66 of 236 port registers over
   fail drop/VDD: 2.6717 % (at most 1), 32.1 mV at ANTENNA_2 (3.12, 1168.02)
   fail drop/VSS: 2.3393 % (at most 1), 28.1 mV at ANTENNA_2 (3.12, 1164.24)

Port skew in shift
~~~~~~~~~~~~~~~~~~

Each root mux stands at its tree, and ``clk_scan`` enters at the middle of the north
edge, so it reaches the ``clk_acq`` mux at x 196 um through six buffers, 2.194 ns after
the ``clk_core`` mux, and the ``clk_fab`` mux at x 5,754 um 1.679 ns after it. The
balance padded each tree to the same delay after its own mux, which left the
acquisition registers 1.4 ns late in ``shift``. The layout of 89d5990 had the same
buffers on ``clk_scan`` and passed this item. The balance now measures the
lag with a clock on the scan pin for that step alone, and pads each tree to reach its
registers with ``clk_core``. A trial on the placed top gave::

   clk_scan reaches the clk_acq mux 2.194 ns after the clk_core mux
   clk_acq tree at clkbuf_0_clk_acq_root/A: 110 sinks, 0 delay cells, +0.202 ns from the clk_core sinks in shift
   clk_scan reaches the clk_fab mux 1.679 ns after the clk_core mux
   clk_fab tree at clkbuf_0_clk_fab_root/A: 91 sinks, 3 delay cells, +0.010 ns from the clk_core sinks in shift

Static drop
~~~~~~~~~~~

All 955 instances above 1% of drop sit in the top row of cells under the two FIFO
banks, between x 0 and 1,513 um. The banks' macro grid took a halo of 20 um, the sizing
halo, while the rows start 10 um from the banks, so the two rails of that row (VSS at
1,164.24 um, VDD at 1,168.02 um) kept 5 vias to TopMetal1 each over 1,500 um. With the
bank grid's halo set to the row halo, a trial of the grid stage gives each of them 100.

Release attempt at d6376e1
--------------------------

A clean clone of d6376e1 ran ``make signoff``. The partition gave SIGNOFF PASS with the
release bars (29 checks, 1,053 s with its build). The top's placement and tree equalled
those of b7c4a96 (setup -0.058 ns after the tree), but the shift round of the ECO stopped
in the detailed router::

   Error: checkConnectivity break, net clk_trunk_east_2
   Error: checkConnectivity break, net clk_trunk_ungated_4_2
   [ERROR DRT-0206] checkConnectivity error.

That round had 339 nets to route, because hold in ``shift`` missed by 0.461 ns at the
slow corner (``u_ahb_slave/request_wdata[31]`` to ``u_reg_bridge/access_wdata[31]``,
31.3 ns in all) where the first ECO round of b7c4a96 had left none. The ``clk_fab``
registers came 0.92 ns before the ``clk_core`` registers beside them. The lag of
``clk_scan`` to the ``clk_fab`` mux had been estimated at 1.672 ns after the tree and
measured 1.249 ns on the extracted layout (``clk_acq``: 2.185 and 2.113 ns). The last
repeater on the way to that mux is an ``sg13g2_buf_2`` that drives 770 um, so the lag rests
on the wire estimate. The tree stage now makes every buffer on ``clk_scan``'s way to the
muxes an ``sg13g2_buf_16`` and keeps repair off it, which gives estimated lags of 1.246 ns
(``clk_acq``) and 0.954 ns (``clk_fab``), and four delay cells at each root.

Result at 4839c6c
-----------------

The working tree rebuilt the top from the grid stage on. The placement and the tree were
those of b7c4a96, and the stronger scan clock buffers cut the routed lags to 0.892 ns
(``clk_acq``) and 0.567 ns (``clk_fab``). Both trees still reached their registers about
0.9 ns before ``clk_core``'s in ``shift`` (mean late arrival 2.47 against 3.37 ns at the
slow corner), since the tree estimate also differs from the routed layout, so the shift
round of the ECO repaired hold on 188 nets. It routed them without a violation. A run with
``--only placement,routing,parasitics,slack,clocks,electrical,power,constrained,
exceptions,sdc,ir,antenna,grid --record`` passed all 13 checks:

.. list-table:: Routed top, sign-off figures
   :header-rows: 1

   * - Figure
     - b7c4a96
     - 4839c6c
   * - setup, ``func``, slow corner
     - +0.111 ns
     - +0.039 ns
   * - hold, ``func``, fast corner
     - +0.113 ns
     - +0.069 ns
   * - hold, ``shift``, fast corner
     - +0.113 ns or more
     - +0.017 ns
   * - port skew, worst mode
     - 1.449 ns in ``shift``, failed
     - 0.843 ns
   * - clock-pin slew, worst
     - passed
     - 79.9 ps
   * - static drop, worst rail
     - 2.67%, failed
     - 0.40%
   * - cell area
     - 772,083 um2
     - 764,136 um2
   * - wire length
     - 3,335,430 um
     - 3,286,800 um
   * - power, typical corner
     - 307.1 mW
     - 306.7 mW

``make checks`` on that layout passed eight of nine checks. The clock-tree check passed
(skew across ``clk_core`` 0.604 ns, insertion 3.323 ns, partition pins 0.136 ns), and
flat timing failed::

   FAIL func slow_1p08V_125C setup: WNS -0.143 ns, TNS -0.730 ns

The path runs from partition 0's ``busy`` output through the dispatch logic to
``u_regs/columns_next[0]``, and thirteen ``sg13g2_buf_2`` rebuffers in a row between two
gates of ``u_regs`` take 1.5 ns of it. They came from the setup repair after the tree,
and hold on that path has 1.18 ns to spare without them. The top with the partition's
timing views read +0.039 ns on the same path, 0.18 ns better than flat timing, so neither
repair saw a miss. Every setup repair of the top is now followed by the removal of
rebuffer chains of four cells or more (``REBUFFER_CHAIN_LENGTH``), which gave +0.049 ns
after the tree instead of -0.058 ns.

The same layout showed what the lag correction leaves in ``shift``: the two trees ahead
of ``clk_core``'s registers by 0.9 ns, of which 0.35 ns is the lag estimate and the rest
the core tree's routing against its estimate. The trees now aim 0.8 ns later than the
estimate asks (``SHIFT_TREE_ALLOWANCE``).

Release runs of 4839c6c and 35f6b8f
-----------------------------------

A clean clone of 4839c6c ran ``make signoff`` and ``make handoff`` in 6,560 s. The
partition gave SIGNOFF PASS with the release bars. The top passed 29 checks, DRC and LVS
among them, and failed only the record, whose ``excepted_endpoints`` must match exactly
(256 against 258 recorded from b7c4a96). Flat timing failed as on the working tree, the
scan shift simulation passed, and the hand-off wrote 23 files.

A clean clone of 35f6b8f (rebuffer chains removed, shift allowance) ran the same in
6,305 s. The partition gave SIGNOFF PASS again. The shift round of the ECO had 20 nets
to route instead of 188, but its detailed router left one trunk net open at its driver
and reported no violation::

   fail opens: 1 of 40928 signal nets open: clk_trunk_ungated_2_1 (u_trunk_ungated_2_1/X on Metal1 at 3321.540 1090.525 um does not reach u_trunk_ungated_2_2/A)

The top's routing, LVS and parasitics checks failed on that net, and the project's
clock-tree, gate-enable, clock-slew and flat-timing checks stopped on its missing
parasitics, as did the hand-off's trunk report. The other 27 checks passed: setup
+0.063 ns and hold +0.117 ns in ``func``, hold +0.113 ns in ``shift``, port skew
0.245 ns, clock-pin slew 75.9 ps, static drop 0.40%, DRC clean, and the record.

The extractor names such a net (``RCX-0114 Net 40481 clk_trunk_ungated_2_1 does not
start from an iterm or a bterm``), so a new stage after the ECO lists the open nets in
one session, routes them again in a fresh one, and fails the build in a third if any is
left. A session of its own is needed because the extraction drops the router's patches,
after which the detailed router stops on non-orthogonal wires (``DRT-1010``). On the
working tree of bae77c4 it found the one net, routed it again with no violation, and
left no open net.

Release run of bae77c4
----------------------

A clean clone of bae77c4 ran ``make signoff`` and ``make handoff`` (6,874 s in all). The
open-net stage found ``clk_trunk_ungated_2_1`` again and left no open net. Both levels
gave SIGNOFF PASS with the release bars: the partition with 29 checks (1,082 s with its
build) and the top with 30 (4,311 s with its build), the record and the outline goals
among them. The top's figures equal those of the working-tree run of the same commit
that wrote ``runs/signoff.csv``: setup +0.063 ns and hold +0.117 ns in ``func``, hold
+0.113 ns in ``shift``, port skew 0.204 ns, clock-pin slew 75.9 ps, static drop 0.40%,
no DRC marker. Eight of the nine project checks passed, among them the clock tree (skew
across ``clk_core`` 0.678 ns, insertion 3.386 ns, partition pins 0.129 ns). Flat timing
failed::

   FAIL func slow_1p08V_125C setup: WNS -0.119 ns, TNS -0.728 ns

on paths from partition 0's ``busy`` output through the dispatch wake logic and
``u_regs`` to ``u_rec_fifo/flush_mark``, which the top timed with the partition's views
meets by +0.063 ns. The miss stands in ``signoff/pending``. The scan shift simulation passed through all 12 chains, and the hand-off wrote its 23
files with the manifest.

Placement of the encoders and fire logic
----------------------------------------

Two trials at placement, on this layout's netlist, tested ways to bring the encoders
and fire logic to the west end without fences. Neither was kept.

1. The registers' area first among the east units, with the AHB-Lite pins over it
   (x 1,534 to 1,785 um). The placer drew the registers to the middle of the strip
   (median x 3,005 um) and the encoders and fire logic with them (median x 3,099 um), and
   the worst slack at global placement fell from -0.248 to -0.822 ns.
2. The encoders and fire cells moved into their planned area under the west bank after
   global placement, then legalized. The record FIFO's cells there were pushed aside,
   its read-pointer synchroniser to ``rec_ready`` path spread out, and the fire logic's
   phase-to-line paths and the configuration from the registers crossed the die: -8.08 ns
   at placement before repair.

The fire logic reads its configuration from the registers and writes the fire-position
table in the drain merge, both at the east half, so the placer keeps it there. Moving
it west needs either a pipeline stage on those paths or the registers and table beside
it, which changes the architecture and is left open.
