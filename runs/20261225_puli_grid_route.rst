Partition routing
=================

These runs took ``puli_grid`` (``QUEUE_DEPTH`` 24) from the stitched placement
through the clock tree, global and detailed routing, fill and the ECO stage to GDS and
the top's views. Each run stopped on one fault, which the next run fixed. The last one
gives SIGNOFF PASS.

Pin beside a bank
-----------------

Detailed routing of run 1 kept three or four markers for more than 40 iterations, all
at one spot on the north edge::

   violation type: Short
       srcs: net:clk_core net:scan_in[0]
       bbox = (774.6200, 1045.7000) - (774.8200, 1045.9000) on Layer Metal2
   violation type: Metal Spacing
       srcs: net:clk_core inst:sram_a_odd/memory

The pin placer had packed the corridor pins up to x = 775.3 um, against the edge of
``sram_a_odd`` at 775.63 um, so the last pin had no room for its wire beside the bank's
Metal2 obstruction. The run was stopped at iteration 55. The floorplan now keeps every
pin 5 um from both north banks, and the next detailed route ended with no marker after
21 iterations (736 s with the antenna rounds).

Extraction inside the ECO session
---------------------------------

The ECO stage of run 2 extracted the filled database in its own session and then routed
its changes, which failed::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(29.18, 219.66)
       end=(28.67, 220.08), layer Metal2 on net sram_b_even/_080_

Extraction rewrites the router's patches in memory. It now runs in the fill stage after
the database is written, and the ECO session reads only its SPEF files.

Slew at the SRAM data inputs
----------------------------

From run 3 on the ECO mended fast-corner hold at the SRAM inputs, but the slew at some
write data pins stayed over the SRAM's 0.595 ns limit, and grew where the ECO's own
cells were weak::

   sram_b_even/wire7345/X output (sg13g2_buf_1) (490, 244)
   sram_b_even/memory/B_DIN[6] input  0.005  (116, 220)
   Wire capacitance: 0.110

The repairs judge these nets on the placement estimate of 0.17 fF/um, while the 374 um
run along the crowded bank edge extracts at about 0.25 fF/um before the slow corner's
scaling. Repair margins of 30% on slew and capacitance (run 4) did not reach them. Run 5
repairs slew to half its limit, which cleared every pin before the ECO, but the ECO's
hold cells on three write data nets broke it again. Run 6 repairs hold with 0.1 ns to
spare before routing and lets the ECO add only 0.02 ns, so that routing leaves hold
positive and the ECO has nothing to do.

Netlist names, port buffers and the north row
---------------------------------------------

The sign-off run on the layout of run 4 found three faults of the flow. Each extra tie
cell had been given the same name as its net, which makes the written netlist illegal
(``sg13g2_tielo \sram_a_even/_213__12 (.L_LO(\sram_a_even/_213__12 ))``) and hid 450
nets from the parasitics check. Tie nets now end in ``_level``. Stitching joined
``scan_in`` and ``scan_out`` straight to flops after the port buffers had been placed,
so the stitch stage now buffers any port left bare. Four pins were shorted to VDD on
Metal2 (DRC M2.b at 734.28, 1046.96) by the via stack that joins the north row's rail
to a TopMetal1 strap, because that rail lies on the die edge under the pins. Both levels
now drop the row whose top is the north edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Reached
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Router markers
     - What stopped it
   * - 1
     - detailed route
     - 0.069 (global route)
     - 0.054 (global route)
     - 3
     - pin against a bank
   * - 2
     - ECO
     - 0.134 (filled)
     - -0.042 (filled)
     - 0
     - DRT-1010 in the ECO
   * - 3
     - GDS
     - 0.133
     - 0.043
     - 0
     - two SRAM inputs over the slew limit (0.703 ns), one SRAM output over its load
   * - 4
     - sign-off
     - 0.090
     - 0.048
     - 0
     - six SRAM inputs over the slew limit (0.960 ns), tie names, bare scan ports,
       four pins shorted to VDD
   * - 5
     - sign-off
     - 0.137
     - 0.040
     - 0
     - three SRAM inputs over the slew limit (0.704 ns)
   * - 6
     - sign-off
     - 0.313
     - 0.0065
     - 0
     - ``mutants`` only, whose bench run failed on the RTL before any mutant was drawn
   * - 7
     - sign-off
     - 0.043
     - 0.041
     - 0
     - none (SIGNOFF PASS)

Run 7 was built from a changed ``grid_drain`` and with a last pass of design and setup
repair after the antenna repair. It reads 0.043 ns of setup slack (slow corner) and
0.041 ns of hold slack (fast corner) at sign-off, with 0.10% of static drop, 56.5 mW,
15,954 placed cells (311,424 um2) and 59.7% utilization. The clock reaches the registers
1.53 ns after the pin on average at the slow corner, with 0.146 ns of skew as sign-off
reports it. Setup slack is thin since the new drain logic, and no margin is left for
flat timing across the partition's pins.
