Run r14: the record run from a clean clone, two tree trials, and the ECO's access check
=====================================================================================

The machine of the earlier runs was replaced, so no database of r13 was
left. Commit 898f1d5 was cloned fresh into the build cache and taken through
``make grt`` on 8 threads and ``make route`` on 6 threads. Every stage up to
global route gave r13's figures exactly (synthesis 159,312 cells; 5,443 hold
buffers after the tree; -27.623 ps on 9 endpoints and 171 hold buffers at
global route), so the flow repeats at a fixed thread count.

Tree trials (not taken into the flow)
-------------------------------------

Two clones took r14's placement (the same ``3_place.odb``) through the tree
and global route with the tree builder's clustering changed in
``flow/config.mk``, to read whether smaller leaves close the clock-pin slew
miss (sign-off ``clocks``: 78.4 ps at TT on 36 pins in r12, limit 60). The
slew is the worst clock-pin slew at SS on the placement estimates, read with
a scratch script (not committed) from each ``4_cts.odb``; the insertion and
spread come from ``scripts/clock_report.tcl`` on the same databases, which
judges the window only on a routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow (size 30, 50 um, buffers 100 um apart)
     - A: size 20, 40 um
     - B: size 20, 40 um, buffers 80 um apart
   * - Clock pins over 60 ps at SS, estimated
     - 58 (worst 82.1 ps, ``cfg_mf_coef[47]``)
     - 26 (worst 68.6 ps, frame sync)
     - 20 (worst 71.2 ps, frame sync)
   * - ``clk_core`` sinks, SS, estimated
     - 357.9 to 428.5 ps
     - 336.5 to 432.9 ps
     - 396.4 to 468.0 ps
   * - ``clk_core`` spread (limit 80 ps)
     - 70.6 ps
     - 96.4 ps
     - 71.6 ps
   * - Setup after the tree's repair
     - -0.2 ps
     - -8.9 ps
     - -0.3 ps
   * - Hold buffers, tree and global route
     - 5,443 and 171
     - 4,673 and 237
     - 5,216, global route stopped
   * - Global route, setup
     - -27.6 ps, 9 endpoints
     - -40.2 ps, 19 endpoints
     - stopped at -24.1 ps (repair not finished)

What the trials say. The flow's worst leaf (``clkbuf_leaf_4_core_clock_regs``,
a BUFx12 with 30 loads over 78 x 45 um) has 55.5 ps at its output and
82.1 ps at its far pins, with 73.8 ps at its input from a parent that drives
11 leaves over 164 x 66 um: most of the slew is in the leaf's wire, not in
its driver, so a larger leaf buffer would not close it. Smaller clusters
take that leaf away, but A widens the ``clk_core`` spread past 80 ps and
loses 12.6 ps at global route, and B adds about 40 ps of insertion. In both,
the worst pins move to one frame-sync leaf
(``clkbuf_leaf_*_u_frame_buffer/u_sync/gated_clk``): 20 flops on a strip of
113 x 15 um, 38.5 ps at the buffer and 68.6 ps at the far end, which the
clustering's 40 um diameter did not split. Neither variant meets 60 ps, so
the flow keeps its tree. A fix needs leaves no longer than about 50 um with
the spread held, for example the frame sync's strip split in two at its
middle, and the same clustering as A with the ``clk_core`` spread balanced
again; it was not tried.

Detailed routing
----------------

``make route`` on 6 threads, with two 16 GB swap files: 44,236, 5,464,
3,468, 90, 8, 8, then 0 violations in 162 minutes (2:42:19) with a peak of
48.95 GB (about 1.2 GB of swap in use). 0 antenna violations; 739,877 um of
wire and 1,647,169 vias. The first iteration had 44,236 violations where
r13's had 44,344, so the router does not repeat exactly at 6 threads; it
took 34 minutes longer than r13's, with the machine's memory full from the
second iteration on.

Extracted slack of the routed block
-----------------------------------

The ECO's first step (flow mode, slow and fast corners, the one extraction)
read setup -4.2 ps (TNS -18.9 ps) and hold -3.3 ps:

