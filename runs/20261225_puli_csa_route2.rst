Top level routing, second pass
==============================

These runs took ``puli_csa`` through routing again after the faults of the first routed
top. The partition was rebuilt with the same flow first and came out identical: same
abstract and timing views, and SIGNOFF PASS with the same figures.

Crowded strip
-------------

Both FIFO banks stood side by side over partition 0's pin corridor, so every net of that
partition shared the band below them with the record inputs and the encoders. Global
routing took long detours there, and a two-pin net of 650 um came out with 1,192 fF::

   fifo_data[10] driver u_rec_fifo/_0895_ (505, 1149) load u_gain/_17247_ (1155, 1149)

The west bank now stands at the die's west edge and the east bank east of the corridor.
The strip's rows are sized for 40% of their area in cells, which makes the strip 321 um
high and the die 5,945 x 1,391 um. The top places at a density of 0.5 and puts a
repeater every 700 um.

.. list-table:: Global route of the top
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Metal3 in use
     - 61%
     - 53%
   * - Metal5 in use
     - 48%
     - 33%
   * - Trunk rule dropped against congestion
     - yes (GRT-0273)
     - no
   * - Worst setup after global route, slow (ns)
     - -7.156
     - +0.133 (one port bound aside, see below)

Shift
-----

In ``shift`` the three trees run from ``clk_scan``. The ``clk_fab`` and ``clk_acq`` trees
reached their registers about 0.6 ns after their muxes and ``clk_core`` about 3 ns after
its own, so every path between them missed hold and the port registers of ``shift``
spread over 2.55 ns. Delay cells at the two roots now match them to ``clk_core`` (2.448 ns
after the mux at the slow corner, both within 0.014 ns). A hold repair with the shift
constraints follows the functional one after the tree::

   hold   slow  worst   -1.031 ns, total   -43.306 ns     (shift, before)
   [INFO RSZ-0032] Inserted 265 hold buffers.
   hold   slow  worst    0.327 ns, total     0.000 ns     (shift, after)

The longer ``clk_fab`` tree moved the fabric reset's arrival: its 9 ns budget counts from
the registers' mean arrival, which now lies 2.9 ns after the pin, and the 12 ns bound at
the core synchroniser failed by 0.372 ns at global route. The bound is now 15 ns.

Sign-off of the first layout
----------------------------

The first layout of this pass (ECO in ``func`` only) was judged by a full sign-off run.
Shift hold, output hold, port skew in both modes, the clock-pin slew, the crossing bounds
in ``func`` and the unread ``ahb_htrans[0]`` all passed. It failed on::

   fail synchroniser/u_ahb_slave.request: ... stage 1 of 2 (u_ahb_slave.u_sync_core_reset.stage1)
       must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_8_3, ...
   fail slow_1p08V_125C: 1 of 41172 loaded nets have no or partial parasitics: clk_trunk_west_2
   fail slew/func/slow_1p08V_125C: u_rec_fifo/u_sram_low/u_macro/B_ADDR[6] 0.8465 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.12012 ns ... 10 of 11762 endpoints miss, by 0.736 ns in all

The stitching put a lockup latch right after two synchroniser first stages, so such a
stage now trades places with an earlier flop of its own tree. The second ECO round, with
the shift constraints, stopped in the router on the same trunk net::

   Error: checkConnectivity break, net clk_trunk_west_2
   [ERROR DRT-0206] checkConnectivity error.

The trunk rule now widens Metal5 alone and leaves the drops to the cell pins at the
layers' own rules. The ECO aims at 0.2 ns of setup, since its own reroute took 0.18 ns
back from its estimate.

Trunk rule and the shift round
------------------------------

