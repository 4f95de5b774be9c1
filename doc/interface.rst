Puli-CSA interface
==================

Puli-CSA accumulates C-scan data on a grid of 64 columns by 64 rows. You feed it
one 64-bit record per beam from the acquisition front end, it fires the pulser at
each scan-axis grid line, and it sends every finished row to the DMA as a stream of
64-bit beats. This page gives what you see at the ports and registers of the block
(``puli_csa``) and of its grid partition (``puli_grid``), with the outcome wherever
two requests can meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk_core``
     - 120 MHz
     - encoder, fire, dispatch, registers, partitions
   * - ``clk_acq``
     - 100 MHz
     - write side of the record FIFO
   * - ``clk_fab``
     - 50 MHz
     - AHB-Lite slave
   * - ``clk_scan``
     - 25 MHz
     - scan shift only

The three functional clocks are asynchronous to each other. Each has its own
active-low reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_core_n``
     - the longer of 120 ns and four ``clk_fab`` cycles
     - every ``clk_core`` register (registers, encoders, fire logic, dispatch,
       drain merge, all four partitions), the write side of the record FIFO
       through a ``clk_acq`` synchroniser, and the core half of the register bridge
   * - ``rst_acq_n``
     - 120 ns
     - the write side of the record FIFO, and its read side through a
       ``clk_core`` synchroniser
   * - ``rst_fab_n``
     - 120 ns
     - the AHB-Lite slave, and the control bits of the core half of the bridge
       through a ``clk_core`` synchroniser

``rst_core_n`` and ``rst_acq_n`` may be asserted at any time and are released
through synchronisers, so the logic leaves reset two to three clock edges after
the pin rises. The core reset clears the FIFO's write side at once, so
``rec_ready`` falls while ``rst_core_n`` is low. The acquisition reset reaches
the read side through a ``clk_core`` synchroniser as a synchronous clear. ``rst_fab_n`` is the AHB-Lite HRESETn and must rise in step with
``clk_fab``. The slave uses it directly, so a transfer in the first cycle after
it rises is answered.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core
     - The FIFO is emptied on both sides and every record in it, in dispatch and
       in the partitions is lost. Registers, counters, open rows, the
       fire-position table and the encoder positions take their reset values.
       After release each partition clears its SRAMs for 512 core cycles. An AHB
       access to a register that is in progress or starts while the core is in
       reset ends with an ERROR response.
   * - acquisition
     - The FIFO is emptied. Records already read from the FIFO complete
       normally, open rows stay open and no register changes.
   * - fabric
     - An AHB access in progress is abandoned. A register write that was
       already crossing the bridge is performed completely or not at all, never
       partly or to another address. No core register changes otherwise.

No port accepts a transfer while the logic behind it is in reset. ``rec_ready``
is low until both halves of the FIFO are out of reset, ``drain_valid`` is low
while the core is in reset, and ``fire_pulse`` is low while the core is in reset.
The reset lengths cover the slowest synchroniser that each reset must pass
with margin. For ``rst_core_n`` this is the slave's ``clk_fab`` synchroniser,
which takes up to three ``clk_fab`` cycles.

Ports of ``puli_csa``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Use
   * - ``clk_core``, ``clk_acq``, ``clk_fab``, ``clk_scan``
     - in
     -
     - clocks
   * - ``rst_core_n``, ``rst_acq_n``, ``rst_fab_n``
     - in
     -
     - resets, active low
   * - ``rec_valid``, ``rec_data[63:0]``
     - in
     - ``clk_acq``
     - record from the front end
   * - ``rec_ready``
     - out
     - ``clk_acq``
     - the FIFO takes the record
   * - ``fire_pulse``
     - out
     - ``clk_core``
     - one cycle high at each grid-line crossing
   * - ``fire_row[5:0]``
     - out
     - ``clk_core``
     - row tag of the last fire, valid with ``fire_pulse`` and held after it
   * - ``drain_valid``, ``drain_data[63:0]``, ``drain_last``
     - out
     - ``clk_core``
     - finished rows to the DMA
   * - ``drain_ready``
     - in
     - ``clk_core``
     - the DMA takes the beat
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``clk_fab``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``clk_fab``
     - AHB-Lite slave outputs
   * - ``enc_scan_a``, ``enc_scan_b``, ``enc_index_a``, ``enc_index_b``
     - in
     - asynchronous
     - quadrature encoders of the scan and index axes
   * - ``test_mode``, ``scan_en``
     - in
     -
     - both 0 in function, both 1 in scan shift
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - ``clk_scan``
     - scan chains: bits 2k and 2k+1 are the chains of partition k, bits 8 to 11
       the chains of the top

