Release 1.2
===========

Release 1.2 is the fire control ECO of release 1.1's routed top. Its release
run took the commit 0b18a92 in a clone whose ``build/`` started empty. In that
clone ``make route`` had built the partition and the top at 563fe84 (5,496 s)
and ``make gds-eco`` the ECO at 3469d35 (816 s). Neither commit differs from
0b18a92 in a flow input, so ``make signoff`` found every stage current and went
straight to the sign-off runs, the project's checks and the scan shift
simulation, and ``make handoff`` and ``make handoff-check`` followed. The top's
DEF and netlist equal those of release 1.1's run byte for byte, and the ECO's
equal those of the working tree's build.

.. list-table:: Release run of 0b18a92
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
     - SIGNOFF PASS (29 checks), IR 0.10%, 1,529,880 um2, unchanged from release 1.1
   * - ``puli_csa_eco``
     - +0.049 / +15.648 ns
     - +0.074 / +0.055 ns
     - +0.162 / +0.276 ns
     - SIGNOFF PASS (31 checks, frozen table, equivalence, goals and
       record included), TNS 0, 18 cells added, 3 removed, 0 moved, 78 nets
       rerouted, port skew 0.235 ns, clock-pin slew 80.2 ps, IR 0.40%, DRC 0,
       LVS clean, 309.7 mW, cells 802,315 um2

.. list-table:: ECO sign-off, worst slack per mode and corner (TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Slow, setup / hold
     - Typical, setup / hold
     - Fast, setup / hold
   * - ``func``
     - +0.049 / +0.162 ns
     - +2.042 / +0.183 ns
     - +2.699 / +0.074 ns
   * - ``shift``
     - +15.648 / +0.276 ns
     - +16.762 / +0.123 ns
     - +17.399 / +0.055 ns

Against release 1.1 the ``func`` figures are unchanged to the picosecond at the
slow corner, and the rest move by at most 4 ps.

The project's nine checks passed on the ECO's layout: flat timing ``func``
+0.043 / +0.041 ns and ``shift`` +15.648 / +0.055 ns (setup slow / hold fast),
insertion 3.164 ns, skew across ``clk_core`` 0.654 ns, among the partition
pins 0.131 ns, within a partition 1.638 / 0.262 ns, 98.5% of ``clk_core`` flops
gated (16,050 of 16,288), enables setup 3.19 to 5.26 ns and hold 0.91 to 1.60
ns, and the four-state simulation on the patched RTL and both final netlists.
The skew across ``clk_core`` is that of release 1.1, whose cause is traced in
``runs/20261227_puli_csa_clock_skew.rst``. The ECO's new clock sinks sit on leaf
nets that stay inside the tree's slew and fanout limits (sign-off
``electrical`` and ``clocks`` passed, clock-pin slew 80.2 ps). The partition
pins moved apart by 11 ps, with the same pair at the ends, which was not traced
further. The scan shift simulation walked 0s and 1s through all 12 chains,
chains 9 and 11 now 1,438 flops long, with 0 mismatches.

Hand-off
--------

``make handoff`` wrote 26 files and the manifest in 476 s, the top's from the
ECO's layout, and ``make handoff-check`` passed in all twelve sessions in 82 s.
No constraint matched nothing, no loaded net lacked parasitics and no endpoint
was unconstrained. The worst model arc lay 0.0107 ns from the netlist
(``scan_out[1]``, clock to output at the fast corner) against its tolerance of
0.1005 ns, as in release 1.1. The partition's sessions time ``shift`` with its
functional models, which hold its scan arcs (integration notes, timing models).

Routing beyond the patch
------------------------

The ECO's detailed routing changed the wires of 23 nets besides the 52 whose
pins it had changed and the 3 of the removed gates, 15 of them clock nets: the ``clk_trunk_east``, ungated and
dispatch trunk segments, the roots of ``clk_acq`` and ``clk_fab`` and two
dispatch tree nets. The router moves neighbours to make room, and ``FIXED``
wires or ``dont_touch`` do not stop it. Their new wires moved the trunk taps by
up to 9 ps (trunk report) and the partition pins 11 ps apart, within every
clock target. Holding the trunk's wires as special nets during the ECO's
routing would keep them as they were.

Timing
------

``make signoff`` took 3,957 s (partition sign-off 398 s, ECO sign-off 1,572 s,
checks 764 s, scan shift 1,223 s), and with the hand-off and its check the run
took 4,515 s, from 05:07 to 06:23 UTC. The layouts that it found current had
taken 5,496 s (``make route`` at 563fe84) and 816 s (``make gds-eco``).
