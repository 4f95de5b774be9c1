Flush marks
===========

The record FIFO kept one flush mark, so a ``FLUSH`` or a column change written
while an earlier flush still waited for its records moved that mark and
cancelled the earlier flush (design review M1). The RTL now keeps a mark for
every FIFO position in ``csa_flush_marks``. These runs laid the top out again
from that RTL, which also holds the fire control register that release 1.2
added by an ECO.

First run: the marks in the FIFO
--------------------------------

The first run of aa09e6c kept the marks inside ``csa_rec_fifo``. Synthesis gave
36,270 cells (33,000 without buffers), and the floorplan gave the FIFO unit
3,234 cells and 59,095 um2 against 1,131 cells and 26,492 um2 in release 1.1.
Placed timing was -0.707 ns (dispatch's ``close_row`` into the fire-position
table's header store) and +0.059 ns after the tree. The first global route
converged after 25 extra iterations with one hot spot left, under the east
FIFO bank among the FIFO's write pointer and SRAM nets::

   violation type: Horizontal congestion
   srcs: net:u_rec_fifo/u_sync_write_pointer/net20296 net:u_rec_fifo/u_sram_high/_2_ ...
   comment: capacity:8 usage:9 overflow:1
   bbox = (842.4000, 1188.0000) - (849.6000, 1195.2000) on Layer -

After the timing repair the incremental route stopped the stage::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 43 GRT-0232

The placer had put the 256 mark flops and their decode and select logic with
the rest of the FIFO in the band under the banks (1,000 to 1,400 um2 of mark
flops in each 100 um of the band's upper rows), the strip's most crowded rows,
which every westbound net already crosses. The run also showed two more faults
(design review M2 and M4): sized at 56%, the strip grew to 260.82 um and the die
to 7,910,552 um2, over its goal of 7,850,000 um2, and the worst path after the
tree ran from dispatch through the registers' column change across the strip
into the 256 set enables.

Moving the marks
----------------

The marks became a module of their own (87ae43c), and the resize stage moved
their 2,172 cells into an area ahead of the gain after global placement. The
gain had been placed there, and the legalizer pushed its multipliers apart::

   worst slack max -11.013
   tns max -1408.592

That run was stopped after the tree (-8.561 ns). A fence through global
placement on the same area at the strip's full height held the marks but left
the multipliers split round it (-2.35 ns placed, a scratch run), and
``check_placement`` stopped on the database with a region::

   Error: detail_place.tcl, 9 vector::_M_range_check: __n (which is 313) >= this->size() (which is 66)

The marks' area now stands in the rows level with the banks just east of them,
above the records' way from the FIFO to the gain, the fence holds them there
through global placement only, and the resize stage takes it away. Placed
timing was then -0.439 ns (TNS -3.29 ns), the worst path being the core reset's
recovery at the fire output flops, as in the runs of release 1.1.

The record FIFO fenced too
--------------------------

At 59% (7dfe7cf, needed for the die goal) the first global route did not
converge: a probe of ten congestion rounds on the same tree left 279 overflows,
126 on Metal3 and 151 on Metal5, all horizontal and all under the east FIFO
bank (x 800 to 1,500 um). The fence had sent the gain's cells that used to stand
in the marks' rows into the band: 23,500 um2 of the gain under the east bank,
beside the FIFO's own 14,800 um2. The record FIFO's area under the banks now has
an exclusive fence through global placement as well (fd16652), which
left 5,500 um2 of the gain there, in partition 0's output area. Placed timing
came to -0.017 ns (TNS -0.066 ns), +0.149 ns after the tree, and the first
global route converged after 30 iterations with no overflow. A probe of ten
rounds left 26, all in partition 0's output area.

The repairs at global routing then stopped the stage in three further ways,
each in the same band:

.. list-table:: Global routing after the first route, top of fd16652's placement
   :header-rows: 1

   * - Commit
     - Change
     - Where the stage stopped
   * - fd16652
     - none
     - inside the repair_design after the timing repair, whose parasitic
       update reroutes the nets it changes (``EST-0165: Exception during
       parasitic update: GRT-0232``), with 441 cells added
   * - d8c58ad
     - a full route where an incremental one stops
     - the same place, since the stop came inside repair_design (not kept)
   * - 4ea276f
     - congestion allowed during the repairs, then a full route
     - the first ``-end_incremental`` (``GRT-0116``), because each
       global_route call sets the flag anew
   * - 17b6132
     - ``-allow_congestion`` on the incremental calls as well
     - both incremental routes passed; the full route after them (45,120
       cells, 655 of them from the timing repair) had not converged after
       300 extra iterations and was stopped
   * - 8cc6d0a
     - no timing repair at global routing on the top
     - the full route (44,660 cells) had not converged after 90 extra
       iterations and was stopped
   * - aa87f89
     - the full route takes Metal3 at 0.25 instead of 0.35
     - the full route converged after 28 iterations and detailed routing
       ended clean, but the final stage's first ECO round met -2.812 ns
       (TNS -108.1 ns, 422 endpoints) and left -1.070 ns, so the timing
       repair at global routing came back (0e1106d)

A fence on partition 0's output area as well, to keep the gain's last
5,500 um2 out of the band, stopped global placement in its buffering::

   [CRITICAL RSZ-2008] buffering pin u_drain_merge/_12112_/Y: wire step options empty

and is not kept.

Result
------

The top of 0e1106d, with the timing repair at global routing again and the
full route after it at Metal3 0.25, converged in global routing (0 overflows
after 33 iterations, 45,120 cells) and routed clean in detail, but the final
stage's first timing on extracted parasitics read::

   setup  slow  worst   -4.224 ns, total  -122.591 ns
   hold   slow  worst   -0.594 ns, total    -0.594 ns
   hold   fast  worst   -0.699 ns, total    -0.785 ns

The worst path runs from partition 0's gate enable flop through seven
``sg13g2_dlygate4sd3_1`` hold cells, each driving up to 0.2 pF, to the
partition's gate (-4.224 ns). The timing at the end of global routing, on the
routes of the full reroute, had shown clock latencies of up to 6.4 ns at the
west end (the encoder synchronisers) against about 3 ns elsewhere, and hold
misses of -2.8 ns. The timing repair at global routing had run on routes whose
clock nets had lost their non-default rules in the congested first route
(``GRT-0273``), and the hold cells that it inserted against those latencies
stand on setup paths once the clock is routed as built. The run was stopped in
the final stage. The detours had one cause, the band's capacity on Metal3 and
Metal5, which the next run raised (``runs/20261227_puli_csa_band_capacity.rst``).

Not checked here: none of these layouts was signed off, and no figure of them
beyond those above was read.
