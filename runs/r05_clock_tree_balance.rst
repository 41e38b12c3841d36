Run r05: clock tree with SRAM pins on their own buffers
=======================================================

The r03 tree was read again sink by sink, grouped by the cell that drives each
branch (SS, estimated wires, ``func`` mode with ``scan_mode`` held at 0). The
19 clock gates were balanced against the ungated branch to within about
60 ps. The 769 ps tail came from the post-tree hook, which hung the SRAM clock
pins (25 fF each) straight onto mid-tree nets, eight of them on one net whose
leaf buffer then took 324 ps, and which took every SRAM pin to be at the middle
of the macro's left edge when the pins are at its top corner.

The post-tree hook now gives each SRAM pin its own buffer at the pin, fed from
the nearest leaf's input net, adds a BUFx12 ahead of leaves that arrive more
than 45 ps before the 99th percentile, and pads ``clk_cfg`` behind its root mux
until its mean insertion matches ``clk_core``'s. The tree uses SLVT BUFx12 with
sink clustering and 100 um buffer spacing (``CTS_ARGS`` in ``flow/config.mk``).
The figures come from a tree-only run of the final scripts on the r02
placement, and the repair figures from a full tree step of the version just
before them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r03
     - r05
   * - ``clk_core``, all sinks
     - 250 to 350 ps
     - 440 to 769 ps
     - 373 to 457 ps
   * - ``clk_core`` spread, SRAMs included
     - 80 ps
     - 329 ps
     - 84 ps (registers alone 69 ps)
   * - SRAM clock pins
     - about 270 ps
     - 448 to 679 ps
     - 384 to 457 ps
   * - ``clk_cfg``
     - matches ``clk_core``
     - 232 to 257 ps (mean 242)
     - 378 to 404 ps (mean 393.5, ``clk_core`` 393.3)
   * - ``adc_dclk``
     - at most 350 ps
     - 154 to 176 ps
     - 125 to 140 ps
   * - Hold buffers after repair
     - under 10% of cell area
     - 11,701 (+3.0%)
     - 7,749 (+2.0%)
   * - Setup WNS / TNS after repair
     - 0
     - -56.8 / -6,961 ps
     - -77.2 / -8,527 ps

``clk_core`` still lands 23 to 107 ps above its window. The port and the root
mux alone take 99 ps, which leaves about 250 ps for the tree and the gates, so
the next step is a planned trunk with the gate outputs listed in
``clock_tree_synthesis -clk_nets``. The repair left one hold check at
-154.8 ps (``[WARNING RSZ-0064]``, ``u_regfile/mf_coef[12]_reg/SI``), a shift
path: the ``clk_cfg`` padding sits after the root mux, so ``scan_clk`` passes it
too, and the scan-only delay ahead of the ``adc_dclk`` mux that the plan
calls for does not exist yet. Routing, the TT and FF corners and shift-mode
skew were not examined.
