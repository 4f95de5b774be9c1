Skew across clk_core in release 1.1
===================================

The project's clock check gave 0.654 ns of skew across ``clk_core`` on the release
layout of aec962b, against 0.550 ns on that of 7ad5a8e (release 1.0). The target is
0.8 ns. The check was run again on the release layout, with the parasitics that sign-off
extracted in the release run (``make -f scripts/checks.mk clock-tree`` with ``TOP_VIEWS``
and ``GRID_VIEWS`` at the release run's ``signoff`` folders, 64 s)::

   PASS insertion from the block clock pin: 3.164 ns, at most 5.10 ns (to scan_lockup_8_1/GATE_N)
   PASS skew across clk_core: 0.654 ns, at most 0.80 ns (late scan_lockup_8_1/GATE_N, early u_clock_enable/enable_grid_flop[2]$_DFF_PN1_/CLK)

The late sink is a lockup latch on the west ungated tap, which opens on the falling
edge, and the early sink is the enable flop of partition 2's regional gate, on its own
ungated tap. The check credits a common path only where both sinks take the same edge,
so the 5% derates count on the whole of both paths. The nominal gap of about 0.37 ns
grows by about 0.28 ns of derate to 0.654 ns.

The two paths
-------------

An OpenSTA session with the check's own set-up (``scripts/timing_session.tcl``,
``scripts/clock_tree.tcl``) listed each stage at the slow corner. Latency counts from
the source edge that the sink takes, late and early. Places are the cells' lower left
corners in the routed database, and lengths are the routed lengths of the nets that the
stage drives.

.. list-table:: ``scan_lockup_8_1/GATE_N``, falling edge
   :header-rows: 1

   * - Stage
     - Cell
     - Late ns
     - Early ns
     - Place um
     - Net driven
   * - ``u_mux_core/u_cell/X``
     - ``sg13g2_mux2_2``
     - 0.416
     - 0.376
     - 2963.5, 1311.7
     - 277 um
   * - ``u_trunk_local/X``
     - ``sg13g2_buf_16``
     - 0.643
     - 0.580
     - 3006.7, 1100.0
     - 62 um
   * - ``u_trunk_ungated_west/X``
     - ``sg13g2_buf_16``
     - 0.788
     - 0.711
     - 3006.7, 1103.8
     - 980 um
   * - ``u_trunk_ungated_0_1/X``
     - ``sg13g2_buf_16``
     - 1.077
     - 0.972
     - 2054.9, 1084.9
     - 972 um
   * - ``u_trunk_ungated_0_2/X``
     - ``sg13g2_buf_16``
     - 1.409
     - 1.273
     - 1103.5, 1088.6
     - 962 um
   * - ``u_trunk_ungated_0_3/X``
     - ``sg13g2_buf_16``
     - 1.635
     - 1.477
     - 151.7, 1088.6
     - 51 um
   * - ``u_trunk_ungated_0_tap/X``
     - ``sg13g2_buf_16``
     - 1.746
     - 1.578
     - 151.7, 1118.9
     - 25 um
   * - ``u_clock_balance_3/X``
     - ``sg13g2_buf_2``
     - 1.853
     - 1.675
     - 174.7, 1122.7
     - 11 um
   * - ``u_clock_balance_11/X``
     - ``sg13g2_dlygate4sd3_1``
     - 2.481
     - 2.243
     - 185.3, 1122.7
     - 12 um
   * - ``u_clock_balance_12/X``
     - ``sg13g2_dlygate4sd1_1``
     - 2.811
     - 2.541
     - 177.1, 1122.7
     - 19 um
   * - ``clkbuf_0_clk_core_ungated_0/X``
     - ``sg13g2_buf_16``
     - 3.007
     - 2.718
     - 186.2, 1126.4
     - 375 um, 8 leaf buffers
   * - ``clkbuf_3_2__f_clk_core_ungated_0/X``
     - ``sg13g2_buf_16``
     - 3.161
     - 2.858
     - 73.4, 1126.4
     - 92 um, 5 sinks
   * - ``scan_lockup_8_1/GATE_N``
     - ``sg13g2_dllrq_1``
     - 3.164
     - 2.861
     - 18.7, 1130.2
     -

