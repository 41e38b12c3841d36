Run r08: the frozen RTL, to global route
=======================================

Commit 060f3ef, the first with the frozen RTL, was cloned fresh and run with
``make grt`` on 8 threads. Splitting the CIC block sum and the NCO odd phase
moved the placed design from a 66.8 ps miss to a met placement, and most of
the way after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (724ab0e)
     - r08 (060f3ef)
   * - Cells after synthesis, logic cells, flops
     - 154,161, 140,364, 14,365
     - 157,185, 143,083, 14,342
   * - Standard-cell area after synthesis
     - 19,534 um2
     - 19,884 um2
   * - Core and die
     - 286.0 x 180.4 um, 290.4 x 184.7 um
     - 289.6 x 180.4 um, 293.9 x 184.7 um (1.61:1, 54.0%)
   * - Setup WNS after placement repair
     - -37.5 ps
     - +0.3 ps (-148.4 before, at ``row_read_data[16]``)
   * - Setup WNS / end-point TNS after the tree's repair
     - -77.2 / -733 ps (20 endpoints)
     - -17.0 / -58.8 ps (10 endpoints, ``u_nco/frequency_next[25]``)
   * - Hold buffers from the tree's repair
     - 7,750, one check left at -154.8 ps
     - 8,054, all within the 15 ps margin
   * - Global route before repair
     - no overflow, 997,175 um
     - no overflow, 1,016,462 um

.. code-block:: text

   [INFO RSZ-0038] Inserted 42 buffers in 23 nets.
   [INFO DPL-0034] Detailed placement failed on the following 8 instances:
   [INFO DPL-0035]  wire31936
   ...
   [ERROR DPL-0036] Detailed placement failed.

.. image:: r08_placement.png
   :width: 100%

The placed design (cells blue, SRAMs yellow, keep-outs red). The SRAM banks
sit flush with the core's top and bottom edges on the right.

The global-route step then stopped. Its slew repair put 42 buffers on 23 long
nets, and the detailed placer found no legal site for 8 of them within its
500-site, 100-row window. A replay of the repair on the tree database put
those 8 on the core's top edge (y = 182.52 um, x = 213 to 247 um) above the
top-right SRAM bank, on the nets to ``g_bank[13]``'s chip and write enables
and the bank address. Commit b13b041 widens the step's legalization window to
100 um, and the step was rerun from the same tree database:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 370 rows vertically.
   Total Placement Failures:          0
       final | ... | -43.636 |   -14537.4 |     -595.0 |     42 | u_pilot_path\/u_nco\/frequency_next\[25\]_reg/D
   [INFO RSZ-0032] Inserted 565 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure after global-route repair (flow mode, SS)
     - r06
     - r07
     - r08
   * - WNS
     - -102.9 ps
     - -82.2 ps
     - -43.6 ps
   * - End-point TNS, endpoints
     - -1,828 ps, 47
     - -1,111 ps, 36
     - -595 ps, 42
   * - Hold
     - RSZ-0064 left
     - within the margin
     - within the margin, 565 buffers
   * - Overflow
     - 0
     - 0
     - 0

The worst endpoint is now the NCO's next-frequency register, fed by the loop
update. Detailed routing was not started: the miss is 4% of the period, and
the session had no time left for a 70-minute route. The database is
``5_1_grt.odb`` of this run, and the next step is ``make final``.
