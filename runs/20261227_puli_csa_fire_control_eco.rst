Fire control ECO
================

Release 1.2 adds ``FIRE_CONTROL`` to the routed top of release 1.1 by a
scripted ECO, as the plan's fire control section describes. The start is the
top's ``6_final.odb``, which ``make`` rebuilds from the frozen RTL and scripts
byte for byte (the DEF and netlist of the working tree, of the release 1.1 run
and of a new clone's build at 563fe84 share one SHA-256). The patched RTL is
synthesized with the top's own settings, and ``eco/fire_control.tcl`` edits the
database to match it.

First runs
----------

The first complete run placed the new cells, routed them and left the flow's
ECO rounds five nets to repair, and the extraction lost the parasitics of the
new nets::

   [WARNING STA-1652] .../6_0_patch_slow.spef line 133540, pin u_regs/fire_decode_high:8 not found.
   Nets over a fanout of 8, antenna diodes aside: 5 net22065 net22093 net19808 net19806 net19805
   [INFO RSZ-0038] Inserted 12 buffers in 35 nets.

Each new gate had been named after its output net, so the SPEF reader took the
net's nodes for pins of the gate. The new flops had taken reset and scan enable
from the flop ahead of which they were stitched, whose nets already drove 8
loads. The ECO round then repaired the whole top with its 0.2 ns setup margin,
far beyond the patch. The gates are now named ``eco_`` after their nets, and
reset and scan enable come from the nearest flop of the module whose net has
room, as the clock leaf does. The run after that left nothing to repair in
either mode. An earlier run had stopped in legalization (``DPL-0036``) on two
flops, since fill within 20 um of them gave no gap as wide as a scan flop
(16.8 um), and the fill is now taken out within 50 um and 25 um.

Result
------

.. list-table:: The ECO on the working tree's build, checked by ``signoff run signoff/puli_csa_eco.toml --record``
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added
     - 24
     - 18 (4 flops, 14 gates), no repair buffer or diode
   * - cells removed
     - 3
     - 3 (``u_ahb_slave/_191_`` to ``_193_``)
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 80
     - 78: the 52 nets whose pins changed, the 3 of the removed gates, and 23
       that the detailed router moved, 15 of them clock nets (release record)
   * - wall time
     -
     - 804 s for the ECO's synthesis, stages and stream, against 4,709 s for
       the top's stages from synthesis to stream, both in the release clone

The flops went to ``clknet_leaf_158_clk_dispatch_3`` (both ``FIRE_CONTROL``
bits, 8 sinks after) and to ``clknet_5_6__leaf_clk_core_ungated_4`` and
``clknet_5_7__leaf_clk_core_ungated_4`` (one copy each, 8 sinks after), and
into chains 9 and 11, which grew from 1,436 to 1,438 flops. The new paths
have slack to spare at the slow corner: the crossing gate +1.832 ns, the write
enable +5.760 ns, the copies +6.94 and +7.02 ns, and the read data ORs +0.388
and +0.247 ns into the bridge's read data flops, a path that was already the
tightest of the register file (design review E8). Hold into the copies is
+0.079 and +0.097 ns.

.. list-table:: Clock leaves that gained a flop, slow corner, flow extraction (``make eco-leaves``)
   :header-rows: 1

   * - Leaf net
     - Sinks, before / after
     - Slew at the sinks, before / after
     - Skew among the sinks, before / after
     - Latency after
   * - ``clknet_leaf_158_clk_dispatch_3``
     - 6 / 8
     - 41.9 / 48.0 ps
     - 2.3 / 6.0 ps
     - 3.046 to 3.052 ns
   * - ``clknet_5_6__leaf_clk_core_ungated_4``
     - 7 / 8
     - 37.0 / 39.6 ps
     - 0.6 / 0.6 ps
     - 3.028 to 3.029 ns
   * - ``clknet_5_7__leaf_clk_core_ungated_4``
     - 7 / 8
     - 40.0 / 41.2 ps
     - 1.0 / 0.8 ps
     - 3.034 ns

The dispatch leaf is 8 ps later with its two new flops, well inside the spread
of the tree, and the skew across ``clk_core`` stays at 0.654 ns, set by the pair
that release 1.1 left (``make clock-tree`` in the release run).

.. list-table:: Setup and hold of the top, slow and fast corners (flow reports, 5% OCV)
   :header-rows: 1

   * - Mode, figure
     - Release 1.1
     - After the ECO
   * - ``func`` setup slow / fast
     - +0.049 / +2.750 ns
     - +0.049 / +2.750 ns
   * - ``func`` hold slow / fast
     - +0.162 / +0.074 ns
     - +0.162 / +0.074 ns
   * - ``shift`` setup slow / fast
     - +15.648 / +17.399 ns
     - +15.648 / +17.399 ns
   * - ``shift`` hold slow / fast
     - +0.276 / +0.055 ns
     - +0.276 / +0.055 ns

.. image:: ../doc/puli_csa_eco.png
   :alt: the new gates (green) and flops (yellow) at the east end of the strip

The gates stand beside the register file's read data gate and the crossing's
gate at the east end of the strip, and each flop within a row or two of the
flop ahead of which it is stitched.

The ECO's sign-off, its project checks and the scan shift simulation on a
layout built in a clean clone are in the release record of 1.2, whose ECO
layout equals this one byte for byte.
