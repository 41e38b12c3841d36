Run r18: split clock gates, to global route
===========================================

Run r18 is a clean clone of ae44323 taken to global route with
``make grt NUM_CORES=4`` (08:29 to 09:46 UTC, beside r17's sign-off runs).
It carries the tree change that design review row P17 asks for. The two
deepest clock gates are split at their sink clusters before the tree is
built (``CTS_GATE_CLONES`` in ``flow/config.mk``), and SRAMs that share a
tree net are fed from one branch buffer. Detailed routing needs the whole
machine for two hours, so it was not started. The databases stay in the
build for the next run.

Floorplan and placement wrote the same databases as r14 and r17
(``2_4_floorplan_pdn`` 252641f0, ``3_3_place_gp`` cb0ecdc3, ``3_5_place_dp``
2fd05106). The tree step logged:

.. code-block:: text

   Split clock gate u_timing_recovery/u_matched_filter: 1149 sinks kept, 1140 on copy 1 at (133.3, 113.7) um, 772 on copy 2 at (185.4, 118.7) um, 855 on copy 3 at (85.7, 124.2) um
   Split clock gate u_frame_buffer/u_sync: 341 sinks kept, 10 on copy 1 at (44.7, 140.9) um, 26 on copy 2 at (191.9, 122.4) um
   Fed 8 SRAM clock buffers under clknet_2_2__leaf_core_clock_regs from clkbuf_sram_trunk_0
   Fed 8 SRAM clock buffers under clknet_2_3__leaf_core_clock_regs from clkbuf_sram_trunk_1
   Delayed 1 early clk_core leaves, 99th percentile at 375.1 ps

Results
-------

The clock figures are ``scripts/clock_report.tcl`` at SS on each run's
``5_1_grt.odb`` with placement estimates, which the report does not judge
against the window. On r17 the routed, extracted figures came out 45.0 ps
under these estimates at the earliest sink and 45.3 ps under them at the
latest.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - ``clk_core`` min, mean, max (ps)
     - 363.7, 383.3, 429.9
     - 329.1, 349.6, 386.4
   * - ``clk_core`` spread
     - 66.2 ps
     - 57.3 ps
   * - SRAM clock pins
     - 378.5 to 428.5 ps
     - 333.6 to 385.0 ps
   * - ``clk_cfg`` mean against ``clk_core``'s
     - 19.9 ps below
     - 10.0 ps below
   * - ``scan_clk`` spread in shift
     - 66.2 ps
     - 57.3 ps
   * - Early leaves delayed, ``clk_cfg`` pad buffers
     - 251, 6
     - 1, 5
   * - Hold buffers at the tree, at global route
     - 5,393, 199
     - 4,646, 240
   * - Setup after the tree's repair
     - +0.06 ps
     - -5.2 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at global route
     - -24.1 ps, 8 endpoints, TNS -82.3 ps
     - -23.7 ps, 16 endpoints, TNS -175.1 ps

The worst setup path at global route is the CIC path that r17 also ended
on. The repair's last lines for setup and hold:

.. code-block:: text

   final |  5 |  691 |  218 |  2 |  181 | +0.1% |  -23.685 |  -13851.4 |  -175.1 |  16 | u_pilot_path\/u_cic\/g_component\[0\].partial\[30\]_reg/D
   final |  0 |  240 |    0 | +0.1% |  15.001 |  0.000 | u_pilot_path/u_mixer/word_delay[3][12]_reg/D

No layout picture existed at this stage. The routed run, its picture and its
sign-off are in ``r18_release.rst``.

If r18's routed figures fall by as much as r17's did, ``clk_core`` would lie
at about 284 to 341 ps. That was an estimate, written before routing; the
routed figure is 289.6 to 346.3 ps (``r18_release.rst``).

Not run
-------

Detailed routing, the ECO, sign-off and the own reports on the routed block
have not run. The split gates share their original's enable and scan-enable
nets, so the logic is unchanged. Sign-off's ``equiv``, ``structure`` and
``gatesim`` checks have not yet seen a netlist with copied clock gates. The
SRAMs now clock earlier than the registers around the frame buffer banks,
which moves their input and output paths. Only the repair's totals above
have been read for those paths.