.. code-block:: text

   setup  u_pilot_path/u_cic/g_component[0].partial[30]_reg/D                           -4.15
          u_timing_recovery/u_nco/step_register[0]_reg/D                                -2.42
          u_timing_recovery/u_matched_filter/g_output[2].g_tap[4].u_multiplier/carry_row[16]_reg/D  -2.04
   hold   u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI (scan_clk)  -3.27
          u_regfile/write_data[21]_reg/D (scan_clk)                                     -2.28

ECO
---

Repair (``flow/eco_repair.tcl``, 8 threads): ``repair_design`` found 3 slew
violations and put 4 buffers on 3 nets; setup repair resized 18 cells (17 up,
1 to another threshold voltage) and swapped pins on 2; hold repair inserted
9 buffers. On its estimates setup reached +10.9 ps and hold +10.1 ps.
159,922 unchanged cells were locked while the new ones were legalized; 162
cells were new, resized or reconnected, and 313 nets were left to route.

Routing (``flow/eco_route.tcl`` at 50ac3e8, 6 threads). The step now runs
pin access before the router and compares each routed pin's preferred access
points with those that the routed block stored. The reasoning: the router
stops with DRT-1231 when a worker finds a net's kept wire on a pin but none
of the pin's access points inside its own box (read in the router's source,
``FlexDRWorker::initNet_term_helper``), and the guess was that this
happens where the access points differ from those the wire was routed to
(shown wrong below). Of 560,818 routed
pins, 6 had moved access points, on 5 nets (two matched-filter flops of
``g_output[1].g_tap[5]``, their shared clock net and one gate), and those 5
nets were cleared with the 425 scan enable nets and the repair's 313, so 743
nets were left to route. The comparison costs one more pin access (about
10 minutes on 6 threads, 1.5 GB).

The check did not prevent the stops. The first attempt reached 7,534 and
then 1,090 violations and stopped with DRT-1231 on two pins that were not
among the six:

.. code-block:: text

   u_timing_recovery/u_matched_filter/g_output[2].g_tap[6].u_multiplier/carry_row[28]_reg/SI
   u_timing_recovery/g_farrow[0].u_farrow/g_component[0].u_multiplier_2/b[9]_reg/D

So moved access points are not the cause, or not the only one. What is
left of the reading of the router's source is that a kept wire meets its pin
inside a worker's outer box while every access point of the pin lies outside
the worker's own box, which needs no change of access points; this was not
checked on these pins. The retry cleared both nets and the second attempt
started at about 09:05 UTC. Its outcome, fill, ``make final``, the views and
the sign-off run are not in this record: the session's time ran out first.

The second attempt did not finish either: the session ended during its first
pass, which also ended every run.

Threshold-swap ECO
------------------

The kit's three threshold flavours of each cell have the same LEF outline,
pins and obstructions and differ only in their implant layers (all 212
cells of the three LEFs compared, suffix and implant layer names set aside).
A flavour swap therefore keeps every wire. The ECO's repair now starts with
such swaps on the routed block's own extraction (``flow/eco_threshold.tcl``,
6ea5121 and the commit after it), and keeps the wires whatever they leave
unless ``ECO_ROUTE_REPAIR = 1`` asks for the rerouting repair.
``tests/eco/bad_family.sh`` shows the geometry check refusing a family with
one moved pin.

Two faults were met on the way. The resizer's own threshold move
(``repair_timing -sequence vt_swap``) stopped with EST-0104 (inconsistent
parasitics state) on the routed block, so the swaps are made with
``replace_cell`` by the step itself. A path read by ``find_timing_paths`` must
be read in full before any further slack query, because the session crashed
(signal 11) when a hold path was read after one.

On r14's routed block (``make eco`` in the r14 clone, 8 threads):

