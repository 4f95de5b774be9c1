Encoders and fire towards their pins
====================================

Release 1.0 placed the encoders, the fire logic and the fire holding register, about
1,140 cells, at the east end of the strip beside the registers that configure them and
the fire-position table, while their pins stand at the west end. These runs tried to
bring the unit to the west end after the architecture change that gives its wires to the
rest of the strip a whole cycle (local copies of the settings, a write stage at the
table). The whole unit did not fit there, and release 1.1 places only the encoder
synchronisers and a new output stage of the fire trigger beside the pins.

Whole unit at the west end
--------------------------

Each trial started from the same synthesized netlist of the changed RTL, and each was
judged at placement or at global routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - no constraint (the flow of release 1.0)
     - the placer put the unit at x 5.5 to 5.9 mm again (median 5,770 um), since
       about 134 of its nets lead east and 11 to its pins; -0.156 ns at placement
   * - cells moved into the unit's area after global placement, then legalized
     - -15.3 ns at placement. The area under the west FIFO bank already held the
       record FIFO, and the legalizer spread the unit's cells up to 635 um, so its
       own grid-line logic (about 25 levels) ran through 500 um nets
   * - moved, with the other cells under the banks pressed east to make room
     - -7.2 ns at placement, on the gain's multipliers that the press squeezed
   * - placed twice, the second time with the unit fixed in its area
     - -1.41 ns at placement. The registers followed the unit west (median
       1,681 um) and took the AHB-Lite and register read paths with them
   * - fenced to its area through global placement (``dbRegion``, exclusive)
     - -2.13 ns at placement, -0.154 ns after the tree, then global routing did not
       converge. The registers again followed the unit west, and the band under
       the FIFO banks overflowed (12,429 at five iterations, 11,300 of them
       between x 500 and 1,500 um). The trunk lost its rule on five nets
       (``GRT-0273``)
   * - registers fenced too, or the partitions' output areas
     - the timing-driven placer stopped (``RSZ-2008 ... wire step options empty``)
   * - partition 3's output registers moved to their area after placement
     - -2.87 ns at placement on 129 dispatch outputs, since the dispatch stands at
       the middle of the strip

The band under the FIFO banks is 91 um high and already carries the record traffic. In
release 1.0 it needed seven extra global-route iterations. The unit's 140 nets to the
registers and the table do not fit beside it, whatever holds the unit west.

Synchronisers and fire output stage
-----------------------------------

The encoder synchronisers and a new output stage of ``fire_pulse`` and ``fire_row``
(15 flops) now form a unit of their own, ``pins``, with an area of 40 um at the west end.
Fenced there through global placement, even these 15 cells changed the placement enough
to fill the west 500 um of the band to 68% (48% in release 1.0), and global routing
overflowed again (11,005). Moved into the area after global placement instead, with the
buffers that placement had put on their data nets taken out so that repair buffers the
new way, they cost nothing: -0.011 ns at placement, +0.129 ns after the tree, and global
routing converged with no overflow after 20 iterations.

Before the output stage, the moved fire flops took their data from the grid-line logic
across the strip: 4.3 ns of comparator and 2.5 ns of wire missed by 1.32 ns at placement.
The output stage takes the trigger from the fire logic's own flops, so that wire runs
from flop to flop, and adds one core cycle to the fire latency (``L + 5`` against the
``L + 8`` allowed).

The column-change handshake in the dispatch now takes its two quiet cycles from flops.
Its combinational path from a partition's ``busy`` through the registers to the record
FIFO's flush mark crossed the strip twice and missed by up to 2.66 ns at placement in
these trials. It had also been the path of release 1.0's flat-timing miss.

Figures before and after
------------------------

Release 1.0 is its release run. Release 1.1 is the sign-off's database and
parasitics of the 1.1 layout (the record run on the working tree of aec962b, whose
top database the release run of aec962b rebuilt byte for byte), timed with the
functional constraints and 5% derates in OpenSTA; net lengths from ``make
partition-floorplan``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at ``fire_pulse`` and ``fire_row``, slow corner
     - +1.69 to +2.03 ns (``fire_row[3]`` worst)
     - +3.80 to +3.94 ns (``fire_row[3]`` worst)
   * - hold slack there, fast corner
     - +1.13 to +1.25 ns
     - +0.27 to +0.31 ns
   * - slack against the 8 ns bound on ``enc_*``, slow corner
     - +5.91 to +6.13 ns
     - +5.62 to +6.32 ns
   * - ``fire_pulse`` net, placed / routed
     - 4,941 / 5,678 um
     - 64 / 268 um
   * - ``fire_row[5:0]`` nets, placed / routed
     - 5,544 to 5,604 / 6,071 to 6,203 um
     - 90 to 118 / 288 to 462 um
   * - ``enc_*`` nets to the first synchroniser flop, placed / routed
     - 1,330 to 1,383 / 1,503 to 1,567 um
     - 1,099 to 1,145 / 1,679 to 1,935 um
   * - encoder-to-fire latency (bench)
     - ``L + 4`` at most (16 cycles at L = 12)
     - ``L + 5`` at most (17 cycles at L = 12)

The floorplan check on release 1.0's layout, with the unit plan of 1.1::

   FAIL unit/pins: 15 cells (0 not placed), 0.0% inside 0 to 40 um, 26.7% within 250 um (at least 100%), worst 5541 um east
   PASS unit/record: 1131 cells (0 not placed), 95.2% inside 60 to 1513 um, 99.7% within 250 um (at least 90%), worst 290 um east
   CHECK FAIL: 1 items

and on the layout of 1.1::

   PASS unit/pins: 15 cells (0 not placed), 93.3% inside 0 to 40 um, 100.0% within 250 um (at least 100%), worst 8 um east
   PASS unit/record: 1131 cells (0 not placed), 93.0% inside 60 to 1513 um, 100.0% within 250 um (at least 90%), worst 195 um east

The hold slack at the fire pins is smaller because the output flops now stand at
the pins. The routed encoder nets grew, though placed they are shorter, since the
router takes them round the band under the FIFO banks. The bench counted release
1.0's latency as ``L + 4`` once it measured in core edges from the input edge;
the documents of 1.0 had said ``L + 5``.

Not run: the timing-driven placer was not tried with the FIFO banks or the band
under them rearranged, which would be the next step for the whole unit.
