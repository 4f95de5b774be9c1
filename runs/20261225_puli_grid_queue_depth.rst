Partition queue depth
=====================

``QUEUE_DEPTH`` is the sizing parameter of the partition. It was set from the
first full synthesis of ``puli_grid`` with ORFS (ABC_AREA, buffers removed),
against the estimate of 16,000 cells.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Synthesized cells
     - Without buffers
     - Placed cells
   * - 8
     - 7,301
     - 6,735
     -
   * - 16
     - 10,511
     - 9,606
     - 11,825
   * - 24
     - 13,558
     - 12,331
     - 15,129

Each entry costs about 400 cells. The largest depth that the specification
accepts, 24, comes nearest the estimate and is used from here on. The partition
then stays about 5% under 16,000 placed cells. The gap is the estimate's, and
no logic was added to close it.

The depth-24 placement (1461 x 1047 um, WNS +0.236 ns at the slow corner with
5% OCV and ideal clocks) was a scratch run. The figures of the committed flow
are in the runs table.
