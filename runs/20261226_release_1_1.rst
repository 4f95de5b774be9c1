Release 1.1
===========

The release run of aec962b rebuilt both levels in a clean clone with ``build/``
empty, then ran ``make signoff``, ``make handoff`` and ``make handoff-check``.

.. list-table:: Release run of aec962b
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
     - SIGNOFF PASS (29 checks), IR 0.10%, 1,529,880 um2, unchanged from release 1.0
   * - ``puli_csa``
     - +0.049 / +15.645 ns
     - +0.074 / +0.055 ns
     - +0.162 / +0.276 ns
     - SIGNOFF PASS (30 checks, goals and record included), TNS 0, port skew
       0.230 ns, clock-pin slew 80.2 ps, IR 0.40%, DRC 0, LVS clean, 309.7 mW,
       cells 801,921 um2 (774,112 um2 in release 1.0)

The project's nine checks passed: flat timing ``func`` +0.043 / +0.041 ns and
``shift`` +15.645 / +0.055 ns (setup slow / hold fast), insertion 3.164 ns,
skew across ``clk_core`` 0.654 ns, among the partition pins 0.120 ns, within a
partition 1.638 / 0.262 ns, 98.6% of ``clk_core`` flops gated, enables setup
3.19 to 5.26 ns and hold 0.91 to 1.60 ns. The scan shift simulation walked 0s and 1s through all 12 chains of the final netlists with 0 mismatches. The top bench passed 18 of 18
runs, with coverage 100% of lines and 99.715% of branches and 27 of 30 mutants
(19 of 20 control) caught; the control survivor keeps the dispatch gate open,
which no port shows, and ``make gates-rtl`` catches it. ``make signoff`` took 8,612 s, and with ``make handoff`` (26 files and the manifest) and ``make handoff-check`` the run took 9,053 s, from 23:18 to 01:49 UTC.

Partition clock pins
--------------------

Release 1.0 left the gate of ``u_grid2`` a row away from its pin driver, after the
legalizer had moved it out of the row that the trunk's repeater above the inner
partitions shared, and the east gates took 0.1 ns longer to their pins. The trunk
script now puts each gate against its driver in the row by the pin and holds both
FIRM through the legalization that follows, so the four gate-to-driver nets are
alike.

.. list-table:: Routed partition clock pins, ``func``, slow corner, 5% derates
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - late arrival at ``u_grid0`` to ``u_grid3`` (trunk report)
     - 1.571, 1.584, 1.707, 1.698 ns
     - 1.646, 1.654, 1.657, 1.627 ns
   * - spread of the late arrivals
     - 0.136 ns
     - 0.030 ns
   * - skew among the partition pins with OCV (``make clock-tree``)
     - 0.227 ns
     - 0.120 ns
   * - insertion, block pin to any core sink
     - 3.114 ns
     - 3.164 ns
   * - skew across ``clk_core``
     - 0.550 ns
     - 0.654 ns
   * - top hold in ``shift``, fast corner (sign-off)
     - +0.030 ns
     - +0.055 ns

The worst hold path of the top in ``shift`` at the fast corner runs from
``u_rec_fifo/write_gray[6]`` to ``u_rec_fifo/u_sync_write_pointer/stage1[6]``, a
Gray pointer bit into its synchroniser, both on ``clk_scan``. The skew across
``clk_core`` is set by the lockup latch ``scan_lockup_8_1`` (late) against the
enable flop of partition 2's gate (early). Its growth from release 1.0 was not
traced further.

Hand-off
--------

The hand-off SDC of each level and mode is the flow's SDC with every
mean-arrival budget resolved to a number on the routed layout, so it reads with
the netlist alone. The top's timing models are written for ``shift`` as well as
``func``, one OpenROAD session per mode and corner. Synthesis renames the record
FIFO wire that Yosys had named after an inlined function, so no net of the
hand-off lacks parasitics. ``make handoff-check`` loads only the hand-off files
and the kit's libraries in a fresh OpenSTA per level, mode and corner.

.. list-table:: ``make handoff-check`` in the release run
   :header-rows: 1

   * - Level
     - Sessions
     - Arcs compared per session
     - Misses
   * - ``puli_grid``
     - ``func`` and ``shift`` at three corners
     - 470 in ``func`` (the partition has no ``shift`` model)
     - 0
   * - ``puli_csa``
     - ``func`` and ``shift`` at three corners
     - 773 in ``func``, 772 in ``shift``
     - 0

No constraint matched nothing, no loaded net lacked parasitics and no endpoint
was unconstrained. The worst model arc lay 0.0107 ns from the netlist
(``scan_out[1]``, clock to output at the fast corner) against its tolerance of
0.1005 ns, and every input setup and hold arc within 0.0001 ns. The check
failed in 8 of 12 sessions on a hand-off broken in four places (an SDC port
that does not exist, a SPEF without one net, a timing arc moved by 0.1 ns and a
``shift`` SDC that left ``rec_ready`` unconstrained).
