Top level routing
=================

These runs took ``puli_csa`` from the stitched placement through the ``clk_core``
trunk, the trees below it, routing and the ECO stage, on the abstract and timing views of
the routed partition. Each fault below stopped a run, and the next one fixed it.

Regional gates out of reach of repair
-------------------------------------

The trunk script leaves its gates untouchable, and the first repair after the tree
stopped on the scan enable net that reaches them::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_gate_grid3/u_cell/SCE' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net21555

The gates now stay fixed in place but are released to the repairs once the branches
below the trunk are balanced, so that the nets into their enable and scan enable pins
can be buffered.

Tree levels over the fanout limit
---------------------------------

The tree builder left four levels without buffers on the small ``clk_acq``,
``clk_fab`` and ungated ``clk_core`` trees, each a ``sg13g2_buf_16`` driving 16 buffers.
Four scan enable and reset nets also drove nine loads, one of them a partition pin,
which the timer gives no fanout, so the repairs left them alone::

   clkbuf_0_clk_acq_root/X                   8     16     -8 (VIOLATED)
   net21172 driver=place21172 (sg13g2_buf_1) loads=9 ... u_grid0/scan_en ...

Every net over eight loads, antenna diodes aside, is now split into equal groups behind
buffers of its own after the tree and after each repair. A clock net gets the driver's
own cell for each group, so every sink below it gains the same stage.

Partition pins without access
-----------------------------

The first global route of the top stopped at pin access::

   [ERROR DRT-0073] No access point for u_grid0/busy (puli_grid).

The partition's TopMetal1 straps end 0.22 um past its outline, and the abstract's
bloated obstructions copied that, so every layer was covered from y = -0.63 to 1047.28
um while the pins end at the edge, 1047.06 um. The obstructions are now clipped to the
outline when the abstract is written.

Long nets after incremental routing
-----------------------------------

Global routing then passed without overflow, but the timing read after the stage
missed setup by 0.595 ns, on nets that no repair had seen::

   place19654/X output (sg13g2_buf_2) (2966, 1095)
   u_grid0/drain_columns[2] input (puli_grid) 0.004 (752, 1069)
   Wire capacitance: 1.047

These 2.3 mm nets from the middle of the strip to partition 0 were rerouted by the
incremental routes after the hold repair and the antenna repair, and by then no repair
ran. A last pass of design and setup repair on the final global routes serves the
partition, but at the top its incremental route stopped twice with
``[ERROR GRT-0183] ... heap underflow during 3D maze routing``, once on the ungated
trunk net after the antenna repair and once on ``grid_drain_data[36]`` when the pass came
ahead of it. A full reroute after the failure ended in congestion (GRT-0116). The top
therefore skips the pass and leaves those nets to the ECO.

The strip that carries every top net
------------------------------------

With the pass skipped, the timing read after global routing was far off::

   setup  slow  worst   -7.156 ns, total   -22.663 ns
   hold   fast  worst   -1.930 ns, total    -5.634 ns
   u_dispatch/_7043_/A0                    2.507   10.890   -8.383 (VIOLATED)
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_ungated_0

The global router dropped the trunk's wide rule on a crowded span, so the ungated branch
came out up to 2.2 ns late against the rest of ``clk_core`` (latency 1.47 to 5.55 ns),
and the hold repair spent most of the stage on scan paths between the two ungated
branches. Metal3 was 61% used and Metal5 48%, all of it in the 250 um strip and the
channels. The partition's bloated abstract covered Metal5 over the whole partition
although the partition routes no signal there, so the abstract now obstructs Metal5 only
with the partition's bank straps and via stacks (13,815 rectangles). The next global
route came out the same to the picosecond, with the same Metal5 demand (193,118), so
that obstruction was not what crowded the strip. The top's nets run east and west along
the strip to pins on the partitions' north edges and never wanted the space.

The worst paths at this stage end on single weak cells that drive 2 mm nets after the
incremental routes (``u_dispatch/_4862_/Y``, ``sg13g2_a21oi_1``, 6.55 ns), and on the
ungated ``clk_core`` branch, whose sinks reach 5.55 ns under the global-route estimate,
against 3.07 ns after the tree. The estimate takes the trunk at the minimum width of its
layers, while the trunk rule makes it four times wider, so only extraction after
detailed routing gives the trunk's delay.

Routed and extracted
--------------------

Detailed routing ended with no marker after 1,683 s. Extracted, the filled layout
missed setup by 9.234 ns (197 ns in total) at the slow corner, with slews up to 12 ns on
the same long nets, and ``clk_core`` reached its registers between 1.50 and 3.95 ns. One
ECO round repaired 77 misses and routed 512 nets again. Its antenna repair first stopped
on a trunk net::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_trunk_ungated_0_1

so the ECO now releases the trunk's nets while it adds diodes. After the round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Filled
     - After the ECO
   * - Setup, slow (ns)
     - -9.234
     - -2.627
   * - Setup total, slow (ns)
     - -197.3
     - -5.305
   * - Hold, fast (ns)
     - -0.053
     - 0.019
   * - Hold, slow (ns)
     - 0.042
     - -0.006
   * - ``clk_core`` latency, slow (ns)
     - 1.50 to 3.95
     - 2.56 to 3.68
   * - Worst slew (ns)
     - 12.14
     - 6.40

A sign-off run of the layout and timing groups (function, power, drop and DRC were not
run) passed lock, size, placement, antenna, crossings, grid, equivalence, macros,
corners, SDC, exceptions and levels, and failed these::

   fail opens: 2 of 39843 signal nets open: clk_trunk_local (u_trunk_ungated_0_1/A on
       Metal1 at 1901.570 1097.885 um does not reach u_trunk_local/X), clk_trunk_west_2 ...
   fail rules/Min_Area/Metal5: 4 ... clk_trunk_local at 2872.800 1106.280 um ...
   fail setup/func/slow_1p08V_125C: -2.6267 ns ... 5 of 11747 endpoints miss
   fail hold/shift/slow_1p08V_125C: -2.1971 ns (at least 0), u_ahb_slave/request_wdata[21]
       to u_reg_bridge/access_wdata[21]; 57 of 11642 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/clk_scan: 2.5548 ns (at most 1.2)

The router reported no marker, but two trunk nets on the wide rule are open and break
Metal5's minimum area, and sign-off's LVS and parasitics fail on the same two nets. In
shift every tree runs on ``clk_scan``, so the 2.4 ns between the ``clk_fab`` tree (about
0.6 ns) and the ``clk_core`` registers (about 3 ns) becomes hold on every path between
them. The flow repairs hold in the functional mode only, where those paths cross
asynchronous clocks. Each miss stands in the open items with its figure.

The layout is routed and streamed but does not meet timing. The long nets between the
middle of the strip and partitions 0 and 3 need repeaters planned before routing, the
trunk's delay must be judged with its own wire width, and the ``clk_acq`` and
``clk_fab`` trees must be brought to the ``clk_core`` latency, or shift hold must be
repaired in its own mode. Until then the top cannot sign off.
