Puli-CSA implementation plan
============================

Puli-CSA is the C-scan grid accumulator of a portable phased-array ultrasonic
flaw detector. It keeps, for each of 64 columns (beams) by 64 rows (scan-axis
grid lines), the largest gate A echo and the first gate B arrival, and sends
each finished row to the DMA. It is built in IHP SG13G2 as one grid partition
(``puli_grid``), hardened once and placed four times, and a top level
(``puli_csa``) that holds the record FIFO, the gain, dispatch, the drain merge,
the encoders and fire logic, the registers and the clock structure. Ports,
formats and registers are given in the interface page. This page gives the
structure, the clocking, the floorplan and the budgets behind them.

Data flow
---------

Records arrive on ``clk_acq`` at up to one per cycle (100 M records/s) and
cross into ``clk_core`` (120 MHz) through a 256-entry FIFO held in two
``RM_IHPSG13_2P_256x32`` SRAMs. The read side prefetches, so dispatch sees one
record per core cycle. ``csa_gain`` scales both amplitudes in three pipeline
stages, and ``csa_dispatch`` tracks open rows, issues close tokens and routes
each record to the partition that owns its column. Each partition queues
records and tokens (``QUEUE_DEPTH`` entries), updates its two grids in a
read-modify-write pipeline, and drains closed rows into a four-entry buffer.
``csa_drain_merge`` sends a header and then the column beats of partitions 0 to
3 in order.

A flush or a column change closes the open rows once the records that the FIFO
held at its write have passed dispatch, so the FIFO issues a close token at the
write pointer of each such write. Writes can come faster than the records ahead
of them drain, and every write keeps its mark, so ``csa_flush_marks`` holds one
mark bit for each FIFO position beyond the issue pointer (256) and one for the
issue pointer itself. Writes at one write pointer share a token. The bits cost
2,172 cells (34,025 um2 with scan flops) at synthesis, which sit in flops
because the block has no SRAM to spare. Only one column change runs at a time,
so a single position register carries the columns flag.

.. list-table:: Rate budget at ``N`` active columns
   :header-rows: 1

   * - Resource
     - Work per row
     - Cycles per row at full rate
   * - record FIFO read, gain
     - N records
     - 1.2 N core cycles
   * - dispatch
     - N records and one close token
     - 1.2 N core cycles
   * - drain merge
     - one header and N beats
     - 1.2 N core cycles
   * - partition pipeline
     - at most 16 records, reads of the drain on the other bank
     - 1.2 N core cycles

Dispatch and the merge each need N + 1 cycles for a row that the front end
delivers in 1.2 N core cycles, so the block runs at the full record rate for
N of 5 or more, and at N = 5 neither may lose a single cycle. Below five
columns the drain port limits the rate, which is the expected behaviour. The
partition queue only absorbs bursts, since a partition retires one record per
core cycle.

Partition pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - queue head to port A address, bank and forwarding matches
   * - S1
     - SRAM read, ``A_DOUT`` captured with no logic in front
   * - S2
     - forwarding mux and compare-and-select for both grids
   * - S3
     - result to port B
   * - S4, S5
     - the two results written before

A read misses the writes of the three records ahead of it, because the third
write lands on the same clock edge as the read. S2 therefore takes the nearest
of S3, S4 and S5 whose bank and address match. The drain uses the same stage
offsets on the bank of its row, so the update and the drain meet only when both
issue to one bank in one cycle.

Forwarding proof
~~~~~~~~~~~~~~~~

The forwarding logic is proved with SBY against a plain read-modify-write
memory that applies every record and every drain clear in issue order. You run
it with ``make formal``, which fails on any failed, unknown or timed-out task.
The harness (``formal/grid_rmw_check.sv``) contains ``grid_rmw``, its four
``grid_sram`` wrappers and a model of the SRAM macro (``formal/sram_model.v``).
Records and drain reads are free inputs in every cycle. The harness checks
that the two lanes never issue to one bank in one cycle, that every update
write and clear leaves S3 with its own bank and address, that every drained
word leaves S2 with its own last flag, and that the 64-bit data of every update
write and drained word on the tracked cell match the plain memory.

.. list-table:: Harness against the partition
   :header-rows: 1

   * - Item
     - Partition
     - Harness
   * - Cells
     - 1,024 per grid, two banks of 512
     - one tracked cell, any of the 1,024, chosen by the solver and held for
       the run. Every other SRAM read returns an arbitrary word.
   * - Record fields
     - 72 bits
     - 72 bits, unconstrained
   * - Drain inputs
     - addresses of the closed row from ``grid_drain``
     - bank, address, ``drain_last``, ``drain_active`` and ``drain_row`` free
       and unrelated
   * - SRAM read of a word written on the same edge
     - never used, S5 forwards instead
     - an arbitrary word
   * - Start
     - reset, then ``grid_init`` clears every word
     - one reset cycle, every word cleared, no issue during reset

