Top level routing
=================

These runs took ``puli_csa`` from the stitched placement through the ``clk_core``
trunk, the trees below it, routing and the ECO stage, on the abstract and timing views of
the routed partition. Each fault below stopped a run, and the next one fixed it.

Regional gates out of reach of repair
-------------------------------------

The trunk script leaves its gates untouchable, and the first repair after the tree
stopped on the scan enable net that reaches them::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_gate_grid3/u_cell/SCE' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net21555

The gates now stay fixed in place but are released to the repairs once the branches
below the trunk are balanced, so that the nets into their enable and scan enable pins
can be buffered.

Tree levels over the fanout limit
---------------------------------

The tree builder left four levels without buffers on the small ``clk_acq``,
``clk_fab`` and ungated ``clk_core`` trees, each a ``sg13g2_buf_16`` driving 16 buffers.
Four scan enable and reset nets also drove nine loads, one of them a partition pin,
which the timer gives no fanout, so the repairs left them alone::

   clkbuf_0_clk_acq_root/X                   8     16     -8 (VIOLATED)
   net21172 driver=place21172 (sg13g2_buf_1) loads=9 ... u_grid0/scan_en ...

Every net over eight loads, antenna diodes aside, is now split into equal groups behind
buffers of its own after the tree and after each repair. A clock net gets the driver's
own cell for each group, so every sink below it gains the same stage.

Partition pins without access
-----------------------------

The first global route of the top stopped at pin access::

   [ERROR DRT-0073] No access point for u_grid0/busy (puli_grid).

The partition's TopMetal1 straps end 0.22 um past its outline, and the abstract's
bloated obstructions copied that, so every layer was covered from y = -0.63 to 1047.28
um while the pins end at the edge, 1047.06 um. The obstructions are now clipped to the
outline when the abstract is written.

Long nets after incremental routing
-----------------------------------

Global routing then passed without overflow, but the timing read after the stage
missed setup by 0.595 ns, on nets that no repair had seen::

   place19654/X output (sg13g2_buf_2) (2966, 1095)
   u_grid0/drain_columns[2] input (puli_grid) 0.004 (752, 1069)
   Wire capacitance: 1.047

These 2.3 mm nets from the middle of the strip to partition 0 were rerouted by the
incremental routes after the hold repair and the antenna repair, and by then no repair
ran. The stage now ends with one more pass of design and setup repair on the final
global routes.
