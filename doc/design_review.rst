Design review
=============

The plan was reviewed against the requirements before design work started,
again after the specification was written, once more when release 1.1 moved
the encoders and fire logic towards their pins (rows E1 to E10), and for the
fire control ECO of release 1.2, on its specification and RTL patch alone (rows
F1 to F3), and for the flush marks of release 1.3, on the RTL change and the
first top run that it made (rows M1 to M5). Each finding below was shown with a
concrete case. The table gives the case, its severity, the fix, and the test or
run that covers it. Bench runs are named by their ``+test=`` argument, and
``grid`` and ``csa`` name the partition and top testbenches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 64 beams per fire a row arrives every 76.8 core cycles and needs
       65 drain beats. A two-entry drain buffer behind a three- to four-cycle
       read loop gives 0.5 to 0.67 beat per cycle, so the block sustains only
       0.63 to 0.83 record per ``clk_acq`` cycle.
     - high
     - Four-entry output buffer with reads issued against credits. The drain
       starts as soon as its close token arrives, and the merge sends the next
       header with no idle cycle.
     - grid ``workload`` and ``scan5``
       (``drain_beats_per_core_cycle``), csa ``workload``
   * - R2
     - A row always cost 65 beats, so 49 beams per fire reach only 0.90 record
       per cycle and 16 beams 0.30.
     - high
     - ``COLUMNS`` sets the active column count N. Dispatch drops and counts
       records of other columns, and the drain sends N column beats.
     - csa ``workload``, ``rate16``, ``rate5``
   * - R3
     - Records R0 (amplitude 100) and R2 (50) to one cleared cell with R1
       elsewhere. R2 reads 0 because R0 is still in flight, and the maximum is
       lost.
     - high
     - S4 and S5 keep the two previous results, and S2 forwards the nearest
       match among S3 to S5.
     - ``make formal`` (unbounded proof of ``grid_rmw``), grid ``forward``
       and ``near``
   * - R4
     - A fire between rows is written into the position table while the
       dispatch clock is stopped, so the header carries an old position.
     - high
     - An ungated holding register takes the fire. Its pending bit wakes the
       dispatch region, which writes the table two edges later. The RTL asserts
       that no transfer into a gated region completes on a closed gate.
     - csa ``rows`` and the gating assertions in every run
   * - R5
     - Shifting a 0 through a scan-flop reset synchroniser resets the core in
       the middle of scan shift.
     - high
     - In ``shift`` each reset synchroniser passes its reset pin.
     - scan shift simulation through every chain
   * - R6
     - With ``drain_ready`` low for 64 grid lines, the row tag wraps and
       overwrites the position of an undrained row with no flag.
     - high
     - A fire with another grid line into an armed entry is not recorded and
       sets ``STATUS.overrun`` and the header's overrun flag.
     - csa ``rows``
   * - R7
     - With 5% OCV on the unshared latency, 4.4 ns of insertion with 0.6 ns of
       spread reads 1.0 ns of skew across ``clk_core`` (limit 0.8).
     - high
     - Trunk and gate 1.4 ns on wide Metal5, partition insertion 2.0 ns, and
       nominal spreads of 0.10, 0.35 and 0.45 ns.
     - insertion and skew script on the routed design, slow corner with OCV
   * - R8
     - An AHB write in the first cycle after ``rst_fab_n`` rises was answered by
       a slave still held by a reset synchroniser, and lost with OKAY.
     - medium
     - ``rst_fab_n`` is HRESETn, used directly by the slave and timed as a
       ``clk_fab`` input.
     - csa ``registers`` (transfers in the first cycle after ``rst_fab_n``)
       and ``resets``
   * - R9
     - Closing on any change of row tag closed an empty row after reset, split
       rows at a short reversal, and a flush could overtake records in the FIFO.
     - medium
     - Open flags per row, close at an odd distance D, and a flush that waits
       for the records that the FIFO held at the write.
     - csa ``rows``
   * - R10
     - A cleared cell reads zero, so "earliest arrival kept" never fills an
       empty gate B cell and a gain of 0 never sets gate A's ``hit``.
     - medium
     - An empty cell always takes the record (gate B only with an arrival), and
       only written cells compare.
     - grid ``rules``, ``model/puli_model.py selftest``
   * - R11
     - SRAM clock-to-output 6.62 ns, 0.30 ns of scan-flop setup and up to 0.4 ns
       of skew leave about 0.2 ns on the read stage, and the SRAM inputs need up
       to 1.0 ns of hold.
     - medium
     - Each bank's ``A_CLK`` shares a leaf buffer with its capture flops, and
       hold on the SRAM inputs is repaired in the flow.
     - placed and routed timing of S1 and SRAM input hold, both corners
   * - R12
     - In ``shift`` the ends of ``clk_acq`` and ``clk_fab`` chains arrive about
       2 ns before those of ``clk_core``, outside the 1.2 ns port window.
     - medium
     - Every top chain begins and ends on the ungated ``clk_core`` branch, with
       lockup latches where it crosses trees. The ``clk_acq`` and ``clk_fab``
       trees reach their registers in ``shift`` with ``clk_core``, counting the
       lag of ``clk_scan`` to each root mux.
     - ``signoff run --only timing`` in both modes
   * - R13
     - A fabric reset synchronised into ``clk_core`` as an asynchronous reset
       can clear a write strobe while a core register samples it.
     - medium
     - Another domain's reset reaches core logic only at a core clock edge.
     - csa ``resets`` and ``crossings`` (fabric and core reset in each
       cycle of a register write)
   * - C1
     - N is 64 and a row is draining. Software flushes and writes N = 16, so a
       partition's ``drain_columns`` becomes 0 mid-row, its other cells stay
       uncleared, and a merge waiting for 16 beats hangs when N returns to 64.
     - high
     - A write that changes N starts a flush, holds later records, and applies
       the new N everywhere in one cycle once every row has drained.
     - csa ``rows`` (column changes while rows are open)
   * - C2
     - ``rst_fab_n`` falls between the request leaving the synchroniser and the
       register write, clearing the held address and data, so the core writes
       zero or writes another register. The mirror case clears read data before
       ``clk_fab`` takes it.
     - high
     - Held address, write data and read data are registers without reset,
       loaded only by a new access. Only the handshake bits are reset.
     - csa ``resets`` (fabric reset in each cycle of a register write)
   * - C3
     - With the DMA stalled, a row tag that is fired again after its row closed
       overwrites the single table entry, so one of the two accumulations is
       reported at the wrong index position.
     - medium
     - Dispatch takes the entry's positions with the tag when it closes the row
       and frees the entry. A later fire arms it for the next accumulation.
     - csa ``rows`` (two accumulations of one tag behind a stalled drain)
   * - C4
     - At N = 5 the drain waited for the last write of its row to land, so two
       rows that share a bank take 13 core cycles for 12 cycles of records, and
       the rate falls to 0.92.
     - high
     - The drain starts right behind its close token and takes results still in
       the pipeline by the S3 to S5 forwarding.
     - grid ``scan5``, csa ``rate5``
   * - E1
     - A fire with the dispatch region idle. Read as a one-cycle wake, the gate
       opens only for edge F+2, when the holding register has no strobe left,
       so the table never takes the fire. Read as a level until F+2, the stage
       loads the fire twice and a close at F+3 counts it in both accumulations.
       An encoder error pulse is gone before the first open edge.
     - high
     - The holding register is pending for cycles F and F+1, which opens edges
       F+2 and F+3. A one-cycle strobe loads the stage at F+2 only, and the
       table is written at F+3. An encoder error is held until an open dispatch
       edge takes it.
     - csa ``rows`` (a fire and encoder errors with the block idle, a fire
       at the close), gating assertions in every run, ``make gates-rtl``
   * - E2
     - Nothing keeps the encoders and fire logic at the west end. About 134 of
       their nets lead east and 11 west, so the placer draws them east, and
       ``fire_pulse`` then crosses the die after its last flop.
     - high
     - The synchronisers and the fire output flops are fenced beside their pins
       through global placement. The rest of the unit is placed by timing,
       because with all of it fenced west its nets overflowed the band under
       the FIFO banks (12,429 global-route overflows).
     - floorplan check (``pins`` held in full), sign-off slack at
       ``fire_*``, run record of release 1.1
   * - E3
     - Fires in three consecutive cycles. "Not recorded in the cycle after
       another" and "two cycles apart always recorded" disagree on the third.
     - medium
     - A fire in the cycle right after a recorded fire is not recorded, so every
       second fire of a run is.
     - csa ``encoder`` (five fires in a row)
   * - E4
     - ``PITCH`` = 1 and a backward step from ``phase`` 0. The new rule for
       settings gave no fire there, while the grid-line rule fires.
     - medium
     - A backward step fires whenever its new ``phase`` is 0.
     - csa ``encoder`` (``PITCH`` 1 back and forth)
   * - E5
     - A fire a few cycles before the close of its row. Which accumulation it
       counts in depends on the record's wait in the FIFO, which the ports do
       not show.
     - medium
     - The specification gives the outcome before the closing record's
       transfer and after the closed row's header, and leaves the order free
       in between.
     - csa ``rows`` (a fire at the close, 24 offsets with dispatch idle and
       24 running, two entry states)
   * - E6
     - A step in the cycles around a ``PITCH``, ``BACKLASH`` or ``FILTER``
       write. The bridge's latency is not given, so the step that first sees
       the new value is not defined at the ports.
     - low
     - A step before the write's data phase uses the old value, one after it
       the new value, and one during its wait states either.
     - csa ``encoder`` (settings written during back steps, filter length
       changed while a change is held)
   * - E7
     - A byte write of 0 to the upper byte of ``PITCH`` = 0x0100 leaves 0, and
       "a write of 0 is ignored" can be read against the write data.
     - medium
     - A write that would leave ``P`` at 0 is ignored.
     - csa ``encoder`` (``PITCH`` write leaving 0)
   * - E8
     - ``line``, ``phase`` and ``index`` reach the register read multiplexer,
       not a flop, after the long wire, against the plan's rule.
     - low
     - The plan states the exception and its budget (about 2.5 of 8.08 ns).
     - sign-off setup at the slow corner
   * - E9
     - "The RTL takes L + 5" fails at L = 0 and depends on where the edge falls
       in the cycle.
     - low
     - The specification gives the bound, counted in core edges with L = 0
       counted as 1, and the measured worst case.
     - csa ``encoder`` (``bench_fire_latency_cycles_beyond_filter``)
   * - E10
     - A core reset with a fire in the holding register or the stage. The
       header of the next accumulation of that tag must carry the position of a
       previous accumulation that does not exist.
     - low
     - Every table entry resets free, with ``line``, ``index`` and both flags 0.
     - csa ``resets`` (core reset with a fire pending)
   * - F1
     - The patch changed only the RTL, so the ECO kept release 1.1's testbench
       and model. Its ``registers`` run expects ERROR at 0x02C and fails, and no
       run writes ``enable`` 0 or ``forward_only`` 1, so a copy in which every
       crossing fires passes the other eleven runs.
     - high
     - The patch covers the testbench and the model too. The model and the
       bench reference know ``FIRE_CONTROL``, the ERROR case moves to 0x030,
       and runs of their own drive both fields.
     - csa ``registers``, ``encoder``, ``rate16`` and ``resets`` on the
       patched RTL (``make bench-eco``)
   * - F2
     - ``L`` = 40, ``PITCH`` 1. An input edge 38 ns before the address phase
       of a write of 0 to ``FIRE_CONTROL`` is counted after the write took
       effect and gives no pulse, while "an input change before the data phase
       uses the old value" requires one. ``BACKLASH`` and ``PITCH`` behave
       alike.
     - medium
     - The specification states the rule by the counted step, ``L + 3`` core
       edges after the input edge, and gives the window seen from the ports
       from there.
     - csa ``encoder`` (writes of ``FIRE_CONTROL`` with crossings at three
       offsets around each, the old value required only where the latest
       fire rises before the data phase)
   * - F3
     - Software written for ``FIRE_CONTROL`` runs on a release 1.1 part. Its
       write to 0x02C gets ERROR and every crossing still fires, and ``ID``
       is the same on both.
     - low
     - None in the block, since ``ID`` names the block and not its release.
       The integration notes say that release 1.1 answers 0x02C with ERROR,
       which tells the two apart.
     - csa ``registers`` (0x02C answered OKAY with 0x1 after reset)
   * - M1
     - With ``DISTANCE`` 31 and a half-rate drain, 400 records alternating
       between tags 0 and 32 back up in the FIFO, then 240 of tag 5 follow.
       ``FLUSH`` after record 479 and again after record 539, while the first
       still waits: the FIFO kept one mark, which the second write moved, so
       one row of tag 5 holds records 400 to 539 with maxima and first
       arrivals taken across both. A ``COLUMNS`` write in either place loses
       a flush the same way or lets later records pass under the old ``N``.
     - high
     - ``csa_flush_marks`` keeps one mark bit for each FIFO position beyond
       the issue pointer and one at it, so every write issues its own token in
       order. Writes at one write pointer share a token, and a single position
       register carries the one column change that can run.
     - csa ``rows`` (two rows of tag 5 for each of the four cases,
       ``+flush_only`` runs them alone), and the step that writes a second
       ``FLUSH`` while the first waits
   * - M2
     - The marks add 34,025 um2 of cells to the strip. Sized at 56%, the strip
       grows from 249.48 to 260.82 um and the die to 7,910,552 um2, over its
       goal of 7,850,000 um2.
     - high
     - The strip's rows are filled to 59%, which keeps the strip at
       249.48 um and the die at 7,843,132 um2.
     - top sign-off (``die_area_um2`` goal)
   * - M3
     - The placer puts the marks with the FIFO's pointers in the band under
       the FIFO banks, the strip's most crowded rows. Global routing of the
       first top run then stopped after the timing repair (``GRT-0232``).
     - high
     - The marks have an area of their own in the rows level with the banks,
       east of them, held by a fence through global placement.
     - top global routing and the floorplan check (every cell of the marks
       held), ``runs/20261227_puli_csa_flush_marks.rst``
   * - M4
     - The request from the registers crosses the strip on six buffer stages
       and then fans out to the 256 set enables, the worst path after the
       first run's clock tree (+0.059 ns).
     - medium
     - The marks register each request with its write pointer, and the FIFO
       issues no record in the next cycle, so the mark keeps the write's
       pointer and the record at that position cannot pass it.
     - top sign-off (timing in ``func``), csa ``rows``
   * - M5
     - The FIFO's unit simulation behind the first change never asserted the
       acquisition reset or gated the read clock, and it passed a FIFO whose
       columns flag was stuck at 0 and one whose acquisition reset dropped the
       waiting marks.
     - low
     - A white-box simulation of the FIFO and the marks together (15 runs with
       acquisition resets, a gated clock and up to 257 marks waiting; 152,027
       records, 56,284 tokens, 0 errors) and a k-induction proof of one
       watched position (depth 3, smtbmc with Z3) were run on 7dfe7cf. Each of
       six planted faults fails the simulation, and the held-request fault
       fails the proof. Neither is kept among the repository's tests.
     - csa ``rows`` and ``resets`` on the block; the white-box runs above