``grid_queue``, ``grid_init`` and ``grid_drain`` are not in the harness,
``scan_en`` is held low, and reset in mid-traffic is not covered.

The reduction keeps every forwarding hazard. The tracked cell is free, so the
proof holds for each cell. Ops on other cells still issue and fill S3 to S5,
and their full 10-bit keys are compared, so a wrong forward from another cell
brings an arbitrary word to the tracked cell and fails the check. Because
every input is free in every cycle, the traces include a second op on one cell
at distance 1, 2 and 3 (forwarded from S3, S4 and S5) and at 4 or more (read
from the SRAM), runs of back-to-back ops on one cell, drains after records and
after drains, and ops on other cells of the same bank in between. Note that a
record waits at least four cycles behind a clear of its row (``row_draining``),
so clears reach records only from the SRAM. The pipeline never stalls after
issue. A hold at S0 (bank conflict, row draining) only leaves a bubble, and the
free ``record_valid`` gives every pattern of bubbles.

The proof is the temporal induction of the slides "Formal Verification with
Yosys-SMTBMC" (section "Temporal Induction"), run with smtbmc and Z3 at depth
8. It consists of a bounded check of the first eight cycles from reset and an
induction step of eight cycles from any state that meets the assertions.
Induction needs one added assertion, which is itself proved: the tracked word
in each SRAM model equals the plain memory's word, since otherwise an induction
trace could start with the two apart. The step closes at length 6. At depth 5
it fails on the drained word and the result is UNKNOWN, which fails
``make formal``.

.. list-table:: Proof results (``make formal``, ``make formal-fault``, two cores)
   :header-rows: 1

   * - Task
     - Method
     - Result
     - Run time
   * - ``prove``
     - k-induction, ``smtbmc --nomem z3``, depth 8
     - PASS, induction closes at length 6
     - 7 s
   * - ``cover``
     - ``smtbmc --nomem z3``, depth 10
     - 6 of 6 goals reached
     - under 1 s
   * - ``fault``
     - as ``prove``, on each patched copy
     - 4 of 4 faults caught
     - 7 s

``make formal-fault`` copies ``rtl/grid_rmw.v`` to ``build/formal/fault``,
applies each patch in ``tests/cases/forwarding_faults`` and runs the proof with
``expect fail``. It passes only when every copy fails the proof.

.. list-table:: Fault patches
   :header-rows: 1

   * - Patch
     - Fault
     - Counterexample from reset
   * - ``distance3``
     - no forward from S5, both lanes
     - update data, step 7
   * - ``drain_distance1``
     - the drain misses the record in S3
     - drained word, step 5
   * - ``key_width``
     - the record lane compares keys without address bit 8
     - update data, step 5
   * - ``priority``
     - S4 is taken over S3 when both match
     - drained word, step 6

Encoders and fire
~~~~~~~~~~~~~~~~~

The encoder inputs enter on the south edge at the west margin and the fire
trigger leaves on the west edge, while the registers that configure the
encoders and the fire logic, and the fire-position table that the fire logic
writes, lie in the east half of the strip. The encoder synchronisers and an
output stage of the fire trigger (``fire_pulse``, ``fire_row``) stand at the
west end beside their pins, so that no asynchronous input and no trigger
crosses the strip after its last flop. The filters, the quadrature decode, the
backlash correction, the grid-line logic and the fire holding register lie
between, where the timing-driven placer puts them.

Every signal between those parts and the rest of the strip leaves a flop and
reaches a flop, with at most a comparator or an OR gate at the far end, so
that it can run the length of the strip in one cycle.

.. list-table:: Signals of the encoders and fire logic that cross the strip
   :header-rows: 1

   * - Signal
     - From
     - To
   * - filter length, backlash, pitch
     - registers
     - a copy beside each encoder and beside the fire logic, taken every core
       cycle
   * - row tag, ``line``, ``index``, lost flag
     - fire holding register
     - a write stage at the table in the drain merge
   * - ``line``, ``phase``, ``index``
     - fire logic and index encoder
     - register read multiplexer
   * - encoder errors, holding register's wake
     - encoder and fire flops
     - status flags and the dispatch enable
   * - synchronised encoder inputs
     - synchronisers at the west end
     - glitch filters
   * - ``fire_pulse``, ``fire_row``
     - fire logic
     - output stage at the west end

