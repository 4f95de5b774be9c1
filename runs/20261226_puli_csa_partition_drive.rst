Partition clock drive and output buffers
========================================

The release run of bae77c4 signed both levels off but missed flat timing, the project's
check that reads both netlists with their own parasitics, by 0.119 ns. These runs found
why the top's timing with the partition views had read the same paths 0.18 ns better, and
mended the two weak drives on the partition boundary that the paths crossed.

View against flat
-----------------

The same path to ``u_rec_fifo/flush_mark[8]``, timed at the slow corner in ``func`` on
the release layout of bae77c4, once through the partition's timing view and once through
its netlist (``make flat-timing`` with a report of that path)::

   view  u_gate_grid0/u_cell/GCLK (sg13g2_slgcp_1)   slew 0.475   1.836
         u_grid0/busy (puli_grid)                                 4.463
   flat  u_gate_grid0/u_cell/GCLK (sg13g2_slgcp_1)   slew 0.477   1.828
         u_grid0/clkbuf_0_clk_core/X (sg13g2_buf_16)  0.293      2.121
         u_grid0/busy$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)  0.726      4.074
         u_grid0/output83/X (sg13g2_buf_1)            0.387      4.636

From the partition pin to ``busy`` the view gives 2.622 ns and the netlist 2.808 ns. The
clock gate alone drove the partition's clock pin, whose 70 fF of wire to the root of the
partition's tree gave a 0.48 ns edge. The view has one value for the latency inside the
partition and tables of output delay by load only, all written with a sharp edge at the
pin, so the root buffer's 0.17 ns of extra delay at that slew appears in the netlist
alone. Both repairs of the top, and the sign-off with the views, saw +0.063 ns.

The trunk now drives each partition pin through an ``sg13g2_buf_8`` in the row next to
the pin, with the gate one row above (``clock_trunk.tcl``). The estimate after the tree
gives 0.077 ns of slew at the pins and 0.069 ns of skew among them.

Weak partition outputs
----------------------

A run from the tree with that buffer alone (flow report of the routed top) ended at
-0.076 ns on the same paths, now within the views' reach. The partition's output
``busy`` leaves an ``sg13g2_buf_1``, and the top's first buffer on its net stood 378 um
away, so the pin drove 0.123 pF and the view gave it 2.826 ns::

   u_grid0/busy (puli_grid)          cap 0.123  slew 0.634  2.826  4.515
   place19434/X (sg13g2_buf_16)      cap 0.111  slew 0.080  0.362  4.877

Every partition output of the top now starts at a buffer beside its pin
(``PARTITION_OUTPUT_BUFFER``, ``sg13g2_buf_8``, put in after global placement by
``resize.tcl``), 280 buffers for the four partitions.

Open trunk nets
---------------

The flow report of that run met setup (+0.080 ns) and hold (+0.113 ns), and the stage
after the ECO found no open net. The sign-off's routing check found three::

   fail opens: 3 of 41190 signal nets open: clk_trunk_ungated_0_2 (u_trunk_ungated_0_2/X on Metal1 at 1226.340 1090.525 um does not reach u_trunk_ungated_0_3/A), clk_trunk_ungated_west (...), clk_trunk_east_1 (u_trunk_east_1/X on Metal1 at 3748.260 1086.755 um does not reach u_trunk_east_2/A)

Each wire reached its driver but fell apart before the loads, which the extractor does
not warn of (RCX-0114 names only a wire that misses its driver). The extraction then
annotates the driver's part alone. The stage now reads its own extraction back and adds
the nets of every partly annotated driver (``report_parasitic_annotation``). On that
layout it listed the three nets, and its check step failed on them.

Result
------

The working-tree layout of fbc5b1d, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - bae77c4 (release run)
     - fbc5b1d (working tree)
   * - flat timing, ``func`` setup, slow corner
     - -0.119 ns, failed
     - +0.043 ns (a path inside a partition)
   * - top setup with the views, ``func``, slow corner
     - +0.063 ns
     - +0.081 ns
   * - top hold, ``func`` / ``shift``, fast corner
     - +0.117 / +0.113 ns
     - +0.113 / +0.030 ns
   * - slew at the partition clock pins, slow corner
     - 0.471 to 0.482 ns
     - 0.076 to 0.088 ns
   * - skew among the partition clock pins (``make clock-tree``)
     - 0.129 ns
     - 0.227 ns
   * - skew across ``clk_core``
     - 0.678 ns
     - 0.550 ns
   * - port skew (sign-off)
     - 0.204 ns
     - 0.096 ns
   * - cell area
     - 767,658 um2
     - 774,112 um2

The skew among the partition pins grew, because the two east gates reach their pins
about 0.1 ns after the two west ones. The legalizer moved ``u_gate_grid2`` down into its
buffer's row and the buffer 14 um east of the pin, since the trunk's repeater above the
inner partitions took the row that the gate was given. The figure stays inside the
0.25 ns target. Placing gate and buffer side by side in the row next to the pin would
avoid the collision, and was not tried.

The layout also times two more endpoints under exceptions than bae77c4 (258 against
256) and one more in all (27,477), so the record of ``runs/signoff.csv``, which counts
them exactly, had to be renewed from this layout before a release run could pass.

Release run of 7ad5a8e
----------------------

A clean clone of 7ad5a8e, with ``runs/signoff.csv`` renewed from that layout, ran
``make signoff`` in 6,671 s and then ``make handoff``. Its top database was the same, byte
for byte, as the working tree's. Both levels gave SIGNOFF PASS with the release bars (29
and 30 checks, the record among them), ``make checks`` passed all nine checks, and the
scan shift simulation passed on all twelve chains::

   SIGNOFF PASS puli_grid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS puli_csa: 30 passed; not applicable: lock, frozen, rebuilt, faults
   == checks: 9 passed, failed: none