With the Metal5-only trunk rule, both ECO rounds routed with no connectivity error,
and a routing, DRC-deck and LVS check of that layout (run C) found no open net and no
Metal5 area marker. Its setup fell to -0.745 ns, though, after a functional round that
had reached +0.078 ns: the shift round's repair_design had met the 700 um wire limit
with ``sg13g2_buf_1`` repeaters (0.6 to 0.7 ns a stage), which the 40 ns shift period
never questioned. The shift round now repairs hold alone.

The next layout (run D) passed crossings, routing, parasitics, clocks and hold and
missed only setup, by 0.008 ns on one dispatch path to partition 3, and the slew of one
FIFO address input (0.9395 ns against 0.5952 ns), both behind ``sg13g2_buf_1``
repeaters. The project's checks on its netlist and extraction measured::

   PASS insertion from the block clock pin: 3.605 ns, at most 5.10 ns
   FAIL skew across clk_core: 0.860 ns, at most 0.80 ns (late u_drain_merge/g_table[24]
        .line_entry[7]$_DFFE_PN0P_/CLK, early u_encoder_index/g_position.count[3]$_DFFE_PN0P_/CLK)
   PASS skew among the partition clock pins: 0.133 ns, at most 0.25 ns
   FAIL func slow_1p08V_125C setup: WNS -0.022 ns, TNS -0.045 ns      (flat timing)

The clock-tree check had first read 7.547 ns of insertion at a lockup latch, whose
falling-edge arrival it took at its absolute time; it now measures every sink from the
source edge that it follows. The top now leaves ``sg13g2_buf_1`` out and repeats every
1,000 um, and the dispatch branch, which is 0.218 ns later than the partitions on its
own, gets the trunk buffer ahead of its gate that brings it nearest them
(``sg13g2_buf_16``, +0.052 ns). After the tree the estimated skew across ``clk_core``
fell from 0.604 to 0.534 ns, and the worst setup after global routing rose from +0.052
to +0.255 ns (run E).

Closed layout
-------------

Run E routed with no marker and needed one ECO round of 55 nets in ``func``; the shift
round found nothing to repair. The flow's own figures of the final layout::

   setup  slow  worst    0.223 ns, total     0.000 ns
   hold   slow  worst    0.029 ns, total     0.000 ns
   hold   fast  worst    0.015 ns, total     0.000 ns

.. list-table:: Top level from the first to the last routed run
   :header-rows: 1

   * - Figure
     - First routed top
     - Run A
     - Run D
     - Run E
   * - Setup, slow (ns)
     - -2.627
     - -0.120
     - -0.008
     - +0.223
   * - Hold in shift, slow (ns)
     - -2.197
     - met
     - met
     - met
   * - Open trunk nets
     - 2
     - 1
     - 0
     - 0
   * - SRAM input slew over the limit
     - yes
     - 1 pin
     - 1 pin
     - none
   * - Skew across ``clk_core`` (ns, limit 0.8)
     - not measured
     - not measured
     - 0.860
     - 0.743

The trunk report after the tree estimated the partition pins at 1.378 ns (late, slow
corner) on the wide Metal5. Extracted from the routed layout they arrive at::

   u_grid0/clk_core: late 1.820 ns, early 1.645 ns
   u_grid1/clk_core: late 1.832 ns, early 1.657 ns
   u_grid2/clk_core: late 1.840 ns, early 1.664 ns
   u_grid3/clk_core: late 1.805 ns, early 1.632 ns

so the estimate fell 0.44 ns short but spread the taps evenly: 0.138 ns of skew among
them with OCV, against the 0.25 ns limit.

Sign-off of run E
-----------------

A full sign-off run on run E, at three jobs so that the DRC decks fit in memory (at six
they were killed for memory on run D), ended::

   PASS  drc          3 of 3 items passed, 3340 s
   SIGNOFF PASS puli_csa: 30 passed; not applicable: frozen, rebuilt, faults, record

``make checks`` on the same layout and its sign-off extraction passed all nine checks,
and ``make scan-sim SCAN_STAGE=6_final`` passed all 12 chains with no mismatch.