The copies make a new setting act one core cycle after the register takes it,
and the write stage makes the table take a fire three core edges after the
holding register. The holding register is pending for the two cycles after the
fire (F), so its wake opens the dispatch gate for edges F+2 and F+3. Its
one-cycle write strobe loads the stage at F+2 only, and the stage writes the
table at F+3. The stage's own valid bit is a demand too, which only adds an
idle edge. An encoder error is held until an open dispatch edge takes it into
``STATUS``. The output stage adds one cycle to the encoder-to-fire path, which
takes ``L + 5`` cycles at most. The outcome of a fire that meets the close of
its row, of fires in consecutive cycles and of settings written while the scan
moves is given in the interface page.

The register read multiplexer is the one place where a long wire meets more
than a gate. ``line``, ``phase`` and ``index`` pass about five levels of the
multiplexer after up to 5.7 mm of wire, about 2.5 ns of 8.08 ns at the slow
corner, so they are not copied.

The whole unit was first meant to stand at the west end. Fenced there through
global placement, its 140 nets to the registers and the table overflowed the
band under the FIFO banks at global routing (12,429 overflows, against none in
release 1.0), and the copies and the write stage, which let it stand anywhere
along the strip, are kept for the day that band is widened. The run record of
release 1.1 in ``runs/`` gives the attempts.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Mode
   * - ``clk_core``
     - 8.333 ns
     - 0.25 / 0.05 ns
     - func
   * - ``clk_acq``
     - 10 ns
     - 0.30 / 0.05 ns
     - func
   * - ``clk_fab``
     - 20 ns
     - 0.60 / 0.05 ns
     - func
   * - ``clk_scan``
     - 40 ns
     - 1.20 / 0.05 ns
     - shift

Each functional clock passes a clock mux at its root that selects
``clk_scan`` in ``shift``. ``clk_core`` enters at the middle of the north edge
and runs as a balanced trunk on wide Metal5 along the top strip to five
regional gates (``sg13g2_slgcp_1``): one above the pin corridor of each
partition and one for the dispatch region. A sixth, ungated branch clocks the
encoders, the fire logic, the five enable flops, the synchronisers that wake a
region and the core reset synchroniser.

Each partition gate drives its partition's clock pin through an
``sg13g2_buf_8`` in the row next to the pin, with the gate against it in the
same row, both fixed before the cells around them are legalized. The
partition's clock input carries about 70 fF of its own wire to the root of its
tree. Driven by the gate alone, the pin saw a 0.48 ns edge, and since the
partition's timing view is written for a sharp edge at the pin, the top read
the partition's outputs 0.18 ns earlier than flat timing did. With the buffer
the pins see 0.08 to 0.09 ns.

The partition corridors lie 1,481 um apart, so an H-tree from the die centre
splits once at about 1,480 um to each side and again at about 740 um, which
gives every partition tap the same 2.2 mm of trunk and four cells ahead of its
gate. The root mux drives two ``sg13g2_buf_16`` centre buffers. One feeds only
the H-tree, so that nothing else loads its arms. The other feeds the dispatch
gate and the ungated branch. The last buffer of the dispatch and ungated paths
is sized so that they arrive with the partition gates.

The dispatch region spans the whole strip, so its registers are split into four
groups, each pin going to the group of the nearest partition tap. The dispatch
gate stands midway between the group centres and drives a second H-tree on the
same Metal5 rule: a root buffer beside the gate, two arms with a repeater at
their middle, and a tap buffer at the centre of each group, about 740 um from
its branch point. One tree over the whole strip had hung a leaf 3 mm from its
parent, which made the west FIFO bank's read clock 0.9 ns later after routing
than the estimate and broke the skew target. The ungated registers form groups
no wider than half the partition pitch along the strip, each with its own tap
and chain, because one tree over pins 2.7 mm apart ran a 1.1 mm leaf wire to a
gate enable flop and broke the clock-pin slew limit there. A side buffer feeds
at most three chains. After the tree is built below the taps, delay cells balance
the dispatch and ungated leaves against the partitions' internal latency,
which the trunk reads from the partition's timing view. A branch whose own tree
is deeper than the partitions' would get instead the
last trunk buffer that brings the mean of its sinks nearest that latency.

The trunk's Metal5 is 0.8 um wide with double spacing. Its drops to the cell
pins keep the layers' own width and spacing, since wider Metal4 drops left the
router unable to reach small Metal1 clock pins. A diode stands beside every
trunk load, because a long wide wire into one gate breaks the antenna ratio and
the trunk's nets are closed to the router's antenna repair.

