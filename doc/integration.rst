Integration notes
=================

Puli-CSA is delivered as one hard block, ``puli_csa``, of 5,945.28 x 1,319.22 um
in IHP SG13G2. It holds the grid partition ``puli_grid`` four times, two FIFO
SRAMs and the top logic, routes signals on Metal2 to Metal5 and takes its
supply on TopMetal2. You connect it to the acquisition front end, the pulser,
the DMA, the AHB-Lite fabric and the two encoders, and clock it from the SoC
PLL, the front end's ADC clock and the fabric clock. Ports, formats and
registers are specified in ``interface.rst``.

The figures on this page were read by ``make handoff`` in the release run of
release 1.4, on the layouts of commit eae8f28 (both levels laid out by
``make route``), unless another command is named.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Edge, layer
     - Mode
   * - ``clk_core``
     - 120 MHz
     - SoC PLL
     - north, middle, Metal4
     - ``func``
   * - ``clk_acq``
     - up to 100 MHz
     - front-end ADC clock
     - west, Metal3
     - ``func``
   * - ``clk_fab``
     - up to 50 MHz
     - AHB-Lite fabric clock
     - north, Metal2
     - ``func``
   * - ``clk_scan``
     - up to 25 MHz
     - tester
     - north, Metal2
     - ``shift``

The three functional clocks are asynchronous to each other, and the block makes
no assumption on their phase. Each passes a clock mux at its root that selects
``clk_scan`` when ``test_mode`` is 1. In the functional configuration you can
tie ``clk_scan`` low.

``clk_core`` runs as a trunk on wide Metal5 to five regional clock gates, one
for the dispatch region and one for each partition, and to an ungated branch
for the encoders, the fire logic and the gate enables. The block opens and
closes the gates itself, so the SoC sees one clock pin.

Latency to balance against
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's registers take each clock some nanoseconds after its pin. Balance
your tree so that the clock reaches the block's pin earlier than your own
registers by the latency below. The port budgets further down then count from
your registers' clock edge. The Liberty models carry this latency as a range,
the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, for
your clock tree to balance against. Their setup, hold and clock-to-output arcs
count from the clock pin and hold the latency already.

.. list-table:: Clock latency from the block pin in ns
   :header-rows: 1

   * - Clock pin
     - Mean at the top's registers, slow
     - Mean at the top's registers, fast
     - Liberty min / max, slow
     - Liberty min / max, typical
     - Liberty min / max, fast
   * - ``clk_core``
     - 3.038
     - 1.353
     - 1.607 / 3.236
     - 1.744 / 2.088
     - 1.180 / 1.459
   * - ``clk_acq``
     - 2.867
     - 1.184
     - 2.435 / 2.532
     - 1.546 / 1.616
     - 1.056 / 1.108
   * - ``clk_fab``
     - 2.288
     - 0.967
     - 2.174 / 2.196
     - 1.371 / 1.390
     - 0.927 / 0.944
   * - ``clk_scan`` (``shift``)
     - 3.248
     - 1.434
     - 1.751 / 3.381
     - 1.831 / 2.174
     - 1.237 / 1.516

The means come from the trunk latency report and cover the top's own
registers, not those inside the partitions or the SRAMs. They count the 5%
early and late derates. The Liberty values are the rising edge in
``puli_csa_{slow,typ,fast}.lib``, and for ``clk_scan`` in
``puli_csa_shift_{slow,typ,fast}.lib``. They are nominal, like every arc of
the models (see Timing models).

Trunk taps
~~~~~~~~~~

