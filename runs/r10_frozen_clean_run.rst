Run r10: the frozen RTL from a clean clone, to detailed routing
===============================================================

Commit 99fe0db was cloned fresh and run with ``make grt`` on 8 threads, then
``make route`` with the detailed router on 6 threads. It carries every fix
found since r08: synthesis that keeps register names, the fixed outline, the
mirrored and inset bank rows, the new power grid, scan port buffers, a 10%
slew margin, the leaf-ordered scan chains, the new constraints and the ECO
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (060f3ef)
     - r10 (99fe0db)
   * - Cells, logic cells, flops after synthesis
     - 157,185, 143,083, 14,342
     - 159,312, 145,113, 14,705
   * - Utilization in the frozen outline
     - 54.0%
     - 54.5%
   * - Setup WNS after placement repair
     - +0.3 ps
     - +0.8 ps
   * - Scan ports buffered at placement
     - none
     - 26
   * - Scan chain links (same leaf, same parent, other)
     - not measured
     - 9,483, 1,350, 3,854 before ordering; 13,669, 436, 582 after
   * - Setup WNS / end-point TNS after the tree's repair
     - -17.0 / -58.8 ps (10 endpoints)
     - -0.2 / -0.2 ps (1 endpoint)
   * - Hold buffers from the tree's repair
     - 8,054
     - 5,452
   * - ``clk_core`` insertion after the tree, SS, estimated wires
     - not measured
     - 357.9 to 428.5 ps (mean 382.3, spread 70.6), SRAM pins 378.5 to 428.5
   * - Global route
     - no overflow, 8 buffers without a site, widened window
     - no overflow (17.9% of resources), every buffer placed
   * - Setup WNS / end-point TNS at global route
     - -43.6 / -595 ps (42 endpoints)
     - -26.7 / -95.5 ps (9 endpoints, ``u_cic/g_component[0].partial[30]``)
   * - Hold buffers at global route
     - 565
     - 174

.. image:: r10_placement.png
   :width: 100%

The placed design. Both bank rows now stand 6.48 um inside the core, with a
few rows of cells beyond them, and the north row's pins (hatched) face the
strip.

Stage times on 8 threads were 7.0 minutes for synthesis, 1.0 for the
floorplan, 10.3 for placement, 10.3 for the tree and 19.9 for global route.

Detailed routing did not finish. Its first iteration took 31.5 minutes and
left 44,145 violations at 43.8 GB, as on 8 threads in r06 (43.3 GB), so the
thread count does not set the router's memory. In the second iteration, with
a trial of the ECO stage running beside it (about 7 GB), the machine's memory
limit was reached and the kernel ended the router at 45.4 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44145.
   [INFO DRT-0267] cpu time = 02:59:10, elapsed time = 00:31:29, memory = 43819.96 (MB), peak = 43885.46 (MB)
   Out of memory: Killed process 21079 (openroad.bin) total-vm:49778192kB, anon-rss:38844324kB

The swap file did not help, since the limit applies to the session's memory
group. No GDS, sign-off run, ``runs/signoff.csv`` or own report on a routed
database came from this run. What holds the router's memory near 44 GB at
160,000 cells was not found. The grid alone is not the cause, since r06's
grid, with no M7 straps, took the same.
