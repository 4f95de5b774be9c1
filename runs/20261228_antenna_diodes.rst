Antenna diodes at the hardened blocks
=====================================

Release 1.3's partition passed the sign-off's antenna check, but a stricter
copy of the kit's antenna deck, which counts a driver or diode only from the
metal that joins it to the gate, found three gates over the limit of 200 inside
it: the address inputs of ``sram_b_even`` and ``sram_b_odd``. This run places
diodes at every hardened block's pins at both levels and lays both out again.

Cause
-----

The partition of 9ba25d5, rebuilt in a clean clone, gave these markers under
the stricter deck (``make antennas``, 293 s)::

   FAIL gate at (344.2, 171.9): ratio 243.6, over 200 from Metal2 on
   FAIL gate at (368.2, 165.7): ratio 234.3, over 200 from Metal2 on
   FAIL gate at (1119.8, 165.7): ratio 233.5, over 200 from Metal2 on
   PASS gate at (1143.8, 878.8): ratio 206.7, over 200 from Metal3 on, up to 220 may stand
   PASS gate at (1104.0, 866.2): ratio 204.2, over 200 from Metal3 on, up to 220 may stand
   56 markers, 10 gate shapes over 200, 6 failing

Each gate is marked twice, one shape for each of its two gate fingers. The
three failing gates lie inside the south SRAMs, on ``A_ADDR[5]``,
``A_ADDR[7]`` and ``A_ADDR[4]``. The router's check reads the SRAM pin's own
wire from the LEF (``ANTENNAPARTIALMETALAREA``) and counts the driver of the
net wherever it joins, so it saw none of them, and its repair added nothing
there.

Fix
---

``flow/block_diodes.tcl`` runs before the first global route at both levels.
It puts an ``sg13g2_antennanp`` outside the halo beside every input of an SRAM
or partition, and one beside every gate that a block output drives, then
legalizes them. Nets from tie cells get none. It replaces the top's script,
which covered only the partition pins.

.. list-table:: Partition, release 1.3 against efd7a17
   :header-rows: 1

   * - Figure
     - 9ba25d5 (rebuilt)
     - efd7a17
   * - block diodes
     - none
     - 336 (52 inputs and 32 output loads for each SRAM)
   * - stricter deck: gates over 220 / over 200
     - 3 / 5, worst 243.6
     - 0 / 0, no marker
   * - placed cells (sign-off)
     - 15,954
     - 16,349
   * - detailed routing
     - 820 s
     - 663 s
   * - sign-off setup / hold, ``func``
     - +0.043 / +0.041 ns
     - +0.020 / +0.027 ns
   * - sign-off setup / hold, ``shift``
     - +22.519 / +0.096 ns
     - +22.519 / +0.103 ns
   * - clock skew within the partition (sign-off)
     - 0.146 ns
     - 0.153 ns

The partition's sign-off (``make signoff-grid``, 692 s) passed 30 checks with
the release bars. Its worst setup path, from ``queue/read_pointer[0]`` to
``queue/rec_ready``, lies in the queue and meets no block pin.

Top
---

The top places 784 diodes at its four partitions and two FIFO SRAMs. Its first
route needed three antenna rounds after detailed routing (124, 10 and 4 nets),
and left ``enc_scan_a`` and ``enc_scan_b`` at 298.6 on Metal2 for the ECO's
rounds, which repaired them. Detailed routing took 3,042 s.

The final stage then missed hold, which sign-off confirmed::

   fail hold/func/fast_1p32V_m40C: -0.00702 ns, u_fire/table_index[9] to u_drain_merge/stage_index[9]
   fail hold/shift/fast_1p32V_m40C: -0.058046 ns, u_ahb_slave/request_strobe[3] to u_reg_bridge/access_strobe[3]; 43 of 12368 endpoints

The ECO's detailed route had left ``clk_dispatch_east_2`` and
``clk_dispatch_west_1`` open, and the open-net step routed them again after the
last hold round, which moved the dispatch clock's latency. A hold round in each
mode after the open nets (the stage's first pass) repaired ``func`` with six
cells, but its detailed route opened ``clk_dispatch_east_2`` again, and the
extraction left that net without parasitics. The shift round read no miss on
it, and after the net was routed again shift missed by 0.032 ns at 21
endpoints. The second pass judges each mode only on a database whose open
nets are routed.

.. list-table:: Top, sign-off of each final database (slow setup, fast hold)
   :header-rows: 1

   * - Database
     - ``func`` setup / hold
     - ``shift`` setup / hold
   * - after the open nets, efd7a17's recipe
     - +0.091 / -0.007 ns
     - not read / -0.058 ns, 43 endpoints
   * - after the first hold pass
     - +0.091 / positive
     - +15.131 / -0.032 ns, 21 endpoints
   * - after the second hold pass, eae8f28
     - +0.091 / +0.050 ns
     - +15.131 / +0.050 ns

The second pass found no ``func`` miss, inserted 46 cells on 92 nets in
``shift``, and left no net open. The layouts of the release come from
eae8f28's recipe, whose final stage ran here in three sessions (the stage as
of efd7a17, then the first pass, then the second).

Release run
-----------

The release run read these layouts in the working tree at eae8f28, with only
documents and run records changed. ``make signoff-grid`` gave SIGNOFF PASS
with the release bars (30 checks, 692 s), ``make signoff-csa`` SIGNOFF PASS
(31 checks, 1,895 s): setup +0.091 / +15.131 ns, hold at the fast corner
+0.050 / +0.050 ns and at the slow corner +0.161 / +0.273 ns (``func`` /
``shift``), port skew 0.239 ns, clock-pin slew 134.2 ps (107.0 ps in release
1.3), IR 0.37%, DRC 0, LVS clean, 313.4 mW, 44,833 placed cells. ``make
checks`` passed ten of ten: insertion 3.423 ns, skew across ``clk_core``
0.712 ns, among the partition pins 0.176 ns, within a partition 1.644 /
0.268 ns, 98.6% of ``clk_core`` flops gated, flat timing ``func`` +0.020 /
+0.027 ns, and the stricter antenna deck (1,187 s on the top)::

   PASS gate at (997.2, 1193.8): ratio 205.8, over 200 from Metal3 on, up to 220 may stand
   PASS gate at (3520.7, 1092.9): ratio 200.3, over 200 from Metal4 on, up to 220 may stand
   18 markers, 4 gate shapes over 200, 0 failing

The first gate lies inside the east FIFO SRAM on ``B_DIN[10]``, whose net has
a block diode, and the second is a drain merge gate. Neither was traced
further. The scan shift simulation passed all 12 chains with 0 mismatches,
``make handoff`` wrote 26 files in 533 s, and ``make handoff-check`` passed
12 of 12 sessions (worst model arc 0.0054 ns against a tolerance of
0.0919 ns).

The dispatch group taps now spread 0.157 ns (2.120 to 2.277 ns late at the
slow corner, 0.039 ns in release 1.3), since the east branch was routed again
by the final stage. The slow model's minimum clock-tree path for ``clk_core``
reads 1.607 ns, below the typical model's 1.744 ns, against 2.708 ns in
release 1.3. It was not traced.