The trunk report (``puli_csa_trunk_latency.rpt``) gives, for every tap, the
latency of the rising edge from the clock pin to the tap's input, early and
late. Partition taps are named after the partition that their gate drives.
Behind the dispatch gate, an H-tree of its own ends in four taps,
``dispatch_0`` to ``dispatch_3``, one above each partition. The ungated branch
leaves the trunk at six taps, numbered from west to east: ``ungated_0`` under
the west FIFO bank (15 clock pins: the encoder synchronisers and the fire
output stage), ``ungated_1`` under the east FIFO bank (21 pins: the record
FIFO's ungated registers), ``ungated_2`` and ``ungated_3`` above partitions 1
and 2 (three and two gate enable registers, and the core reset synchroniser at
``ungated_2``), and ``ungated_4`` and ``ungated_5`` above partition 3 at the
east end (91 and 108 pins: the encoder and fire logic and the register
bridge's ungated side).

.. list-table:: Source to tap input in ns, early / late
   :header-rows: 1

   * - Tap
     - ``func``, slow
     - ``func``, fast
     - ``shift``, slow
     - ``shift``, fast
   * - ``u_grid0``
     - 1.174 / 1.298
     - 0.518 / 0.573
     - 1.375 / 1.520
     - 0.596 / 0.659
   * - ``u_grid1``
     - 1.171 / 1.295
     - 0.516 / 0.571
     - 1.372 / 1.517
     - 0.594 / 0.657
   * - ``u_grid2``
     - 1.147 / 1.268
     - 0.507 / 0.560
     - 1.347 / 1.490
     - 0.584 / 0.646
   * - ``u_grid3``
     - 1.161 / 1.284
     - 0.517 / 0.572
     - 1.362 / 1.506
     - 0.595 / 0.658
   * - ``dispatch``
     - 0.926 / 1.024
     - 0.376 / 0.416
     - 1.127 / 1.246
     - 0.454 / 0.502
   * - ``dispatch_0``
     - 1.917 / 2.120
     - 0.830 / 0.918
     - 2.118 / 2.341
     - 0.908 / 1.004
   * - ``dispatch_1``
     - 1.936 / 2.141
     - 0.845 / 0.934
     - 2.137 / 2.362
     - 0.923 / 1.020
   * - ``dispatch_2``
     - 2.002 / 2.213
     - 0.894 / 0.989
     - 2.202 / 2.435
     - 0.972 / 1.075
   * - ``dispatch_3``
     - 2.059 / 2.277
     - 0.939 / 1.038
     - 2.260 / 2.499
     - 1.016 / 1.124
   * - ``ungated_0``
     - 1.467 / 1.622
     - 0.703 / 0.777
     - 1.667 / 1.844
     - 0.780 / 0.863
   * - ``ungated_1``
     - 1.178 / 1.302
     - 0.548 / 0.606
     - 1.378 / 1.524
     - 0.626 / 0.692
   * - ``ungated_2``
     - 1.009 / 1.115
     - 0.439 / 0.485
     - 1.209 / 1.337
     - 0.517 / 0.571
   * - ``ungated_3``
     - 1.040 / 1.150
     - 0.453 / 0.500
     - 1.240 / 1.371
     - 0.530 / 0.586
   * - ``ungated_4``
     - 1.238 / 1.368
     - 0.582 / 0.644
     - 1.438 / 1.590
     - 0.660 / 0.730
   * - ``ungated_5``
     - 1.415 / 1.565
     - 0.667 / 0.737
     - 1.616 / 1.787
     - 0.745 / 0.823

.. list-table:: Arrival at the partition clock pins in ns, early / late
   :header-rows: 1

   * - Pin
     - ``func``, slow
     - ``func``, fast
     - ``shift``, slow
     - ``shift``, fast
   * - ``u_grid0/clk_core``
     - 1.555 / 1.720
     - 0.676 / 0.747
     - 1.756 / 1.941
     - 0.753 / 0.833
   * - ``u_grid1/clk_core``
     - 1.573 / 1.739
     - 0.679 / 0.751
     - 1.773 / 1.961
     - 0.757 / 0.837
   * - ``u_grid2/clk_core``
     - 1.549 / 1.712
     - 0.667 / 0.738
     - 1.749 / 1.934
     - 0.745 / 0.824
   * - ``u_grid3/clk_core``
     - 1.621 / 1.792
     - 0.699 / 0.773
     - 1.822 / 2.014
     - 0.777 / 0.859

In ``shift`` the times count from the ``clk_scan`` pin. Inside each partition
the clock takes at most 1.64 ns more to its registers and SRAMs at the slow
corner (``make clock-tree``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Assertion
     - Release
   * - ``rst_core_n``
     - the longer of 120 ns and four ``clk_fab`` cycles
     - asynchronous
     - any time, synchronised inside to ``clk_core`` and, for the FIFO's write
       side, to ``clk_acq``
   * - ``rst_acq_n``
     - 120 ns
     - asynchronous
     - any time, synchronised inside to ``clk_acq`` and ``clk_core``
   * - ``rst_fab_n``
     - 120 ns
     - asynchronous
     - in step with ``clk_fab`` (AHB-Lite HRESETn), 9 ns budget

Keep all three functional clocks running while any reset is low. Each reset
clears the halves of the crossings that face it in the other domains through
synchronisers, and each minimum low time covers the slowest of them with
margin. The slowest is the ``clk_fab`` synchroniser of the core reset, which
takes up to three ``clk_fab`` cycles. The resets need no order, alone or
together, because no port accepts a transfer while the logic behind it is in
reset: ``rec_ready`` stays low until both FIFO halves are out of reset,
``drain_valid`` and ``fire_pulse`` stay low while the core is in reset, and an
AHB access to a register during a core reset ends with an ERROR response. The
core and acquisition logic leave reset two to three clock edges after their pin
rises.

After ``rst_core_n`` rises the partitions clear their SRAMs for 512 core cycles
(4.3 us). Records sent meanwhile wait in the FIFO. What a reset of one domain
alone does to traffic in flight is given in ``interface.rst``.

In ``shift`` every reset synchroniser passes its pin straight through. Hold
the three reset pins high for the whole shift.

Programming
-----------

1. Release the resets and wait 4.3 us for the partitions to clear. Read ``ID``
   (0x000, 0x5055_4C49) to check the bus path.
2. Write ``GAIN[0]`` to ``GAIN[63]`` (0x100 to 0x1FC), ``PITCH``, ``BACKLASH``
   and ``FILTER``.
3. Write ``COLUMNS`` with the number of beams in use and ``DISTANCE`` with the
   close distance. Bit 0 of ``DISTANCE`` always reads 1.
4. Start the scan. Rows drain on their own as the scan moves away from them.
5. At the end of a scan line write ``FLUSH``, wait for ``STATUS.flush_busy`` to
   fall, and then for the last row to arrive at the DMA.
6. Read ``STATUS`` for ``overrun`` and the encoder errors, and ``DROPPED``,
   and clear them.

``FIRE_CONTROL`` (0x02C) stops the pulser without stopping the encoders. Write
0 before a homing or jogging move, so that the scan position stays true while
nothing fires, and 0x1 again before the scan. Write 0x3 for a unidirectional
raster, in which only forward moves fire and the return stroke, with its
backlash, stays out of the image. The register resets to 0x1, so software that
never writes it sees every crossing fire. Release 1.1 has no such register and
answers 0x02C with an ERROR response, which software can use to tell the two
apart.

Change ``COLUMNS`` only between scans. The block flushes and holds records
while it applies a new value, so a change during a scan costs throughput but
loses no data. Every register access crosses into ``clk_core``, so the slave
adds wait states to each transfer.

Keep ``drain_ready`` high for the full record rate. A stalled DMA backs up the
partitions, then dispatch, then the FIFO, and finally ``rec_ready``. Fires go
on during a stall, and a stall long enough for the row tag to wrap is reported
by ``STATUS.overrun`` and the header's overrun flag.

Port budgets
------------

A budget is the external delay that the constraints allow at a port, counted
from the mean clock arrival at the block's port registers (the latency table
above). On an input it is the time your side may take from its clock edge to
the block's pin, and on an output the time your side needs from the pin,
setup included. The block keeps the rest of the period less the clock's setup
uncertainty. Hold is budgeted at 0 ns both ways: your inputs must not change
before the block's registers take the edge, and the block's outputs do not
change before it.

.. list-table:: Port budgets in ``func`` (``puli_csa_func.sdc``, ``signoff/puli_csa.limits.toml``)
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Your side
     - Block side
   * - ``rec_valid``, ``rec_data[63:0]``
     - ``clk_acq``
     - in
     - 4.5 ns
     - 5.2 ns
   * - ``rec_ready``
     - ``clk_acq``
     - out
     - 5.0 ns
     - 4.7 ns
   * - ``fire_pulse``, ``fire_row[5:0]``
     - ``clk_core``
     - out
     - 3.3 ns
     - 4.783 ns
   * - ``drain_valid``, ``drain_data[63:0]``, ``drain_last``
     - ``clk_core``
     - out
     - 4.2 ns
     - 3.883 ns
   * - ``drain_ready``
     - ``clk_core``
     - in
     - 4.2 ns
     - 3.883 ns
   * - ``ahb_*`` inputs, ``rst_fab_n``
     - ``clk_fab``
     - in
     - 9.0 ns
     - 10.4 ns
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``clk_fab``
     - out
     - 9.0 ns
     - 10.4 ns
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``clk_core``
     - in, out
     - 2.0 ns
     - 6.083 ns
   * - ``enc_*``, ``rst_core_n``, ``rst_acq_n``
     - asynchronous
     - in
     - none
     - 8 ns to the first synchroniser stage

.. list-table:: Port budgets in ``shift`` (``puli_csa_shift.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Your side
     - Block side
   * - ``scan_in[11:0]``
     - ``clk_scan``
     - in
     - 10.0 ns
     - 28.8 ns
   * - ``scan_out[11:0]``
     - ``clk_scan``
     - out
     - 10.0 ns
     - 28.8 ns

In ``shift`` the other functional pins are driven and strobed on ``clk_scan``
with 10 ns each way, and no output is observed. The constraints take every
input as driven by ``sg13g2_buf_2`` and every output as loaded by 15 fF. All
budgets were met at sign-off (``signoff run signoff/puli_csa.toml
--release`` in the release run of release 1.4, timing in both modes).

Timing models
-------------

``puli_csa_{slow,typ,fast}.lib`` model the block in ``func`` and
``puli_csa_shift_{slow,typ,fast}.lib`` in ``shift``. Each was written by
``write_timing_model`` in an OpenROAD session of its own, which loaded one
corner's libraries and parasitics and one mode's constraints on the routed top
(``flow/block_views.tcl``). The cell is ``puli_csa`` in both modes, so you load
the library of the mode that you time. The models give setup and hold arcs of
every input, clock-to-output arcs of every output and the clock tree latency
of each clock pin. In the ``shift`` models every arc refers to ``clk_scan``.

The arcs are nominal, because ``write_timing_model`` leaves out the
constraints' derates and clock uncertainty. Apply your own when you time the
block as a cell. The capacitance of each output pin is the block's own wire
from its output buffer to the pin, and the clock-to-output tables are indexed
by the total capacitance of the pin's net, that wire included. Your timer must
therefore add the pin's capacitance to the load, as OpenSTA does. Without
it, clock-to-output reads up to 0.22 ns early at the slow corner
(``scan_out[5]``).

The models leave out:

- every path inside the block, which the block's own sign-off covers, and the
  paths inside the partitions, which the top sees only through the partition
  models (``puli_grid_*.lib``, built the same way in ``func``),
- the driving cell. The arcs are written for a sharp edge at every pin, so a
  setup or hold value does not change with the slew at the pin, and your
  driver's delay is your own,
- the asynchronous pins. In ``func`` the 8 ns bound on ``enc_*``,
  ``rst_core_n`` and ``rst_acq_n`` appears as setup arcs against ``clk_core``
  and ``clk_acq``, and you can cut them in your constraints.

In ``shift`` the top is timed with the same partition models,
``puli_grid/puli_grid_{slow,typ,fast}.lib``, since one model per corner serves
both modes. The top's flops and the four partitions all take ``clk_scan`` in
``shift``, so that timing uses the setup and hold arcs of ``scan_in[1:0]`` and
of the functional inputs and the clock-to-output arcs of ``scan_out[1:0]`` and
of the functional outputs, all against the partition's ``clk_core`` pin.
``scan_en`` and ``rst_n`` are held at 1 in ``shift``, so none of their arcs is
used, and the models give ``rst_n`` arcs for ``func`` alone. ``test_mode`` does
not reach the partition. Compared as ``make handoff-check`` compares a model,
with ``puli_grid_shift.sdc`` on the partition's netlist of release 1.1, every
other arc agreed within 4.1 ps (``scan_out[0]`` at the slow corner) and the
``scan_in`` arcs agreed exactly. The hand-off therefore holds no partition
model for ``shift``, and its ``shift`` models are the block's,
``puli_csa/puli_csa_shift_{slow,typ,fast}.lib``.

The SPEF of each corner is one extraction of the routed layout with the
capacitance scaled to the kit's spread (``*C_UNIT`` 1.12 pF at the slow corner,
0.88 pF at the fast one). Its divider is ``|``, because the netlist is flat and
its names keep the ``/`` of the RTL hierarchy.

The SDC files are the flow's constraints with every port budget resolved to a
number on the routed layout, so that they read with nothing beside the
netlist. The flow counts each budget from the mean arrival of its clock at the
port registers. In the hand-off copy an input delay is the budget plus that
mean and an output delay the budget less the mean, taken at the slow corner
for ``-max`` and at the fast corner for ``-min``, where the sign-off times setup
and hold. A comment above each delay names its budget and the mean, and the
file lists the means at all three corners. The copies propagate the clocks,
since the numbers hold only for the routed trees. To time another pairing of
check and corner, resolve the budgets again with that corner's mean. With the
fast corner's ``-min`` numbers, hold at the slow corner reads pessimistic by
the difference of the two means (1.3 to 1.8 ns), and on the release 1.0
layout the top's inputs then show hold slack down to -0.977 ns in OpenSTA.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/`` and lists them
in ``build/handoff/MANIFEST`` with their size, their SHA-256 and the commit
they were built from, marked dirty when the working tree was. It fails when a
file is missing or empty, or when the folder holds a file that it does not
list.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``puli_csa/puli_csa.gds``, ``puli_grid/puli_grid.gds``
     - layout of each level. The top's stream holds the partition, the SRAMs
       and the standard cells as well.
     - ``make route``
   * - ``puli_csa/puli_csa.v``, ``puli_grid/puli_grid.v``
     - final netlist of each level, without fill cells
     - ``make route``
   * - ``puli_csa/puli_csa_{slow,typ,fast}.spef``, ``puli_grid/puli_grid_{slow,typ,fast}.spef``
     - extracted parasitics of each level per corner
     - ``make route``
   * - ``puli_csa/puli_csa_{func,shift}.sdc``, ``puli_grid/puli_grid_{func,shift}.sdc``
     - constraints of each mode, with each port budget resolved on the routed
       layout
     - ``make handoff`` (``scripts/handoff_sdc.tcl``)
   * - ``puli_grid/puli_grid.lef``, ``puli_grid/puli_grid_{slow,typ,fast}.lib``
     - the partition's abstract and timing models, those the top was built
       and signed off with
     - ``make route`` (``flow/views.tcl``)
   * - ``puli_csa/puli_csa.lef``, ``puli_csa/puli_csa_{slow,typ,fast}.lib``,
       ``puli_csa/puli_csa_shift_{slow,typ,fast}.lib``
     - the block's abstract and timing models for the SoC, in ``func`` and
       ``shift``
     - ``make handoff`` (``flow/block_views.tcl``)
   * - ``puli_csa/puli_csa_trunk_latency.rpt``
     - trunk latency per tap, partition pin arrivals and mean register
       latency, per mode at the slow and fast corners
     - ``make handoff`` (``scripts/trunk_latency.tcl``)

The block's abstract is a full obstruction of Metal1 to TopMetal2 over the
outline, with the signal pins on the edges and the ``VDD`` and ``VSS`` pins on
its TopMetal2 straps.

To rebuild them, run ``make signoff`` and then ``make handoff`` in a clean
checkout. ``make handoff`` depends on the routed levels as ``make signoff``
does, so after a sign-off it starts no flow stage, and in a checkout without
layouts it builds them first. ``make handoff HANDOFF_LEVELS=`` leaves that
dependency out and only reads layouts that stand. In the release run of
release 1.4 ``make handoff`` took 533 s with its fifteen OpenROAD sessions run
one at a time beside the project checks, and started no flow stage, and
``make handoff-check`` 119 s.

Checking the hand-off
---------------------

``make handoff-check`` loads the hand-off as you will. A fresh OpenSTA session
for each level, mode and corner reads the kit's standard-cell and SRAM Liberty
files of that corner, the partition's model (at the top), the netlist, the
mode's SDC, the corner's SPEF and the timing model of that mode and corner, and
nothing else. The partition has no ``shift`` model, so its ``shift`` sessions
skip the comparison of models. A session fails when

- a constraint matches nothing,
- a net with a load has no parasitics, or parasitics for part of its pins,
- an endpoint is unconstrained (one that only ``set_max_delay`` times counts as
  constrained),
- an arc of the timing model differs from the same port timed on the netlist
  by more than the arc's tolerance,
- it prints any warning or error, or does not run to its end.

For the comparison, each session times the netlist under the conditions of the
model: without driving cells, derates and clock uncertainty, with a zero delay
on each port against the clock of the model's arc, and with the SDC's 15 fF on
each output. An input's setup or hold is then the data delay to the register
with the library check, less the clock delay to that register, and an output's
delay is its arrival after the clock edge. The model is read as a timer reads
it, each output table at 15 fF plus the pin's capacitance, by linear
interpolation.

The tolerance of an arc follows from what the model simplifies, since both
sides are timed by one timer on the same parasitics. The model lumps each
output's port net into the pin's capacitance, which drops the wire delay from
the output buffer to the pin, and a timer interpolates its tables linearly. An
output arc is therefore allowed its wire delay, measured on the netlist, and
the interpolation error that the curvature of its table gives at the load.
Every arc is allowed 2 ps more, above the largest difference of arcs that have
neither simplification (1.6 ps, the recovery arcs of ``rst_core_n`` and
``rst_acq_n`` at the slow corner).

In the release run of release 1.4 all twelve sessions passed. No constraint
matched nothing, every loaded net was annotated and no endpoint was
unconstrained. On the hand-off of release 1.0, written again with the same
scripts, they passed as well, with the recovery arcs of ``rst_core_n`` and
``rst_acq_n`` 1.6 ps apart.

.. list-table:: Worst differences between the models and the netlists, release 1.4
   :header-rows: 1

   * - Arc
     - Arcs compared
     - Worst difference, model less netlist
     - Tolerance of that arc
     - Where
   * - input setup
     - 1,620 at the top, 495 in the partition
     - below 0.0001 ns
     - 0.0020 ns
     - every level, mode and corner
   * - input hold
     - 1,575 at the top, 495 in the partition
     - below 0.0001 ns
     - 0.0020 ns
     - every level, mode and corner
   * - clock-to-output
     - 1,440 at the top, 420 in the partition
     - -0.0054 ns
     - 0.0919 ns
     - ``scan_out[1]``, top, ``shift``, typical

Test
----

In scan shift set ``test_mode`` and ``scan_en`` to 1 and clock ``clk_scan``.
The block has twelve chains: ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` are
the two chains of partition k, and bits 8 to 11 are the top's chains. Every
chain shifts on the rising edge. ``make scan-sim SCAN_STAGE=6_final`` shifts
0s and 1s through every chain of the final netlists.

Known limits
------------

- The partition model gives the partition's internal clock latency as one
  value, written with a sharp edge at its clock pin. The top drives each
  partition clock pin through a buffer with 0.074 to 0.083 ns of slew at the
  slow corner (trunk report), so the model reads a little early. Flat timing
  (``make flat-timing``) meets setup by +0.020 ns in ``func`` at the slow
  corner, on a path inside a partition.
- The ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk_core`` in
  the block's models are 1.607 and 3.236 ns at the slow corner, while the
  top's own registers take ``clk_core`` 3.038 ns after the pin on average and
  the partition pins 1.71 to 1.79 ns. The models give ``clk_acq`` 2.435 to
  2.532 ns against a mean of 2.867 ns at its registers, and ``clk_fab`` 2.174
  to 2.196 ns against 2.288 ns. Balance each clock against the trunk report's
  mean.
- Hold margins at the fast corner are small: +0.050 ns at the top in both
  modes and +0.027 ns in the partition in ``func``.
