Integration notes
=================

Puli-CSA is delivered as one hard block, ``puli_csa``, with the grid partition
``puli_grid`` placed four times inside it. You connect it to the acquisition
front end, the pulser, the DMA, the AHB-Lite fabric and the two encoders, and
clock it from the SoC PLL, the front end's ADC clock and the fabric clock.

Clocks and resets
-----------------

Drive ``clk_core`` at 120 MHz, ``clk_acq`` at up to 100 MHz and ``clk_fab`` at
up to 50 MHz. The three are asynchronous to each other and the block makes no
assumption on their phase. ``clk_scan`` is used only in scan shift and can be
tied low in the SoC's functional configuration.

Hold each reset low for at least 120 ns. ``rst_core_n`` and ``rst_acq_n`` can
be asserted at any time, because the block releases them through its own
synchronisers. ``rst_fab_n`` is the fabric's HRESETn and must rise in step with
``clk_fab``. After ``rst_core_n`` rises the partitions clear their SRAMs for 512
core cycles (4.3 us). Records sent meanwhile wait in the FIFO.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget at the port
     - Edge
   * - record input
     - ``clk_acq``
     - 4.5 ns in, 5.0 ns out
     - west
   * - fire trigger
     - ``clk_core``
     - 3.3 ns out
     - west
   * - drain stream
     - ``clk_core``
     - 4.2 ns each way
     - north
   * - AHB-Lite slave, ``rst_fab_n``
     - ``clk_fab``
     - 9 ns each way
     - north
   * - encoders
     - asynchronous
     - synchronised inside
     - south
   * - scan
     - ``clk_scan``
     - 10 ns each way in shift
     - north

Budgets are external delays counted from the mean clock arrival at the port
registers. Every input is assumed driven by ``sg13g2_buf_2`` and every output
to drive 15 fF. At the slow corner the port registers see their clock about
3.1 ns (``clk_core``), 2.8 ns (``clk_acq``) and 2.6 ns (``clk_fab``) after the
block's clock pin, which the SoC's own clock balancing must allow for. The
``clk_acq`` and ``clk_fab`` trees are padded to the ``clk_core`` delay so that
scan shift, which runs all three from ``clk_scan``, sees one balanced tree.

The DMA must accept ``drain_valid`` beats as a plain valid/ready stream. Keep
``drain_ready`` high for the full record rate. A stalled DMA backs up the
partitions, then dispatch, then the FIFO, and finally ``rec_ready``. Fires go
on during a stall, and a stall long enough for the row tag to wrap is reported
by ``STATUS.overrun`` and the header's overrun flag.

Software sequence
-----------------

1. Write ``GAIN[0]`` to ``GAIN[63]``, ``PITCH``, ``BACKLASH`` and ``FILTER``.
2. Write ``COLUMNS`` with the number of beams in use and ``DISTANCE`` with the
   close distance.
3. Start the scan. Rows drain as the scan moves away from them.
4. At the end of a scan line write ``FLUSH`` and wait for
   ``STATUS.flush_busy`` to fall, then for the last row to arrive at the DMA.

Change ``COLUMNS`` only between scans. The block flushes and holds records
while it applies a new value, so a change during a scan costs throughput but
loses no data.

Test
----

In scan shift set ``test_mode`` and ``scan_en`` to 1 and clock ``clk_scan``.
The block has twelve chains: ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` are
the two chains of partition k, and bits 8 to 11 are the top's chains. Hold the
reset pins inactive during shift.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/``: GDS,
LEF, Liberty per corner, the netlist, SPEF and the SDC of each mode. They are
built from the committed sources and are not kept in the repository.
