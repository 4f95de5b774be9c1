Release 1.3
===========

Release 1.3 lays the top out again from its RTL, which holds the fire control
register and a flush mark for every FIFO position. Its layouts come from commit
479042e. The partition was built in a clone whose ``build/`` started empty
(``make gds-grid views-grid``, 759 s), and the top in a second clone of the same
commit from its synthesis on (the stage targets through ``make gds-csa``,
3,740 s), which then took the partition's build. The release run took the commit
0ea4582 in a clone beside the lock, on those layouts. 0ea4582 differs from
479042e only in the plan and the pending list, which no stage reads, so no stage
ran again. The project's checks ran with the lockup-path check of 016d394.

.. list-table:: Release run on the layouts of 479042e
   :header-rows: 1

   * - Level
     - Setup, slow, ``func`` / ``shift``
     - Hold, fast, ``func`` / ``shift``
     - Hold, slow, ``func`` / ``shift``
     - Other figures
   * - ``puli_grid``
     - +0.043 / +22.519 ns
     - +0.041 / +0.096 ns
     - +0.232 / +0.388 ns
     - SIGNOFF PASS (30 checks, lock included), IR 0.10%, 1,529,880 um2,
       unchanged from release 1.0
   * - ``puli_csa``
     - +0.096 / +15.454 ns
     - +0.077 / +0.089 ns
     - +0.151 / +0.309 ns
     - SIGNOFF PASS (31 checks, record included), TNS 0, port skew 0.216 ns,
       clock-pin slew 107.0 ps, IR 0.37%, DRC 0, LVS clean, 313.4 mW, cells
       824,853 um2, 36,375 synthesized cells, mutants 26 of 30 and 19 of 20,
       coverage 100% and 99.7%

.. list-table:: Top sign-off, worst slack per mode and corner (TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Slow, setup / hold
     - Typical, setup / hold
     - Fast, setup / hold
   * - ``func``
     - +0.096 / +0.151 ns
     - +1.893 / +0.171 ns
     - +2.604 / +0.077 ns
   * - ``shift``
     - +15.454 / +0.309 ns
     - +16.699 / +0.171 ns
     - +17.419 / +0.089 ns

The ``signoff run --record --only`` run of the same top (without DRC, LVS and
the benches' gate-level runs) renewed ``runs/signoff.csv``. Its figures equal
the release run's.

Project checks
--------------

The first ``make checks`` passed eight of nine. ``make lockup-paths`` failed::

   FAIL scan_lockup_8_3 reaches ANTENNA_171/A, which is no scan data pin

The router's antenna repair had hung a diode on the latch's output net. A
diode takes no data, so 016d394 skips diodes in the trace and judges every
other load as before, and the second ``make checks`` passed nine of nine in
524 s: flat timing ``func`` +0.043 / +0.041 ns and ``shift`` +15.454 /
+0.089 ns (setup slow / hold fast), insertion 3.287 ns, skew across
``clk_core`` 0.623 ns, among the partition pins 0.195 ns, within a partition
1.638 / 0.262 ns, 98.6% of ``clk_core`` flops gated (16,317 of 16,555),
enables setup 3.30 to 5.19 ns and hold 0.87 to 1.55 ns, TM2.bR 0 places at
both levels, the four-state simulation on both final netlists, and the
floorplan check of both levels. The scan shift simulation walked 0s and 1s
through all 12 chains (8 of 1,342 flops, 4 of 1,504) with 0 mismatches in
660 s.

The skew among the partition pins grew from 0.131 ns in release 1.2 to
0.195 ns, with ``u_grid3`` late and ``u_grid0`` early (late arrivals 1.708 to
1.802 ns). The cause was not traced further.

Hand-off
--------

``make handoff`` wrote 26 files in 311 s, and ``make handoff-check`` passed in
all twelve sessions in 56 s. No constraint matched nothing, no loaded net
lacked parasitics and no endpoint was unconstrained. The worst model arc lay
0.0059 ns from the netlist (``scan_out[10]``, clock to output at the fast
corner) against its tolerance of 0.0385 ns. The first hand-off was written
from a tree whose pictures and ``runs/signoff.csv`` had just been renewed, so
its manifest named the commit as dirty. Once those files were committed
(4746016), ``make handoff`` wrote the manifest again in a clean tree, with no
file rewritten, and ``make handoff-check`` passed again (66 s).

Not in make signoff
-------------------

A stricter reading of the kit's antenna deck, which counts no protection from
a driver that only a higher metal joins, ran on the top's GDS in 11.5 min
(3.2 GB). It found 62 markers on six gates, against a limit of 200: one at the top's
west edge (x = 2.06 um, ratio 201.5) and five in the partition's cell, and so
in each of its four copies (ratios 204.2, 206.7, 233.5, 234.3 and 243.6).
Nothing was repaired for them.

Timing
------

The sign-off took 467 s on the partition and 1,265 s on the top (DRC 1,015 s
of it), with the record run (309 s), the checks and the scan shift beside
them.
