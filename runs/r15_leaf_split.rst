Run r15: split clock leaves, a later clk_cfg pad and a wider slew margin at global route
======================================================================================

Run r14's sign-off left three open checks: clock-pin slew at TT (81.1 ps on
36 pins, limit 60), data slew at SS (72 pins over 0.32 ns, worst 0.388 ns)
and hold at FF in shift (-2.9 ps on ``scan_in[0]``). The project's clock
report on r14's routed block also missed the insertion window (``clk_core``
318.8 to 385.0 ps at SS, window 250 to 350) and the ``clk_cfg`` match
(15.6 ps above ``clk_core``, limit 15). Run r15 takes r14's placement
(``3_place.odb`` of the clean clone of 898f1d5; every file that placement
reads is unchanged since) through the tree and global routing with three
changes made at their causes. The build is a clone of the commit of this
record with r14's synthesis, floorplan and placement results copied in, so
the stage stamps redo only the tree and the routing stages.

Causes read on r14
------------------

Clock-pin slew. r14's tree trials (``r14_record_run.rst``) found the worst
leaf (``clkbuf_leaf_4_core_clock_regs``, 30 flops over 78 x 45 um) slow in its
wire, not in its driver, and smaller clusters in the tree builder moved the
spread or the insertion. The worst clock-pin slew at SS on the placement
estimates read within 1 ps of sign-off's TT figure (82.1 against 81.1 ps).

Data slew. A scratch probe (not committed) on r14's routed block found the
worst pins on one net: ``net20374``, driven by the placement buffer
``place20375`` (a ``BUFx5``) into 94 gate inputs inside 18 x 13 um. Its
worst load read 294 ps on placement estimates and 388 ps on the extracted
wires. Across the block, 1,162 load pins read over 224 ps extracted against
224 on the estimates: the routed wires of heavily loaded nets carry about a
third more capacitance than the estimates, and the flow repaired slew to
only 10% inside the limit.

``clk_cfg`` match. r14 padded the ``clk_cfg`` root until its estimated mean
was within 15 ps of ``clk_core``'s and stopped 4.4 ps above it (386.8 against
382.4 ps); routed and extracted, ``clk_cfg`` was 15.6 ps above (360.2 against
344.6 ps), since the deeper ``clk_core`` tree loses about 20 ps more of its
estimated wire delay.

Changes (``flow/cts_post.tcl``, ``flow/route_pre.tcl``)
--------------------------------------------------------

- After the SRAM clock pins are hung on the register tree, each leaf whose
  worst register clock pin reads over 50 ps at SS on the estimates is cut in
  two across its longer side at the median sink. A second buffer of the same
  master, fed from the leaf's own input net, takes the far half, and each
  buffer moves to the middle of its half, so the leaf keeps its depth. Up to
  three passes.
- The ``clk_cfg`` padding stops once its estimated mean is less than 30 ps
  below ``clk_core``'s.
- The repair after global routing works to 30% inside the slew limit (the
  placement stage keeps 10%). The nets into kept cells (the root muxes'
  selects and the ``scan_clk`` delay buffers) are kept as well, since with
  the wider margin the repair stopped with RSZ-3006 on the ``clk_cfg`` root
  mux's select, whose load pin is kept.

Two faults were met on the way. In the tree step's session the timer did not
follow odb edits: a first trial (its clone is not kept) read every split leaf
at its old slew and split 34 leaves in three passes, 10 to 12 to 21 over the
target, where the slews had in fact fallen. The step now clears the timer and
reads the constraints again after each pass, before the built tree's
reference pins are set up, since a second reading with those stops on the
ports' reference-pin delays.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (4_cts.odb, SS, estimated wires)
     - r14
     - r15
   * - Leaves over 50 ps at a register clock pin before the split
     - 10
     - 10, then 3, 2 and 1 after each pass; 12 leaves split
   * - Worst register clock pin after the tree's repair
     - 82.1 ps (58 pins over 60 ps)
     - 124.4 ps at one lockup latch (``scan_lockup_1_476``), the only leaf
       over 60 ps; it has a single register sink and is not split
   * - ``clk_core`` sinks (``scripts/clock_report.tcl``)
     - 357.9 to 428.5 ps, spread 70.6 ps
     - 363.7 to 429.9 ps, spread 66.2 ps
   * - ``clk_cfg`` mean against ``clk_core``'s
     - 4.4 ps above (tree step)
     - 19.3 ps below (clock report), 20.0 ps below (tree step), 6 pad
       buffers against 7
   * - Early leaves delayed
     - 230
     - 251
   * - Setup after the tree's repair
     - -0.2 ps
     - +0.1 ps (met)
   * - Hold buffers after the tree
     - 5,443
     - 5,689

The lockup latch's 124.4 ps is on the placement estimates. r14 had the same
latch on the same net, and its sign-off read at most 81.1 ps at TT on any
clock pin, so the estimate of that long single-sink wire is pessimistic;
whether it holds on the routed block is read at sign-off.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Slew repair after global routing
     - 10% margin
     - 30% margin: 105 violations found, 176 buffers in 95 nets, 12 cells resized
   * - Setup WNS after repair
     - -27.6 ps (9 endpoints)
     - -24.0 ps (8 endpoints, TNS -82.0 ps, worst ``u_pilot_path/u_cic/g_component[0].partial[30]``)
   * - Hold buffers at global route
     - 171
     - 167
   * - Overflow
     - 0
     - 0

The first run of r15's global route to write a database was lost: a second
copy of the step had been started on the same folder before the first had
finished, and stopping it left the first's database empty, so the step ran
again from the same inputs on 8 threads.

The second run gave the first's figures exactly (176 slew buffers in 95
nets, -23.971 ps on 8 endpoints, 167 hold buffers), so the step repeats at a
fixed thread count.

Detailed routing
----------------

``make route`` started at 20:11 UTC on 8 threads (``ROUTE_CORES=8``, where
r14 used 6), with the two 16 GB swap files. The first iteration ended at
about 20:56 with 44,531 violations (r14: 44,236) and the machine's memory
full; the second was at 60% at 21:22 with 23,445, close to r14's course
(23,734 at the same point). At r14's pace the router would end after the
time this session had left to land its work, so no routed, extracted or
signed-off figure of r15 exists. The tree and global-route figures above are
what r15 decided: the split removes the leaves that were slow in their wire
at the estimate that read sign-off's figure in r14, and the slew repair now
sees the nets that r14's extraction found over the limit.

A scratch measurement (not committed) on r14's routed block read the
register clock pins at SS on the ECO's extraction: 53 over 60 ps, worst
90.6 ps at ``u_config_shadow/cfg_mf_coef[47]_reg/CLK``, where sign-off read
36 over 60 ps and 81.1 ps at TT on the same pins, so the SS extraction reads
about 10% above sign-off's TT. The lockup latch that the estimates put at
124.4 ps was not among the ten worst pins there.

No layout picture is committed for r15, since it has no GDS.