In ``shift`` all three trees run from ``clk_scan``, so every path between them is
timed for hold and every port register is held to one mean arrival. Each root
mux stands at its own tree, so ``clk_scan`` reaches the ``clk_acq`` mux at the
west end about 1.2 ns, and the ``clk_fab`` mux at the east end about 1.0 ns,
after the ``clk_core`` mux at the centre. The tree stage makes every buffer on
that way an ``sg13g2_buf_16``, because with the weak buffers of placement the
lag rested on the wire estimate, which routing missed by 0.4 ns. Delay cells at
the roots of the ``clk_acq`` and ``clk_fab`` trees then make each reach its
registers in ``shift`` when ``clk_core`` reaches its own, aiming 0.8 ns later
than the estimate after the tree asks (``SHIFT_TREE_ALLOWANCE``), because the
routed core tree came out that much later than its estimate against these two. The functional
budgets of those clocks count from their own mean arrival and are unaffected. A hold repair in ``shift``
follows the functional one after the tree and again after routing.

.. list-table:: Insertion and skew budget at the slow corner with 5% OCV
   :header-rows: 1

   * - Figure
     - Target
     - Plan
   * - insertion, partition pin to sink
     - 2.7 ns
     - 2.0 ns
   * - insertion, block pin to any core sink
     - 5.1 ns
     - 3.6 ns (trunk and gate 1.4 ns)
   * - skew within a partition
     - 0.6 ns
     - 0.35 ns nominal
   * - skew across ``clk_core``
     - 0.8 ns
     - 0.45 ns nominal
   * - skew among partition clock pins
     - 0.25 ns
     - 0.10 ns nominal
   * - ``clk_core`` flops behind a regional gate
     - 85%
     - about 97%

OCV adds about 0.1 ns of skew per nanosecond of unshared latency, so 3.6 ns of
insertion with 0.45 ns of nominal spread reads about 0.8 ns only if the trunk
is not shared. The trunk is shared up to each tap, so the partitions' 2.0 ns and
their 0.35 ns spread set the figure. Skew and insertion are measured over every
sequential sink, SRAM clock pins included, as OpenSTA reports them with the
derates applied to the unshared part of each path.