.. list-table:: ``u_clock_enable/enable_grid_flop[2]$_DFF_PN1_/CLK``, rising edge
   :header-rows: 1

   * - Stage
     - Cell
     - Late ns
     - Early ns
     - Place um
     - Net driven
   * - ``u_mux_core/u_cell/X``
     - ``sg13g2_mux2_2``
     - 0.366
     - 0.331
     - 2963.5, 1311.7
     - 277 um
   * - ``u_trunk_local/X``
     - ``sg13g2_buf_16``
     - 0.597
     - 0.539
     - 3006.7, 1100.0
     - 62 um
   * - ``u_trunk_ungated_east/X``
     - ``sg13g2_buf_16``
     - 0.746
     - 0.674
     - 3006.7, 1122.7
     - 1005 um
   * - ``u_trunk_ungated_2_1/X``
     - ``sg13g2_buf_16``
     - 0.965
     - 0.872
     - 3134.9, 1081.1
     - 147 um
   * - ``u_trunk_ungated_2_2/X``
     - ``sg13g2_buf_16``
     - 1.083
     - 0.979
     - 3263.0, 1081.1
     - 51 um
   * - ``u_trunk_ungated_2_tap/X``
     - ``sg13g2_buf_16``
     - 1.182
     - 1.069
     - 3263.0, 1122.7
     - 12 um
   * - ``u_clock_balance_6/X``
     - ``sg13g2_buf_2``
     - 1.277
     - 1.154
     - 3258.2, 1130.2
     - 4 um
   * - ``u_clock_balance_21/X``
     - ``sg13g2_dlygate4sd3_1``
     - 1.866
     - 1.688
     - 3260.6, 1130.2
     - 11 um
   * - ``u_clock_balance_22/X``
     - ``sg13g2_dlygate4sd3_1``
     - 2.465
     - 2.230
     - 3256.3, 1126.4
     - 3 um
   * - ``u_clock_balance_23/X``
     - ``sg13g2_dlygate4sd2_1``
     - 2.776
     - 2.511
     - 3259.2, 1122.7
     - 13 um
   * - ``enable_grid_flop[2]$_DFF_PN1_/CLK``
     - ``sg13g2_sdfrbpq_1``
     - 2.776
     - 2.511
     - 3260.6, 1126.4
     -

Neither path passes a regional gate. The enable flop drives ``u_gate_grid2/u_cell``,
which stands 480 um east at (3742.1, 1081.1). No cell on either path stands far from its
tap. The latch is 55 um from its leaf buffer, whose net carries five sinks and adds
0.004 ns, and the enable flop's four balance cells stand within 13 um of its tap.

Cause
-----

In release 1.0 the earliest sink was a partition flop at 2.546 ns and the latest a
lockup latch on the same west tap at 3.096 ns. The early end has moved 0.035 ns and the
late end 0.068 ns. The enable flop itself is 0.112 ns earlier than in release 1.0.

The enable flop is now the only sink of ``u_trunk_ungated_2_tap``. In release 1.0 it
shared that tap with two other enable flops behind a tree of two ``sg13g2_buf_16`` levels
and about 600 um of wire. The trunk to the tap is the same in both releases (1.182 against
1.175 ns late), but the branch below it is 0.131 ns shorter (1.594 against 1.725 ns). The
tree builder put no buffer on a net with one sink, and the balance step
(``clock_trunk_balance.tcl``) padded the branch with four cells on placement estimates.
It stopped short of its target, because even its smallest cell, ``sg13g2_buf_2``, would
have overshot by more than the gap (``4_1_cts.log``)::

   Partition sink latency at the slow corner: 2.655 ns
   Subtree at u_clock_enable/enable_grid_flop[2]$_DFF_PN1_/CLK: 1 sinks, 4 delay cells, -0.049 ns from the target

Routing then added delay to every branch in step with its wire. The delay cells of this
branch have almost none, so the flop fell 0.09 ns below the next earliest sink.