A transfer on a valid/ready pair happens at a rising clock edge where both are
high. Once ``drain_valid`` is high it stays high, with ``drain_data`` and
``drain_last`` unchanged, until the beat is taken. ``rec_valid`` may fall again
without a transfer.

Records
-------

A front-end record is 64 bits, most significant field first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - ``beam``
     - beam number, which is the grid column
   * - 57:52
     - ``row``
     - row tag of the fire that produced the record
   * - 51:40
     - ``a_amp``
     - gate A amplitude, unsigned
   * - 39:26
     - ``a_time``
     - gate A time
   * - 25:14
     - ``b_amp``
     - gate B amplitude, unsigned
   * - 13:0
     - ``b_time``
     - gate B time, 14'h3FFF when gate B saw no arrival

The front end returns records in fire order. The block accepts one record in
every ``clk_acq`` cycle while its FIFO has room. The FIFO holds 258 records,
256 in its SRAMs and two in its read prefetch, and an acquisition reset drops
all of them.

Gain
~~~~

Each beam has an unsigned Q8.8 gain ``G`` (16 bits, 1.0 is 16'h0100). Both
amplitudes of a record are multiplied by the gain of its beam and the eight
fraction bits are dropped, ``amp = (raw * G) >> 8``. A result above 16'hFFFF is
replaced by 16'hFFFF and the gate's saturation flag ``sat`` is set. Times pass
unchanged.

Dispatch
~~~~~~~~

Let ``N`` be the number of active columns. A record whose beam is ``N`` or more
is dropped and counted in ``DROPPED``. It neither opens nor closes a row. Every
other record goes to partition ``beam[5:4]``, which keeps columns
``16k`` to ``16k+15`` as its local columns 0 to 15.

Dispatch keeps an open flag for each of the 64 row tags. The distance between
two tags is counted both ways round the 64 tags, ``min(|a-b|, 64-|a-b|)``. When a
record with row tag ``t`` reaches dispatch, every open row whose distance from
``t`` is at least the close distance ``D`` is closed before the record is
passed on. Rows that close on one record close in tag order starting at
``t+1`` and wrapping round. The record then opens row ``t`` if it was not open.
The first record after reset or after a flush closes nothing.

A closed row is drained once. A row tag that receives records again after its
row closed starts a new accumulation, which is drained again when it closes.
The host adds the two.

Flush
~~~~~

A write of 1 to ``FLUSH`` marks the records that the FIFO holds at the core
cycle of the write, as seen through the FIFO's synchronised write pointer. Once
the last of them has passed dispatch, every open row is closed, in tag order
starting at the row after that of the last record that dispatch passed on.
Records written to the FIFO after the mark are dispatched after the flush.
``STATUS.flush_busy`` is high from the write until one cycle after the last
close has been issued.

Changing the active columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that changes ``COLUMNS`` starts a flush, holds every later record at
dispatch, waits until the last closed row has left the drain port and every
partition is idle, and then applies the new ``N`` to dispatch, the drain merge
and the partitions in one cycle. Dispatch then resumes. ``STATUS.columns_busy``
is high while this runs, and the flush raises ``STATUS.flush_busy`` as a
``FLUSH`` write does. A write of the ``N`` in use does nothing while no change
runs. A write whose bits [6:0] are 0 or more than 64 is ignored.

Grid words and the update rule
------------------------------

A grid word is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``hit``, set once the cell has taken a record
   * - 30
     - ``sat``, saturation flag of the stored amplitude
   * - 29:16
     - ``time``
   * - 15:0
     - ``amp``, gained amplitude

A cleared cell reads zero. For a record with gained gate A fields
``(a_amp, a_time, a_sat)`` and gate B fields ``(b_amp, b_time, b_sat)``:

.. list-table::
   :header-rows: 1

   * - Grid
     - Stored word ``W``
     - New word
   * - A
     - ``W.hit`` = 0
     - ``{1, a_sat, a_time, a_amp}``
   * - A
     - ``W.hit`` = 1 and ``a_amp > W.amp``
     - ``{1, a_sat, a_time, a_amp}``
   * - A
     - otherwise
     - ``W``
   * - B
     - ``b_time`` = 14'h3FFF
     - ``W``
   * - B
     - ``W.hit`` = 0
     - ``{1, b_sat, b_time, b_amp}``
   * - B
     - ``W.hit`` = 1 and ``b_time < W.time``
     - ``{1, b_sat, b_time, b_amp}``
   * - B
     - otherwise
     - ``W``

On equal values the stored word is kept, so ``sat`` always belongs to the
stored amplitude. Records that meet on one cell, back to back or a few cycles
apart, are applied in arrival order, with the same result as if each had read
the cell after the previous one was written.

Drain stream
------------

Each closed row leaves the drain port as one header beat followed by ``N``
column beats in column order, 0 first. ``drain_last`` is high on the last column
beat. Rows leave in the order in which they closed. Between rows the header
follows the previous last beat with no idle cycle when the next row is ready.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``drain_data``
   * - header
     - ``{overrun, stale, 24'b0, row[5:0], line[15:0], index[15:0]}``
   * - column ``c``
     - ``{gate B word, gate A word}`` of cell (``row``, ``c``)

``line`` is the scan-axis grid line and ``index`` the index-axis position
latched at the first fire of the accumulation. ``overrun`` is set when a fire
with another ``line`` found that row's entry armed (see below). ``stale`` is set
when no fire was recorded for the accumulation. Its ``line`` and ``index`` are
then those of the previous accumulation of the tag. Draining a cell clears it.

Encoders and fire
-----------------

Each encoder input passes a two-flop synchroniser and a glitch filter. A change
is accepted once the synchronised input has held its new value for ``L``
consecutive core cycles, where ``L`` is the axis's filter length
(``FILTER``). Lengths 0 and 1 behave alike and accept every change after one
cycle. A pulse shorter than ``L`` cycles is never accepted.

The accepted inputs are decoded in 4x quadrature. The forward sequence of
``{a, b}`` is 00, 10, 11, 01, 00, so that ``a`` leads ``b``. Each step of the
sequence counts one, forward or back. A change of both inputs at once is not
counted and sets the axis's encoder error flag in ``STATUS``.

The index axis keeps a 16-bit position ``index``, which wraps. The scan axis is
corrected for backlash ``B`` (``BACKLASH``) and then divided into grid lines of
``P`` counts (``PITCH``).

Backlash
   The corrected position ``c`` follows the raw position ``r`` with a play of
   ``B`` counts. It moves only when ``r`` leaves the band ``c`` to ``c+B``: a
   raw step that would put ``r`` above ``c+B`` moves ``c`` up by one, and a raw
   step that would put ``r`` below ``c`` moves ``c`` down by one. After reset
   ``r`` = ``c`` = 0. After a core reset the filters start from ``{a, b}`` =
   00, so inputs in another state count one step, or set the encoder error
   flag at 11. With ``B`` = 0, ``c`` equals ``r``.

Grid lines
   Grid line ``k`` lies at ``c = k * P``. Whenever ``c`` steps onto a grid
   line, from either side, the block fires: ``fire_pulse`` is high for one core
   cycle and ``fire_row`` is ``k mod 64``. ``line`` is the 16-bit value of ``k``
   and wraps. ``c`` is kept as ``(line, phase)`` with ``0 <= phase < P``.

Fire control
   ``FIRE_CONTROL`` decides which crossings fire. With ``enable`` at 0 no
   crossing fires. With ``forward_only`` at 1 only a crossing reached by a
   forward step of ``c`` fires, that is a step onto a grid line from below.
   With ``B`` > 0 this is the direction of ``c``, not of the raw count, so a
   backward raw step that only takes up play never fires. A crossing that does
   not fire still moves ``line`` and ``phase``, but ``fire_pulse`` stays low,
   ``fire_row`` keeps its last value, and the fire-position table, its holding
   register and ``STATUS.overrun`` see nothing. After reset every crossing
   fires, as in a block without the register.

From the input edge that completes the count to ``fire_pulse`` takes at most
``L + 8`` core cycles, counted as core edges from the input edge and with ``L``
of 0 counted as 1. The block takes ``L + 5`` at most.

Settings written while the scan moves
   The encoders and the fire logic keep their state when ``FILTER``,
   ``BACKLASH``, ``PITCH`` or ``FIRE_CONTROL`` changes, and apply the new value
   from the cycle in which it reaches them. A change already held for the new ``L`` cycles or
   more is accepted in that cycle. The play is kept, so while it exceeds a new
   ``B`` every forward raw step moves ``c`` up and every backward one reduces
   the play. ``line`` and ``phase`` are kept under a new ``P``. A forward step
   from a ``phase`` of ``P - 1`` or more moves to ``line + 1`` with ``phase`` 0
   and fires. A backward step from ``phase`` 0 moves to ``line - 1`` with
   ``phase`` ``P - 1``, and any other backward step counts ``phase`` down. A
   backward step fires whenever its new ``phase`` is 0, so at ``P`` = 1 every
   step fires. A fire that has already reached the holding register or the
   output stage leaves as before when ``FIRE_CONTROL`` changes, and only
   crossings from the cycle in which the new value arrives follow it.

Fire-position table
~~~~~~~~~~~~~~~~~~~

At each fire an ungated holding register takes the row tag, ``line`` and
``index`` one core edge before ``fire_pulse`` rises, since the trigger passes
an output stage at its pins. Three core edges after the holding register the
fire-position table writes it into the entry of that tag. After a core reset
every entry is free, with ``line``, ``index`` and both flags at 0. An entry is armed by the first fire after it was freed, and
keeps that fire's ``line`` and ``index``. A further fire into an armed entry
with the same ``line`` changes nothing. One with another ``line`` means that the
tag has wrapped while its row is still open or unread. It is not recorded, and
it sets ``STATUS.overrun`` and the entry's overrun flag.

When dispatch closes a row it takes the entry's ``line``, ``index`` and flags
along with the tag to the drain merge, and frees the entry. If the close and a
table write meet on one entry in one cycle, the closed row takes the old
contents and the fire arms the freed entry for the next accumulation. A fire in
the cycle right after a recorded fire is not recorded and sets
``STATUS.overrun``, but no entry's overrun flag. In a run of fires in
consecutive cycles every second one is therefore recorded. Fires two or more
core cycles apart are always recorded.

Seen from the ports, a fire counts in the accumulation that a record closes if
its ``fire_pulse`` rises no later than that record's transfer on ``rec_*``, and
in the next accumulation of the tag if it rises after the closed row's header
has left on ``drain_*``. Between the two the order is free, since it depends on
how long the record waits in the FIFO. An armed entry whose
fire got no records stays armed, so the next fire of that tag with another
``line`` reports an overrun.

Closed rows wait for the drain port in a queue of eight. Dispatch holds the
next close while that queue is full.

Registers
---------

The registers sit behind the AHB-Lite slave at the byte addresses below. They
live in ``clk_core``, and each access crosses the register bridge, so the slave
adds wait states. Reads return the whole word on every byte lane. Writes of a
byte or a halfword change only the addressed bytes. Byte lanes are
little-endian. Byte address ``4n+k`` uses bits ``8k+7`` to ``8k`` of
``ahb_hwdata`` and ``ahb_hrdata``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5055_4C49
     - block identifier
   * - 0x004
     - ``COLUMNS``
     - RW
     - 64
     - [6:0] active columns ``N``, 1 to 64. Reads return the ``N`` in use.
   * - 0x008
     - ``DISTANCE``
     - RW
     - 1
     - [4:0] close distance ``D``. Bit 0 always reads 1, so ``D`` is odd.
   * - 0x00C
     - ``FLUSH``
     - WO
     - 0
     - a write with bit 0 set starts a flush. Reads 0.
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``flush_busy``, [1] ``columns_busy``, [4] ``overrun`` (W1C),
       [5] scan encoder error (W1C), [6] index encoder error (W1C)
   * - 0x014
     - ``DROPPED``
     - RO, write clears
     - 0
     - [31:0] records dropped at dispatch, saturating. Any write, of any size
       and byte lane, clears the whole counter.
   * - 0x018
     - ``FILTER``
     - RW
     - 0x0404
     - [7:0] scan filter length, [15:8] index filter length
   * - 0x01C
     - ``BACKLASH``
     - RW
     - 0
     - [11:0] scan backlash ``B`` in counts
   * - 0x020
     - ``PITCH``
     - RW
     - 16
     - [15:0] counts per grid line ``P``. A write that would leave ``P`` at 0
       is ignored.
   * - 0x024
     - ``SCAN_POSITION``
     - RO
     - 0
     - [31:16] ``line``, [15:0] ``phase``
   * - 0x028
     - ``INDEX_POSITION``
     - RO
     - 0
     - [15:0] ``index``
   * - 0x02C
     - ``FIRE_CONTROL``
     - RW
     - 0x1
     - [0] ``enable``, [1] ``forward_only``. See the encoders and fire.
   * - 0x100 + 4b
     - ``GAIN[b]``
     - RW
     - 0x0100
     - [15:0] Q8.8 gain of beam ``b``, 0 to 63

Fields not listed read zero and ignore writes. A write takes effect in the
core during the transfer's wait states, before the slave ends its data phase.
``FILTER``, ``BACKLASH``, ``PITCH`` and ``FIRE_CONTROL`` reach the encoders and
the fire logic one core cycle after the register takes them. A step is counted
``L + 3`` core edges after the input edge that completes it (``L`` of 0 counted
as 1), two edges before its ``fire_pulse`` would rise, and the fire logic
applies the values that it holds in that cycle. Seen from the ports, an input
edge at least ``L + 3`` core cycles before the address phase of the write uses
the old values, one after the data phase has ended uses the new values, and one
in between may use either. What a new value does to a scan in motion is given
under the encoders and fire. A gain changed while records of that beam are in
flight takes effect within a few cycles, and which record sees the new gain
first is not defined. A ``DISTANCE`` written while records are in flight takes
effect at dispatch within a few cycles, and which record first uses the new
``D`` is not defined.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high. IDLE and
BUSY get a zero-wait OKAY. Byte lanes beyond a register's fields are ignored,
and ``STATUS`` clears flags only from byte lane 0. The slave answers with OKAY, or with the two-cycle
ERROR response of AHB-Lite for:

- an address outside the map above,
- ``ahb_hsize`` of 3 or more, or an address not aligned to the size,
- any access while the core is in reset.

While ``rst_fab_n`` is low the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low. A transfer in the first cycle after ``rst_fab_n`` rises is
answered like any other. It waits while the slave learns whether the core is
out of reset, and ends with ERROR only if it is not.

Register bridge
~~~~~~~~~~~~~~~

The slave holds the address, size and write data of an accepted transfer in
registers without reset, loaded only by a new transfer, and raises a request
that crosses into ``clk_core`` through a two-flop synchroniser. The core half
performs the access once, holds the read data, also in registers without reset,
and raises an acknowledge that crosses back. Requests and acknowledges use a
four-phase handshake, so only one access is in flight. A core reset while an
access waits makes the slave answer ERROR. Writes from the AHB meet nothing else
on a register except the events listed below, which take priority in the cycle
they happen.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - W1C write to ``STATUS`` and a new overrun or encoder error in one cycle
     - the flag stays set
   * - write to ``DROPPED`` and a dropped record in one cycle
     - the counter reads 1 afterwards
   * - write to ``FLUSH`` while a flush is busy
     - a second flush follows the first, with the mark of the new write
   * - write to ``COLUMNS`` while a change is busy
     - the last value written, even the ``N`` in use, is applied when the
       running change completes, and no second flush starts

Order of meeting requests
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - records to one cell in the partition pipeline
     - applied in arrival order, results forwarded, no stall
   * - update and drain on one SRAM bank
     - the drain reads a row behind its close token and takes results still in
       the pipeline. A record of the row being drained waits until the drain has
       cleared the row. Other records to that bank wait only in cycles in which
       the drain reads it.
   * - fire and table write
     - described under the fire-position table
   * - flush and records in flight
     - records in the FIFO at the write are dispatched first
   * - AHB access and bridge
     - one access at a time. A second transfer waits in wait states.

Gated clocks
------------

``clk_core`` reaches the dispatch region and each partition through a regional
clock gate. The gate enable for an edge is registered one edge earlier from the
region's demand for the next cycle and its current ``busy``.

.. list-table::
   :header-rows: 1

   * - Region
     - Demand
   * - dispatch
     - FIFO write pointer (synchronised) ahead of the read pointer, FIFO, gain,
       dispatch or merge busy, a bridge request, the fire holding register, an
       encoder error, or a partition holding a drain beat
   * - partition k
     - its ``busy``, or dispatch offering it a record or a close token

Every handshake between two gated regions is qualified by both regions'
enables, so a stopped side never sees a transfer that the other side
completed. No transfer into a gated region completes while its gate is closed,
and the RTL asserts this. After reset every gate is open.

Partition ``puli_grid``
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``clk_core``
     - in
     - gated core clock, ``clk_scan`` in shift
   * - ``rst_n``
     - in
     - synchronised core reset, active low
   * - ``rec_valid``, ``rec_close``, ``rec_data[71:0]``
     - in
     - records and close tokens
   * - ``rec_ready``
     - out
     - the queue takes the entry
   * - ``drain_valid``, ``drain_data[63:0]``, ``drain_last``
     - out
     - one row of up to 16 column beats
   * - ``drain_ready``
     - in
     - the merge takes the beat
   * - ``drain_columns[4:0]``
     - in
     - columns to drain, 0 to 16, static while traffic flows
   * - ``busy``
     - out
     - anything held in the queue, pipeline, drain or output buffer, or the
       SRAMs being cleared
   * - ``scan_en``
     - in
     - scan shift enable, holds the SRAM enables off
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - two scan chains

Every output comes from a register.

.. list-table::
   :header-rows: 1

   * - ``rec_data`` bits
     - Record field
     - Close token
   * - 71:66
     - ``row``
     - row tag to close
   * - 65:62
     - local column
     - 0
   * - 61
     - ``a_sat``
     - 0
   * - 60:47
     - ``a_time``
     - 0
   * - 46:31
     - ``a_amp`` (gained)
     - 0
   * - 30
     - ``b_sat``
     - 0
   * - 29:16
     - ``b_time``
     - 0
   * - 15:0
     - ``b_amp`` (gained)
     - 0

``rec_close`` high marks a close token. Entries pass the queue
(``QUEUE_DEPTH`` = 24) in order. After reset the partition clears its four SRAM
banks for 512 cycles with ``rec_ready`` low. Then it retires one record per core
cycle, including back-to-back records on one cell.

A close token starts the drain of its row right behind the last record ahead of
it. The drain reads and clears local columns 0 to ``drain_columns``-1 of both
grids and sends one beat per column, ``{gate B word, gate A word}``, with
``drain_last`` on the last. With ``drain_ready`` high it sends one beat per core
cycle. A token with ``drain_columns`` = 0 sends nothing. Cells of columns at or
above ``drain_columns`` are neither read nor cleared.

Scan
----

In shift (``test_mode`` = 1, ``scan_en`` = 1) a clock mux at each clock root
selects ``clk_scan``, every clock gate is open, each reset synchroniser passes
its reset pin, and the SRAM enables are held off. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of ``clk_scan``.
Functional outputs are not defined in shift.