.. code-block:: text

   ECO before, on the extracted wires: setup WNS -4.2 ps, TNS -18.9 ps, hold WNS -3.3 ps
   ECO: 636 masters in 212 threshold families of equal geometry; 0 families differ and are not swapped
   ECO: threshold setup: u_pilot_path/u_cic/history_step[2]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL,
        setup at u_pilot_path/u_cic/g_component[0].partial[30]_reg/D -4.2 -> 13.5 ps, hold through it 31.4 ps
   ECO: threshold hold: scan_port_buffer_0 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R,
        hold at u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI -3.3 -> -0.0 ps
   ECO after threshold swaps, the extracted wires read again: setup WNS 6.7 ps, TNS 0.0 ps, hold WNS -0.0 ps
   ECO: 15 cells changed flavour (9 swaps for setup, 5 for hold, 1 for slew and capacitance);
        72 pins over a slew or capacitance limit

.. list-table::
   :header-rows: 1

   * - Figure (flow mode, SS and FF, one extraction)
     - routed
     - after the swaps
   * - Setup WNS
     - -4.2 ps (24 endpoints at the 10 ps repair margin)
     - +6.7 ps
   * - Hold WNS
     - -3.3 ps
     - -0.0 ps (the scan input's port buffer is already the slowest flavour)
   * - Pins over the 320 ps slew limit at SS
     - 1 listed (``_286847_/B``), see below
     - 72 (worst 388.1 ps at ``_293264_/B``)

The slew miss is the 94-load net of one placement buffer (r12's sign-off
read 81 pins, worst 0.396 ns at the same pin). A faster flavour of its
driver does not close it; it needs the buffers of the rerouting repair. The
first limit report of the session listed only that driver's input pin, and
the 72 pins appeared once the extraction had been read again. That
difference was not explained.

The ECO took 16 minutes (extraction, repair, the routing step with nothing
to route, fill and the second extraction, which read the same setup +6.7 ps
and hold -0.0 ps), and ``make final`` 11 minutes to the GDS.

.. image:: r14_routed.png
   :alt: Run r14 after the threshold-swap ECO, layers M4 to M7 and the SRAMs

Sign-off
--------

``signoff run signoff/rxfe.toml -j 8 --record`` ran from 15:24 to about
16:30 UTC in the r14 clone, whose ``signoff/pending`` was still the one of
50ac3e8. Its verdict:

.. code-block:: text

   SIGNOFF FAIL rxfe (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, power,
   ir, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults
   FAIL  structure, equiv, rtl, power, gatesim, ir, record
                      fail pending/*: nothing fails under the pending row: remove the row
   OPEN  electrical   fail slew/func/SS: 72 pins over; worst _293264_/B 0.3881 ns (at most 0.32)
                      (TT 38 pins, FF 37 pins, the same in shift)
   OPEN  slack        fail hold/shift/FF: -0.002878 ns, scan_in[0] to
                      u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI;
                      2 of 30307 endpoints miss, by 0.004861 ns in all
   OPEN  clocks       fail slew/func/TT: 81.077 ps (at most 60), u_config_shadow/cfg_mf_coef[47]_reg/CLK;
                      36 of 14707 pins over (the same in shift)
   PASS  routing      6 of 6 items passed
   FAIL  record       note: 16 figures were written to runs/signoff.csv, not compared

What this says:

- The scan output naming fault of r12 is gone. ``rtl``, ``equiv``,
  ``structure``, ``gatesim``, ``power`` and ``ir`` pass every item of their
  own and fail only because their pending rows are stale, so those rows are
  removed. Static IR drop is 1.36% on VDD and 0.99% on VSS, with 160 mW in
  the drop analysis.
- Setup is met at SS, TT and FF in both modes. Hold misses by 2.9 ps at FF
  in shift on one scan input path whose port buffer is already the slowest
  flavour.
- The data slew miss and the clock-pin slew miss remain. Both need new
  cells and wires: buffers on one placement buffer's net, and a tree with
  shorter leaves.

Every FAIL is a stale pending row, so the rows of ``rtl``, ``equiv``,
``structure``, ``gatesim``, ``power``, ``ir`` and ``record`` are removed. The
figures that sign-off wrote (``runs/signoff.csv``, written by ``signoff run
--record``) are committed as the record that later runs are compared with.
With those rows gone, the misses left are the three open checks.
