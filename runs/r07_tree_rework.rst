Run r07: clock tree rework and the r06 constraint fixes, to global route
=======================================================================

Commit 4a2b760 (the RTL of r06, with the tree rework, the scan groups, the
adc_dclk to clk_cfg bound and the supply connection of kept cells) was cloned
fresh and taken to global routing with ``make grt`` on 4 threads.

.. image:: r07_placement.png
   :width: 100%

The placed design of this run (cells blue, SRAMs yellow, keep-outs red).

The tree step swaps the three root muxes and the 19 clock gates to their SLVT
cells before the tree is built, and after it delays ``scan_clk`` ahead of the
``adc_dclk`` root mux with kept buffers until the ``adc_dclk`` and
``clk_core`` trees' ``scan_clk`` means lie within 15 ps. A tree-only run on
the r02 placement found where ``clk_core``'s median sink gets its 391 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - r05 (ps)
     - r07 (ps)
   * - Port and wire to the root mux
     - 51.7
     - 51.7
   * - Root mux
     - 47.9
     - 37.8
   * - Tree to the clock gates (3 buffers)
     - about 110
     - about 108
   * - Clock gate
     - 30.2
     - 18.3
   * - Tree after the gate (3 buffers)
     - about 150
     - about 147
   * - Sink
     - 391
     - 363

The tree builder moves each root mux to the middle of its sinks, so the port
wire is 110 um long. Fixing the muxes beside their ports (tried) did not
lower the mean and broke detailed placement (DPL-0033).

.. code-block:: text

   Moved 22 root muxes and clock gates to SLVT
   Padded the clk_cfg root with 6 buffers, mean insertion 364.4 ps against 361.8 ps for clk_core
   Delayed scan_clk to the adc_dclk root mux by 8 buffers, scan_clk mean insertion 429.6 ps against 435.6 ps for clk_core
   Connected the supplies, 3 kept cells included

.. list-table::
   :header-rows: 1

   * - Figure (flow mode, SS)
     - r06
     - r07
   * - WNS / TNS after the tree's repair
     - -77.2 / -8,527 ps
     - -60.9 / -7,385 ps
   * - Hold buffers from the tree's repair
     - 7,750, one check left at -154.8 ps
     - 7,230, all within the 15 ps margin
   * - Overflow at global route
     - 0
     - 0
   * - WNS / TNS after global-route repair
     - -102.9 / -11,241 ps
     - -82.2 / -9,453 ps
   * - Hold buffers from global-route repair
     - 537, RSZ-0064 left
     - 558, all within the margin
   * - Worst setup endpoint
     - ``u_pilot_path/comb_i[30]``
     - ``u_pilot_path/comb_i[30]``

The hold check that r05 and r06 left at -154.8 ps was not a shift path. It
ran from an ``adc_dclk`` lockup latch into a ``clk_cfg`` flop's SI pin, an
asynchronous pair that the constraints did not bound; with the bound it
leaves the repair. The ``clk_core`` window and the shift-mode spread were
judged on estimated wires only; this run was not routed, and the RTL split of
the CIC sum (commit 060f3ef) came after it.