Trunk latency after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` measures the trunk on the routed top with the flow's extracted
parasitics (``scripts/trunk_latency.tcl``, one OpenROAD session per mode and
corner) and writes ``build/handoff/puli_csa/puli_csa_trunk_latency.rpt``. The
excerpt below is the functional mode at the slow corner, from the release run
of release 1.4 (layouts of commit eae8f28). It gives the rising ``clk_core`` edge from the block
pin, with the 5% derates.

.. code-block:: text

   Tap        Cell                     Stages  In early   In late Out early  Out late
   u_grid0    u_gate_grid0/u_cell           4     1.174     1.298     1.398     1.546
   u_grid1    u_gate_grid1/u_cell           4     1.171     1.295     1.406     1.555
   u_grid2    u_gate_grid2/u_cell           4     1.147     1.268     1.378     1.524
   u_grid3    u_gate_grid3/u_cell           4     1.161     1.284     1.430     1.581
   dispatch   u_gate_dispatch/u_cell        4     0.926     1.024     1.184     1.309
   dispatch_0 u_dispatch_tap_0              8     1.917     2.120     2.080     2.299
   dispatch_1 u_dispatch_tap_1              8     1.936     2.141     2.105     2.327
   dispatch_2 u_dispatch_tap_2              8     2.002     2.213     2.173     2.403
   dispatch_3 u_dispatch_tap_3              8     2.059     2.277     2.262     2.501
   ungated_0  u_trunk_ungated_0_tap         6     1.467     1.622     1.558     1.723
   ungated_1  u_trunk_ungated_1_tap         5     1.178     1.302     1.269     1.404
   ungated_2  u_trunk_ungated_2_tap         5     1.009     1.115     1.101     1.217
   ungated_3  u_trunk_ungated_3_tap         5     1.040     1.150     1.129     1.248
   ungated_4  u_trunk_ungated_4_tap         5     1.238     1.368     1.334     1.475
   ungated_5  u_trunk_ungated_5_tap         6     1.415     1.565     1.509     1.669

   Partition clock pin          Early      Late      Slew
   u_grid0/clk_core             1.555     1.720     0.074
   u_grid1/clk_core             1.573     1.739     0.076
   u_grid2/clk_core             1.549     1.712     0.078
   u_grid3/clk_core             1.621     1.792     0.083
   Late arrivals at the partition pins spread 0.080 ns

The partition gates take the clock 1.27 to 1.30 ns (late) after the block pin,
against the plan's 1.4 ns for trunk and gate, and the partition pins follow at
1.71 to 1.79 ns. The spread of 0.080 ns is 0.176 ns with OCV, inside the
0.25 ns target (``make clock-tree``), since each gate stands against its pin
driver. The dispatch gate's input is 0.26 ns earlier, and its four group taps
follow at 2.12 to 2.28 ns, eight stages from the root mux. The two east taps
come last, because the final stage routes their branch again where an ECO
round left it open. The ungated taps
have five or six stages, since each chain leaves the local buffer through a
side buffer and has a buffer every 1,000 um. At the fast corner the partition
gates take the clock 0.56 to 0.57 ns (late) after the block pin. In ``shift``
the trunk carries ``clk_scan`` from its own pin, which adds about 0.2 ns at the slow
corner.

Regional enables
~~~~~~~~~~~~~~~~

Each enable flop is clocked at full leaf latency (about 3.6 ns) and its gate at
the trunk tap (about 1.4 ns). The enable therefore has one period less the 2.2
ns tap-to-leaf difference, the gate's setup and the uncertainty, about 5.6 ns,
and uses about 1.5 ns. After routing the gates take the clock 0.92 to 1.29 ns
after the block pin and the top's registers 3.01 ns on average, so the
difference is about 1.7 to 2.1 ns. No exception is written for it. The enable for edge m is
registered at edge m-1 from the region's next-cycle demand and its ``busy``, so
no transfer into a gated region completes on a stopped clock. A partition wakes
for its own work and for entries that dispatch offers it, so with 16 active
columns partitions 1 to 3 run about a quarter of the time, and the dispatch
region sleeps between rows. The five enables differ in function, so synthesis
keeps one flop beside each gate.

Floorplan
---------

Partition
~~~~~~~~~

Each partition holds four ``RM_IHPSG13_2P_512x32`` SRAMs of 685.49 x 219.77 um
(150,650 um2 each, 602,600 um2 together). Two SRAMs and a 90 um pin corridor
set the width to 1,461 um. At 56% utilization, counting standard cells and
SRAMs over the core, the height is

   H = (602,600 + A_cells) / (0.56 x 1,461)

which is 957 um for 180,000 um2 of cells and 1,103 um for 300,000 um2. The
aspect ratio stays at or below 1.53, inside the 2:1 limit. The flow computes H
from the synthesized cell area, counting each flop at the area of its scan
flop. With ``QUEUE_DEPTH`` at 24 the outline is 1,461.12 x 1,047.06 um, an
aspect ratio of 1.40.

The gate A grid forms the north SRAM strip (even bank west, odd bank east,
orientation R0, pins facing south) and the gate B grid the south strip
(orientation MX, pins facing north). The logic band between them is 520 to
660 um high. The queue sits below the corridor, the gate A update logic along
the north strip and the gate B logic along the south strip. Every partition pin
lies in the corridor at the north edge, on Metal2 and Metal4. Signals use
Metal1 to Metal4 inside the partition. Metal5 straps cross the SRAMs' Metal4
supply pins, and TopMetal1 straps form the partition's supply pins.

Top
~~~

The four partitions sit in a row, west to east, with 20 um channels, so they
span 4 x 1,461 + 3 x 20 = 5,904 um. A 20 um margin west of partition 0 carries
the encoder inputs up from the south edge, which makes the die about 5,950 um
wide. The top strip along the north side holds the two FIFO SRAMs
(702.83 x 136.97 um) at its north edge (R0, pins facing south). The west bank
stands at the die's west edge and the east bank just east of partition 0's pin
corridor, so that the corridor opens straight into the strip.

The strip's rows are sized for 59% of their area in cells, so that the die
keeps to its area goal. With 630,577 um2 of cells (scan flops counted) the strip
is 249.48 um high and the die 5,945.28 x 1,319.22 um (7.84 mm2). At 56%, the
partitions' figure, the strip would take three rows more and the die
7,910,552 um2. Under the banks 91 um of rows remain, and every westbound net
shares them with the record FIFO. Only Metal3 and Metal5 run east to west
there, so the top's global routing derates Metal3 by 0.15 and Metal5 by 0.05
only. At 0.35 and 0.1 the router met the band's capacity by detours of up to
4 mm, which the repairs then buffered. Incremental routes of the repairs in the
band stopped on congestion, so the top routes its repairs at global routing
with congestion allowed and then routes every net again, where congestion is
not allowed.

The floorplan script gives each unit of the strip an area in the order of its
data: the encoder synchronisers and the fire output stage (``pins``) at the west
end beside their pins, the record FIFO under the banks, then the gain, dispatch,
drain merge, the encoder and fire logic and the registers eastwards, and each
partition's dispatch outputs and drain inputs over its pin corridor. The
``pins`` unit is moved into its area after global placement (``UNIT_MOVES``),
and its data nets are buffered again. The flush marks take the rows level with
the banks just east of them (415 x 143 um), above the records' way from the
FIFO to the gain, and the record FIFO takes the rows under the banks. An
exclusive fence holds each of the two there through global placement only, and
keeps other cells out. Placed with the FIFO, the marks filled the band under the
banks, and with the marks alone fenced the gain spread into it, and both times
global routing stopped on congestion. Moved after global placement, the marks
displaced the gain (``runs/20261227_puli_csa_flush_marks.rst``). The other
areas order the drain and AHB-Lite pins and colour the units in the layout
pictures, but nothing holds their units there. Fences on them stopped the
timing-driven placer, and units moved after placement missed timing by 2.9 ns or more (see
the run records in ``runs/``), so the placer moves the gain, dispatch,
registers, encoder and fire logic and partition outputs with the data flow.

The floorplan lists each unit's cells in ``2_1_floorplan.units`` and its boxes
in ``2_1_floorplan.boxes`` in the build folder, and the top's floorplan check
reads the placed layout against them. You run it with ``make
partition-floorplan``, or with ``make check-csa`` on the placed top. Because
the strip orders its units from west to east, each cell is measured against its
unit's span, from the west edge of the unit's boxes to their east edge, by how
far the cell's centre lies outside it. A cell within 250 um of the span is
held. Every cell of the ``pins`` unit and of the flush marks must be held, and
at least 90% of the record FIFO. The other units are reported. Cells that
the flow adds after the floorplan, such as repair buffers, belong to no unit.

The margin is one strip height (249.5 um), rounded up. Without fences the
global placer spreads a unit over its borders into its neighbours. In release
1.0 the drain merge, the largest unit and one with neighbours on both sides,
kept 99.6% of its 12,972 cells within 200 um of its span and all but one
within 250 um. The legalizer adds little to that, since it moved 99.9% of the
units' cells less than 22 um (3.1 um on average). It can move a cell much
further, up to the 2,000 sites that ``PLACE_MAX_DISPLACEMENT`` allows, and in
release 1.0 it moved one encoder cell 1,070 um, which is why the ``pins`` unit
is held in full.

.. list-table:: Cells within 250 um of their unit's span
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1 build
   * - ``pins`` (held in full)
     - 26.7%, worst 5,541 um east
     - 100.0%, worst 8 um east
   * - record FIFO (held at 90%)
     - 99.7%, worst 290 um east
     - 100.0%, worst 195 um east
   * - gain
     - 89.4%, worst 1,000 um west
     - 54.2%, worst 2,845 um east
   * - dispatch
     - 0.6%, worst 2,178 um west
     - 0.1%, worst 2,286 um west
   * - drain merge
     - 100.0%, worst 863 um west
     - 84.2%, worst 1,277 um west
   * - encoder and fire logic
     - 90.5%, worst 3,885 um west
     - 89.4%, worst 5,493 um west
   * - registers
     - 86.8%, worst 3,981 um west
     - 89.1%, worst 4,030 um west
   * - partition 0 outputs
     - 77.5%, worst 2,372 um east
     - 80.9%, worst 1,573 um east
   * - partition 1 outputs
     - 91.9%, worst 899 um east
     - 100.0%, worst 93 um east
   * - partition 2 outputs
     - 100.0%, worst 184 um west
     - 96.2%, worst 1,031 um west
   * - partition 3 outputs
     - 0.5%, worst 1,570 um west
     - 0.3%, worst 2,551 um west

Both columns use the unit plan of release 1.1. For release 1.0 the floorplan
script was run on that release's synthesized netlist and the check on its
layout, where it fails, since the encoder synchronisers sat 316 um and the fire
flops 5.5 mm from the west edge. The second column is the working-tree build of
the release 1.1 commit.

The check also reports the length of the encoder and fire nets, as figures
and not as limits. It follows each ``enc_*`` pin to its synchroniser's first
flop and each of ``fire_pulse`` and ``fire_row[5:0]`` back to the flop that
drives it, and adds up the half-perimeters of the placed nets on the way. On a
routed database it adds their routed lengths too.

.. list-table:: Encoder and fire nets, from pin to first flop or from last flop to pin
   :header-rows: 1

   * - Nets
     - Release 1.0, placed / routed
     - Release 1.1 build, placed / routed
   * - ``enc_*``
     - 1,330 to 1,383 / 1,503 to 1,567 um
     - 1,099 to 1,145 / 1,679 to 1,935 um
   * - ``fire_pulse``
     - 4,941 / 5,678 um
     - 64 / 268 um
   * - ``fire_row[5:0]``
     - 5,544 to 5,604 / 6,071 to 6,203 um
     - 90 to 118 / 288 to 462 um

About 1,080 um of each encoder path rises from the south edge to the strip. The
routed encoder paths of release 1.1 run longer than the placed ones, because
the router takes them round the crowded band under the FIFO banks.

Every partition output enters the strip through an ``sg13g2_buf_8`` put beside
its pin after global placement (``PARTITION_OUTPUT_BUFFER``). The partition
drives each output through an ``sg13g2_buf_1`` of its own, and without these
buffers the first buffer on partition 0's ``busy`` net stood 378 um from the
pin, which left 0.12 pF on that weak cell.

Antenna diodes
~~~~~~~~~~~~~~

At both levels an ``sg13g2_antennanp`` stands beside every input of a hardened
block, SRAM or partition, and beside every gate that a block output drives.
They are placed before the first route, an input's diode just outside the
block's halo on the side of its pin. The router's antenna check and the
sign-off's read neither the metal nor the gates inside the blocks, and the
kit's deck counts a driver that only a higher metal joins, so without these
diodes three SRAM address nets of the partition passed every check and still
reached ratios of 234 to 244 against the limit of 200 in the layout. Nets from
tie cells get no diode, because each tie stands beside its pins. The partition
holds 336 of these diodes and the top 784. ``make antennas`` reads both layouts with a stricter
copy of the kit's deck, which counts a diode or driver only from the metal
that joins it. Under that reading a ratio up to 220 may stand.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``rec_*``, ``fire_*``, ``clk_acq``, ``rst_acq_n``
   * - north, east of the banks
     - ``clk_core`` (centre), ``clk_scan``, ``rst_core_n``, ``test_mode``,
       ``scan_*``
   * - north, over the drain merge
     - ``drain_*``
   * - north, over the registers
     - ``ahb_*``, ``clk_fab``, ``rst_fab_n``
   * - south
     - ``enc_*``

Power
-----

Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power only.
TopMetal2 straps cover the die and join the partitions' TopMetal1 pins. Where a
TopMetal2 line is wider than 5 um and runs beside another for over 50 um, the
two stay 5 um apart (the kit's TM2.bR rule), rings included. The 3% static
drop per rail is shared out as 2.0% inside a partition and 1.0% at the top,
since the two drops add.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - S1, SRAM to capture flop
     - 6.62 ns SRAM, 0.33 ns OCV, 0.25 ns uncertainty, 0.30 ns setup and
       0.10 ns of wire and leaf skew, 7.6 of 8.333 ns
   * - SRAM input hold
     - up to 1.0 ns on ``A_ADDR`` and ``A_DIN``, repaired with delay cells
   * - S2, forward, compare and select
     - 4 ns
   * - dispatch flop to partition input flop
     - 3.5 ns, including 2.3 mm of wire to partitions 0 and 3
   * - regional enable, flop to gate
     - 5.6 ns available, about 1.5 ns used
   * - FIFO read, SRAM to flop
     - 5.25 ns SRAM, 2 ns slack

Placed timing must come within 5% of the period (0.42 ns) before routing
starts.

Scan
----

Every flop is a scan flop. Each partition has two chains, brought straight to
``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]``. The top has four chains of its
own on bits 8 to 11. Each begins and ends on a flop of the ungated ``clk_core``
branch, with a lockup latch where it enters or leaves another clock tree, so
that every top scan port register sits near the mean arrival of ``clk_scan``.
No chain ends on the first stage of a synchroniser. The SRAM enables are held
off while ``scan_en`` is high.

Fire control ECO
----------------

Release 1.2 adds ``FIRE_CONTROL`` (interface page, encoders and fire) to the
routed top of release 1.1 as a functional ECO. The RTL and scripts of release
1.1 stay as they are, so ``make`` still rebuilds that database. The change to
the RTL, the testbench and the model is ``eco/fire_control.patch``. ``make
eco-source`` applies it to a copy in ``build/puli_csa_eco/source``, and the top's
own synthesis settings turn that copy into the reference netlist for
equivalence. ``eco/fire_control.tcl`` then edits the routed top, and the
flow's ECO rounds repair only what the edit broke. The partition is not
touched.

The patch is small enough to write by hand at gate level, so the script adds
named cells and rewires named pins of the release 1.1 database and stops if any
of them is missing.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Part
     - Edit
     - Cells
   * - Address check
     - The AHB slave's word range 0 to 10 becomes 0 to 11. In its comparator the
       term ``haddr[3] & haddr[2]`` drops out, so the NAND that read it takes
       ``haddr[4]`` directly.
     - 3 gates removed
   * - ``FIRE_CONTROL``
     - Two flops on a ``clk_dispatch`` leaf beside the register file, a decoder
       of word 11, a write enable from byte lane 0 and a hold mux for each bit.
       ``enable`` is stored inverted, as synthesis stores every flop that
       resets to 1.
     - 2 flops, 8 gates
   * - Read data
     - The register file reads 0 in bits 1 and 0 at word 11, so the new value
       is ORed into ``access_rdata[1:0]`` ahead of the bridge.
     - 3 gates
   * - Copies and fire
     - Two copies on an ungated ``clk_core`` leaf beside the fire logic, and an
       AND that passes the crossing only when ``enable`` is set and, with
       ``forward_only``, only on a forward move of ``c``.
     - 2 flops, 3 gates

The new flops take the names that synthesis of the patched copy gives them,
which the script reads from that netlist. Each flop is clocked from the nearest
leaf of its own region that has fewer than 8 sinks, since the kit's fanout
limit binds the tree too, and enters the chain of that leaf's nearest flop just
ahead of it. The gates start beside the register file's read data gate and the
crossing's gate, the fill cells within 50 um and 25 um of them are taken out,
every other cell is locked, and the legalizer places only the new cells. Only
nets whose pins changed lose their wires, about 50 of them: the new nets, the
address, write data and read data nets of the register bridge, three clock
leaves, the reset and scan enable nets that the flops join, the chain hops that
they split and the slave's address inputs. The fill is then put back around the
new cells.

The sign-off configuration ``signoff/puli_csa_eco.toml`` includes the top's
limits unchanged and holds the ECO to these goals, set from the counts above
before the first run.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - 24
     - 4 flops and 14 gates, with room for 6 repair buffers or diodes
   * - ``cells_removed``
     - 3
     - the three gates of the old address check
   * - ``cells_moved``
     - 0
     - every cell of the start is locked while the new ones are placed
   * - ``nets_rerouted``
     - 80
     - about 50 nets with changed pins, and neighbours that the detailed
       router moves to make room

The placement comparison lists the three removed gates as its only exception.
It leaves the fill cells out by itself, so those taken out under the new cells
and put back around them need no entry.

Verification
------------

The interface page is the specification. A Python reference model
(``model/``) implements it and generates the case files in ``tests/cases/``.
The partition and top testbenches are written from the specification and check
every drain beat, the protocol at each port and the throughput figures. Each
finding of the design review has a test or run, listed in the review page.

Mutants
~~~~~~~

``make bench`` draws 30 mutants over all modules and 20 more in control logic
at each level, and both benches must catch them. The sign-off benches run on
Verilator, which has two states, and may not look inside the design, so a fault
whose only effect is inside the block is caught, where at all, by the
four-state simulation (``make four-state-rtl``). That simulation counts every
edge that passes a closed regional gate, checks that every gate stands open
through a core reset, and judges the enables and gated clocks for unknowns. Its
verdicts do not enter the sign-off's mutant figures. The survivors of the
default draw are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - top 9, ``address_phase`` of ``u_ahb_slave`` taken in every state
     - No legal stimulus shows it. The slave drives ``ahb_hreadyout`` low in
       its wait and first error states, and AHB-Lite gives the slave that owns
       the data phase its own HREADYOUT as ``ahb_hready``, so no address phase
       reaches it in those states. The ``registers`` run presents 30 address
       phases while another slave holds ``ahb_hready`` low, and the bench fails
       when the slave starts wait states without an address phase that it
       took. That catches a slave that ignores ``ahb_hready``, not this mutant.
   * - top 19, SCE of ``u_gate_grid0`` stuck at 1
     - No port changes in any cycle, because a partition whose enable is low
       holds nothing. The gate count of ``make four-state-rtl`` catches it.
       That run was seen to fail once with the gate's test input forced
       high.
   * - top 21, ``enable_dispatch_flop`` without reset
     - No port changes. The flop takes the dispatch demand, which the reset
       clears, at every ``clk_core`` edge of a reset at least 120 ns long, so
       it is known after reset in four states too. The dispatch clock then
       stops during a core reset, while the interface page says every gate is
       open. The reset check of ``make four-state-rtl`` catches it. That run
       was seen to fail once on a copy of the RTL with the flop's reset
       removed.
   * - grid 94, port A of ``sram_a_odd`` reading in every cycle
     - No legal stimulus shows it. The extra reads fall in cycles in which
       neither a record nor the drain reads that bank, and S2 takes only the
       word read for its own operation two edges earlier.
   * - grid 97, port A of ``sram_b_even`` reading whenever the queue head names its bank
     - No legal stimulus shows it, for the reason given for grid 94.
   * - grid 95, the S2 term of the row-drain hold stuck at 0
     - No legal stimulus changes a drained word or an update. A record of the
       drained row issues two cycles earlier, before the last clear of the
       row is written, and S1 forwarding already gives zero for a cell whose
       clear is still in flight. Only the cycles in which the queue frees an
       entry move, and with them ``rec_ready`` behind a full queue and
       ``busy``. The interface page leaves those cycles free.
