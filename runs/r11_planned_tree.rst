Run r11: a planned clock tree on r10's placement
================================================

The clock tree of r10 misses the specification's window of 250 to 350 ps at
every ``clk_core`` sink. A planned tree was tried on r10's placed database
(the same commit, with the tree scripts kept beside this record in
``r11_planned_tree/``, which rebuild it when copied into ``flow/``). It adds a
BUFx12 at each functional clock port, moves the clock gates to ICGx4, and
after the tree splits or moves leaves that stand away from their sinks, takes
out the builder's delay buffers above late subtrees, hangs the SRAM clock pins
through group buffers aimed 40 ps ahead of the registers, feeds late leaves
one level higher and delays early ones.

On r08's placement it had met skew (67.9 ps) and the ``clk_cfg`` match
(13.2 ps) on estimated wires, with ``clk_core`` at 345.5 to 413.4 ps and the
worst clock-pin slew at TT of 78.9 ps. On r10's placement it made the tree
later, so it was not taken into the flow:

.. list-table::
   :header-rows: 1

   * - Figure, SS, estimated wires
     - r10 tree
     - r11 tree
   * - ``clk_core`` registers
     - 357.9 to 428.3 ps (mean 382.3)
     - 429.5 to 493.2 ps (mean 447.8)
   * - ``clk_core`` SRAM pins
     - 378.5 to 428.5 ps
     - 364.8 to 482.9 ps
   * - ``clk_core`` spread, all sinks
     - 70.6 ps
     - 128.4 ps
   * - ``clk_cfg`` mean
     - 388.1 ps
     - 456.0 ps
   * - Setup WNS after the tree's repair
     - -0.2 ps
     - +0.0 ps
   * - Hold buffers from the tree's repair
     - 5,452
     - 5,161

The figures come from ``scripts/clock_report.tcl`` on each ``4_cts.odb``,
which reports the window as not judged on estimated wires. In both trees the
tree builder pads every gated tree to the matched filter's, whose 3,920 sinks
take 120 to 190 ps below their gate, and the SRAM pins are among the latest
sinks. A tree that meets 350 ps needs a faster structure below the matched
filter's and the frame sync's gates. Global route of r11 ended at -24.6 ps
(9 endpoints, -84.8 ps) with 238 hold buffers, against r10's -26.7 ps.
