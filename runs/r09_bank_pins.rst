Run r09: bank pins facing the strip, to global route
=====================================================

Run r08 needed a wider legalization window in the global-route step, because
its slew repair put 8 buffers on the core's top edge over the north bank row.
The banks' address, enable and clock pins lie at the top of their pin edge
(35.4 to 41.4 um of 42 um), so in the north row they faced the core's top
edge, 40 um from the strip where their drivers sit. This run mirrors the
north row about x (orientations R180 and MX, with the row moved down 24 nm so
that the mirrored pins stay on M4 tracks) and removes the window wrapper.
It also buffers every scan port, repairs slew with a 10% margin and reads the
constraints of 3cd417d (clk_cfg to clk_core uncertainty, SRAM check derate).

The run reused r08's synthesized netlist (frozen RTL, 060f3ef) with the new
constraints written into it, and ran from the floorplan to global route on
3 threads in a clone of the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup WNS after placement repair
     - +0.3 ps
     - +0.8 ps
   * - Scan ports buffered at placement
     - 0 (11 bare after routing in r06)
     - 25
   * - Setup WNS / end-point TNS after the tree's repair
     - -17.0 / -58.8 ps (10 endpoints)
     - -30.8 / -117.7 ps (9 endpoints, ``u_cic/g_component[1].previous_triple[17]``)
   * - Hold buffers from the tree's repair
     - 8,054
     - 5,530
   * - Global route before repair
     - no overflow
     - no overflow (18.0% of resources used)
   * - Slew repair at global route
     - 42 buffers on 23 nets, 8 without a legal site
     - 30 buffers on 24 nets, 1 without a legal site

.. code-block:: text

   [INFO RSZ-0038] Inserted 30 buffers in 24 nets.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire31576
   [ERROR DPL-0036] Detailed placement failed.

.. image:: r09_placement.png
   :width: 100%

The placed design of r09 (cells blue, SRAMs yellow with their pin regions
hatched, keep-outs red).

A replay of the step's repair on the tree database put ``wire31576``
(BUFx6f) at (247.05, 182.52) um, on the core's top edge over bank 12. Its net
runs from ``_153364_`` at (196.9, 180.6) um, beside the north-west corner of
the bank row, down into the strip at (260.9, 137.7) um, and its route goes
over the banks. With the row flush against the edge, the nearest row lies
below the banks, 42 um away, beyond the 100-row window. Mirroring the row cut
the failures from 8 to 1, but a net from the corner beside the row can still
run over it. Commit bfb2e20 therefore also sets both bank rows three grid
steps (6.48 um) inside the core edges, so that rows stand beyond them.

The hold buffers fell by a third with no change to the tree's scripts. The
run did not separate the causes (mirrored bank clock pins near the tree, the
scan port buffers, the new constraints), and the figure is not used further.
Detailed routing was not started.