.. list-table:: Late rising-edge latency by branch, slow corner
   :header-rows: 1

   * - Branch
     - Sinks
     - Estimate after the tree (mean)
     - Routed (mean)
     - Growth
   * - partitions, registers
     - 4 x 2684
     - 2.645 to 2.667 (pin and view)
     - 2.996 to 3.032
     - 0.35 to 0.37
   * - dispatch gate
     - 5318
     - 2.689 to 2.736
     - 3.014
     - about 0.30
   * - ``ungated_0``, west end
     - 38
     - 2.645
     - 3.059
     - 0.41
   * - ``ungated_4``
     - 197
     - 2.648
     - 3.028
     - 0.38
   * - ``ungated_1``
     - 3
     - 2.680
     - 2.933
     - 0.25
   * - ``ungated_3``
     - 1
     - 2.646
     - 2.923
     - 0.28
   * - ``ungated_2``
     - 1
     - 2.618
     - 2.776
     - 0.16

The latch hangs on ``ungated_0``, whose trunk runs 3,166 um from the root mux to its tap
at x = 152 um (2,996 um in release 1.0, with the tap at x = 337 um), because the encoder
synchronisers and fire output stage now stand at the west edge. That branch grew the most
in routing. The falling edge leaves its tap 0.115 ns later than in release 1.0. The
balance step gave the branch below the tap one ``sg13g2_buf_2`` fewer, but its root net is
longer (375 against 256 um), so that branch is only 0.047 ns shorter.

The latch also takes the falling edge, which arrives 0.107 ns after the rising edge at
the flops of the same leaf (``u_fire/fire_row[1]``, 3.058 ns late), since the mux,
buffers and delay cells fall more slowly at the slow corner. The balance step aims at
rising edges only. Release 1.0's latest sink was the same kind of latch on the same
branch (``scan_lockup_11_1``, 3.096 ns).

The early end is a sizing artefact of a branch with one sink, which one cell can mend.
The late end follows from the trunk's length and the latch's edge and is left as it is.

A resize tried, and not applied
-------------------------------

In a scratch OpenROAD session on ``6_final.odb`` the head cell of the enable flop's
branch, ``u_clock_balance_6``, was swapped from ``sg13g2_buf_2`` to
``sg13g2_dlygate4sd2_1``. The new cell is 1.44 um wider, so with the fill cells removed
and every other cell locked, ``detailed_placement`` moved it 9.1 um to
(3249.12, 1130.22), where ``check_placement`` found nothing. The project's checks then
read a netlist with the new cell and the release run's extraction, which keeps the old
wires of the two nets. A placement estimate of the whole top, before and after the edit,
gave +0.197 ns late and +0.178 ns early at the flop, against +0.189 and +0.171 ns from the
extraction.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - 1.0 (7ad5a8e)
     - 1.1 (aec962b)
     - 1.1 with the resize
   * - skew across ``clk_core``
     - 0.550 ns
     - 0.654 ns
     - 0.565 ns
   * - insertion from the block clock pin
     - 3.114 ns
     - 3.164 ns
     - 3.164 ns
   * - ``enable_grid_flop[2]`` latency, late / early
     - 2.900 / 2.623 ns
     - 2.776 / 2.511 ns
     - 2.965 / 2.682 ns
   * - enable of ``u_gate_grid2``, setup / hold at the fast corner
     -
     - 4.020 / 1.201 ns
     - 3.831 / 1.275 ns
   * - hold into the flop's scan input, fast, ``func`` / ``shift``
     -
     - 0.358 / 0.350 ns
     - 0.276 / 0.268 ns
   * - flat timing, ``func`` setup / hold, ``shift`` setup / hold
     -
     - +0.043 / +0.041, +15.645 / +0.055 ns
     - unchanged

With the resize the worst pair is the same latch against
``u_grid3/sram_a_odd/read_data[29]$_DFF_P_/CLK`` (2.600 ns early), and the skew 0.565 ns.

The resize is not part of release 1.2. The cause is a branch balanced short on placement
estimates, not a cell placed away from its tap as the partition gate was in release 1.0,
and the skew meets its target with 0.146 ns to spare. Release 1.2 is an ECO that moves no
cell of release 1.1, and the wider cell would have to move. The skew on the ECO layout is
given in the record of release 1.2.

Not run: routing, extraction and sign-off of the resize, and the other project checks on
the edited netlist. Its figures rest on the old wires of the two changed nets and on a
placement estimate of their new ones.
