Routing capacity in the band
============================

The tops of aa87f89 and 0e1106d routed clean but missed setup on extracted
parasitics by 1.070 ns and 4.224 ns (``runs/20261227_puli_csa_flush_marks.rst``).
Both misses came from detours in the band under the FIFO banks, where every
westbound net of the strip runs and only Metal3 and Metal5 carry it east to
west. This run gave the global router more of those two layers.

Cause
-----

The worst path of aa87f89 after the final stage ran from ``u_regs/columns[1]``
through dispatch to ``u_dispatch/g_out[0].head_out[24]``. Its last net ran
from ``u_dispatch/_4884_`` at x = 1,584 um to ``u_dispatch/_4886_`` at
x = 563 um, 1,021 um apart, through 14 ``wire`` buffers that the repair at
global routing had inserted along the net's first route. Their places, in
order, were x = 1,508, 2,295, 2,958, 2,960, 2,134, 1,377, 426, 5, 157, 877,
1,281, 1,489, 324 and 22 um: the route had gone 1.4 mm east and then to the
die's west edge and back, and the repair had buffered that way round. The net
took 3.3 ns. The ECO's rebuffering of it failed each time::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_dispatch/_4884_/Y

In 0e1106d the same congestion detoured the clock nets in the full route after
the repairs (``GRT-0273``), and the hold cells inserted against those
latencies stood on setup paths once the clock was routed as built.

The placement had room. At 3_3_place the band's rows between x = 100 and
500 um were under 25% full, and between 1,000 and 1,400 um under 45%. The
first route had met the band's capacity only by taking those detours, since
Metal3 was derated by 0.35 and Metal5 by 0.1 on the whole top.

Fix
---

479042e derates Metal3 by 0.15 and Metal5 by 0.05 on the top
(``ROUTING_ADJUSTMENTS``), and its full route after the repairs keeps that
setting instead of setting Metal3 to 0.25. The placement and tree are those of
aa87f89 (same synthesis, floorplan and placement). A scratch run with these
derates and aa87f89's global routing script, without timing repair at global
routing, read -0.267 ns of setup and -0.026 ns of hold at the end of global
routing, so the repair at global routing stays.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - aa87f89
     - 0e1106d
     - 479042e
   * - first route, extra iterations to no overflow
     - 30
     - 30
     - 5
   * - first route, wire length
     - 4.72 m
     - 4.72 m
     - 4.52 m
   * - buffers added by repair_design on the first route
     - 291 in 193 nets
     - 291 in 193 nets
     - 47 in 47 nets
   * - full route after the repairs, extra iterations
     - 28
     - 33
     - 5
   * - setup / hold at the end of global routing (slow, fast)
     - -0.637 / -0.077 ns (no timing repair)
     - -3.044 / -2.838 ns
     - +0.077 / +0.035 ns
   * - detailed routing
     - clean, 1,699 s
     - clean
     - clean, 1,928 s
   * - setup before the ECO round, extracted
     - -2.812 ns, 422 endpoints
     - -4.224 ns
     - -0.231 ns, 205 endpoints
   * - final stage, setup slow / hold slow / hold fast
     - -1.070 / +0.129 / +0.052 ns
     - stopped
     - +0.096 / +0.151 / +0.077 ns

In the final guides of 479042e no clock net and no net outside the record FIFO
runs more than twice its pins' half perimeter plus 50 um over 500 um; 13 FIFO
nets at the SRAM pins do, by up to 606 um. The ECO round found one open net
afterwards (``clk_dispatch_root``), which the open-net stage routed again.

Detailed routing took 14% longer than at aa87f89, since Metal3 is fuller in
the band.
