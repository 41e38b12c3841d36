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

``make route`` on 8 threads (``ROUTE_CORES=8``, where r14 used 6), with the
two 16 GB swap files: 44,531, 5,400, 3,392, 81, 5, 5, then 0 violations in
2:00:19 with a peak of 48.9 GB (r14: 162 minutes on 6 threads). The second
iteration followed r14's course closely (23,445 violations at 60% against
23,734).

Extracted slack and limits of the routed block
----------------------------------------------

The ECO's first step (flow mode, slow and fast corners, the one extraction)
read setup -4.5 ps (TNS -4.5 ps, ``u_pilot_path/u_cic/g_component[0].partial[30]_reg/D``)
and hold -4.2 ps (``scan_in[0]`` to
``u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI``,
the endpoint that r14's sign-off missed).

A scratch measurement (not committed) read the register clock pins and every
slew limit at SS on that extraction, and the same on r14's routed block:

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted, before the ECO)
     - r14
     - r15
   * - Register clock pins over 60 ps
     - 53 (worst 90.6 ps, ``u_config_shadow/cfg_mf_coef[47]_reg/CLK``)
     - 1 (85.5 ps, ``scan_lockup_1_476/CLK``); next worst 55.1 ps
   * - Register clock pins over 50 ps
     - 101
     - 25
   * - Pins over a slew limit
     - 81 (sign-off: 72 at SS)
     - 0

On r14 sign-off read 36 clock pins over 60 ps at TT where this measurement
read 53 at SS, so the SS extraction reads about 10% above sign-off's TT. The
one clock pin left is the lockup latch that the tree step had already read
at 124.4 ps: a single sink on a ``clk_cfg`` tree net whose buffers lie about
100 um away. It needs its own buffer or a place near its net; the split
leaves leaves of fewer than four sinks alone.

The threshold-swap ECO (``flow/eco_threshold.tcl``) then made 8 swaps (3 for
setup, 5 for hold): setup +6.1 ps, hold -0.9 ps and 0 pins over a slew or
capacitance limit on the extraction read again. The hold miss left is the
``scan_in[0]`` path, whose port buffer is now the slowest flavour. Its
input budget counts from a reference register's clock arrival in the
matched filter, and the capture register sits on another leaf, about 25 ps
later at FF in r14's sign-off; global route repaired hold to 15 ps on its
estimates, so the estimates misjudge the skew between those two leaves by
about 19 ps. The rerouting repair (``ECO_ROUTE_REPAIR=1``) would add a hold
buffer; it stopped with DRT-1231 on every earlier run and was not tried.

The ECO's own lines (``5_4_eco_extract.log``, ``5_4_eco_repair.log`` and
``5_4_eco_finish.log`` of the r15 build):

.. code-block:: text

   ECO before: setup WNS -4.5 ps, TNS -4.5 ps, hold WNS -4.2 ps
   ECO: threshold setup: u_pilot_path/u_cic/history_step[2]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL,
        setup at u_pilot_path/u_cic/g_component[0].partial[30]_reg/D -4.5 -> 13.2 ps, hold through it 31.4 ps
   ECO: threshold hold: scan_port_buffer_0 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at
        u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI -4.2 -> -0.9 ps
   ECO: threshold hold: no cell on the path to u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI (-0.9 ps) can be made slower
   ECO: 8 cells changed flavour (3 swaps for setup, 5 for hold, 0 for slew and capacitance); 0 pins over a slew or capacitance limit
   ECO after: setup WNS 6.1 ps, TNS 0.0 ps, hold WNS -0.9 ps

The ECO's last step read the same setup +6.1 ps and hold -0.9 ps on its
second extraction, and ``make final`` wrote the GDS at 22:36 UTC (ECO 14
minutes, final 11). r15 has no sign-off run: the figures above are the
flow's own and a scratch measurement's, not sign-off's.

.. image:: r15_routed.png
   :alt: Run r15 after the threshold-swap ECO, layers M4 to M7 and the SRAMs

Sign-off
--------

``make views-commit`` (views written one corner a session) and then
``signoff run signoff/rxfe.toml -j 10 --record`` ran on r15's GDS in the
r15 build (23:27 to 00:16 UTC, 49 minutes; the longest check, ``routing``,
took 2,904 s). The verdict:

.. code-block:: text

   SIGNOFF FAIL rxfe (not signed off): 25 passed; failed: slack, electrical; open: clocks;
     not applicable: lock, frozen, antenna, levels, faults, record

``slack`` and ``electrical`` failed only on their pending rows, since
nothing failed under them: every item of both passed, and the rows are
removed. What sign-off read:

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r14
     - r15
   * - Setup, worst of func at SS
     - +6.8 ps
     - +6.1 ps (``cfg_mf_coef[45]_reg`` to a matched-filter ``sum_row`` flop)
   * - Hold, worst in shift
     - -2.9 ps at FF (``scan_in[0]``)
     - +0.3 ps at FF, +4.7 ps at TT (both ``scan_in[0]`` to
       ``product_i_sine[10]_reg/SI``), +6.2 ps at SS (``scan_in[15]``)
   * - Hold, worst in func
     - met
     - +6.4 ps at FF (``midamble_misses[15]_reg`` to ``frames_dropped[12]_reg/SI``)
   * - Data slew, worst at SS
     - 0.388 ns, 72 pins over 0.32
     - 0.269 ns (``_266414_/B``), 0 pins over at any corner
   * - Clock-pin slew at TT
     - 81.1 ps on 36 pins
     - 78.9 ps on 1 pin, ``scan_lockup_1_476/CLK`` (open)
   * - Static IR drop
     - 1.36% VDD, 0.99% VSS
     - 1.36% VDD, 0.99% VSS
   * - Power on the workload at TT
     - 160.1 mW
     - 160.4 mW
   * - Routing
     - 0 violations, 0 opens
     - 0 violations, 0 opens of 160,989 nets

Every other check passed, ``rebuilt`` on the views that this run wrote.
The one open item is the lockup latch that the flow's extraction had read at
85.5 ps at SS. Its cause and fix are in the next run (r16).

The hold on ``scan_in[0]`` passed with 0.3 ps to spare. Sign-off read it
3.2 ps better than r14's (+0.3 against -2.9 ps at FF), while the flow's
extraction after the ECO read it 0.9 ps worse (-0.9 against -0.0 ps), so
the flow's figure on this path does not foretell sign-off's to within a few
picoseconds. The next run therefore gives the scan inputs 25 ps of hold
margin in the tree's repair.
