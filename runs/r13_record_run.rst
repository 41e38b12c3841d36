Run r13: the frozen RTL from a fresh clone with the scan reorder and ECO fixes
===========================================================================

Commit 2232daf was cloned fresh and taken through synthesis and placement
with ``make grt`` on 8 threads. Before the tree step the clone was moved to
3c1b872 and then to 8b6462b, which change only the tree step (the scan
reorder) and the ECO; the stage stamps showed that synthesis, floorplan and
placement kept their inputs, and ``make grt`` redid the tree and global
route only. Detailed routing ran with ``make route`` on 6 threads. The clone
was moved to b81adbe (the ECO's routing step and the review table only) for
``make eco``.

Flow to global route
--------------------

.. list-table::
   :header-rows: 1

   * - Step (8 threads unless named)
     - Result
     - Time, peak memory
   * - Synthesis
     - 159,312 cells, 145,113 logic cells, 14,705 registers, as r10 and r12
     - 8.6 min, 1.0 GB
   * - Floorplan, macros, taps, grid
     - as r12
     - 1.4 min
   * - Placement
     - 26 scan ports buffered by the placement hook, as r12
     - 11.6 min, 3.1 GB
   * - Clock tree and repair
     - 3 scan buffers removed by the chain reorder (r12: 15), 5,443 hold
       buffers (r12: 5,452), -0.236 ps after the repair
     - 12.8 min, 3.9 GB
   * - Global route and repair
     - no overflow, -27.6 ps on 9 endpoints (flow mode; r12 -26.7 ps),
       171 hold buffers (r12: 174), 994,516 um of global wire
     - 25.8 min, 5.2 GB

Placement, the tree and global route ran beside the ECO trials on r12's
database below, which took up to 48 GB and 6 threads, so their times are
longer than r12's and say nothing about the flow itself.

What changed and why
--------------------

Scan reorder (review row P10). In r12 the chain reorder after the tree gave
a chain's new first flop the ``scan_in`` port's own net; the port buffer
then had no load and was removed, and ``scan_in[1]`` met its flop bare
(sign-off's ``port_buffers`` item and the shift hold miss of 26.7 ps at SS).
The new first flop now takes the net that fed the old first flop. On r13's
tree database every one of the 32 scan ports drives one buffer and nothing
else (odb query on ``4_cts.odb``).

Clock-pin slew, a failed attempt. r12's worst clock pins (78.4 ps at TT,
limit 60) sat on one leaf of ``clk_core``: ``clkbuf_leaf_4_core_clock_regs``,
a BUFx12 driving 30 shadow registers over 78 x 45 um, 34 fF of wire and
57.7 ps at its output at SS, fed by a net that already had 58.9 ps at SS
(read on r12's pre-ECO database with sign-off's SS SPEF). A step was added
after the tree that gave every leaf with a sink over 55 ps at SS (placement
estimates) a second buffer of the same cell from the same parent, with the
sinks halved along the leaf's longer side. On r13's placement it split 25
leaves in three passes, and the worst clock-pin slew on estimates rose to
124.4 ps at SS: each new buffer loads a parent net that is already near
59 ps, and leaves with two sinks stayed over the target, so the slew comes
from the level above the leaves as much as from the leaves. The step was
taken out again (8b6462b) before the run went on; the clock-pin slew miss
stays open. A fix has to rebuild the last two levels together (leaf fanout
and the parent's drive), not split leaves alone.

ECO, repair. The repair now runs ``repair_design`` on the extracted wires
ahead of timing repair, since r12's data slew misses (0.396 ns at SS on 81
pins) came mostly from one placement buffer's 94 loads, and it locks every
unchanged cell while the detailed placer legalizes the new ones. On r12's
routed database (a copy, ``build/s4c``) the new repair found 3 slew
violations and buffered them, resized 14 cells, swapped pins on 3 and
inserted 35 hold buffers; setup went from -3.7 to +10.5 ps and hold from
-21.2 to +10.1 ps on its estimates. 159,920 unchanged cells were locked,
208 cells were new, resized or reconnected, and 417 nets were left to route.

ECO, routing. On r12's repaired database (the older repair, 303 nets) the
router stopped with DRT-1231 five times on untouched scan enable pins: four
times on
``u_pilot_path/u_delay_line/g_bank[0].u_sram/write_data_hold[15]_reg/SE``
(in r12's ``make eco``; again after the wires of all 1,276 nets with a pin
without a preferred access point had been cleared; twice more while the
retry's name lookup and clearing were being fixed, the last of which cleared
its net), then once on
``u_timing_recovery/g_farrow[1].u_farrow/g_component[1].product_2[18]_reg/SE``.
Both flops and their neighbours were unmoved, and the nearest changed cell
lay about 25 um away. Each net, once cleared, routed without a stop on the
next attempt. The sixth attempt had passed both pins and stood at 60% of its
first iteration (489 violations) when it was stopped to free the memory for
r13's detailed routing; its outcome is unknown. Each attempt spent about
15 minutes in pin access and 10 in routing before the stop. The ECO's
routing step now clears the wires of every scan enable net before it routes,
and keeps the retry for any other pin.

Detailed routing
----------------

``make route`` on 6 threads: 44,344, 5,404, 3,526, 73, 7, 6, 6, then 0
violations in 128 minutes with a peak of 48.9 GB (a 32 GB swap file on;
about 2.4 GB of it in use at the most). 0 antenna violations; 739,848 um of
wire (M2 231,288, M3 285,370, M4 184,782, M5 18,402, M6 19,706, M7 299) and
1,648,126 vias. The layout and the count of violations are those of r12
within 0.1%.

Extracted slack of the routed block
-----------------------------------

The ECO's first step (flow mode, slow and fast corners, the one extraction)
read setup -5.9 ps (TNS -11.3 ps) and hold -3.5 ps. The bare scan input is
gone: r12 read -21.2 ps of hold on ``scan_in[1]``'s link.

.. code-block:: text

   setup  u_pilot_path/u_cic/g_component[0].partial[30]_reg/D                            -5.89
          u_timing_recovery/u_matched_filter/g_output[2].g_tap[4].u_multiplier/carry_row[16]_reg/D  -5.21
          u_pilot_path/u_cic/g_component[0].partial[27]_reg/D                            -0.20
   hold   u_regfile/write_data[21]_reg/D                                                 -3.52
          u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg/SI          -3.02

ECO
---

Repair (``flow/eco_repair.tcl``, 8 threads): ``repair_design`` found 4 slew
violations and put 5 buffers on 4 nets; setup repair resized 11 cells up and
swapped pins on 1; hold repair inserted 8 buffers. On its estimates setup
reached +11.0 ps and hold +10.1 ps. 159,927 unchanged cells were locked while
the new ones were legalized; 239 cells were new, resized or reconnected, and
525 nets were left to route, to which the routing step added the 423 scan
enable nets (948 nets).

Routing (``flow/eco_route.tcl``, 6 threads) stopped twice with DRT-1231,
each time in a later iteration than in r12 and on pins that the scan enable
clearing does not cover:

.. code-block:: text

   attempt 1  7,555 then 1,203 violations, then DRT-1231 on
              u_pilot_path/u_mixer/g_sample[0].u_rotator/u_i_cosine/carry_row[9]_reg/D
              u_timing_recovery/u_matched_filter/g_output[2].g_tap[5].u_multiplier/sum_row[28]_reg/SI
   attempt 2  DRT-1231 on
              u_timing_recovery/g_farrow[1].u_farrow/g_component[0].u_multiplier_3/sum_row[19]_reg/SI
   attempt 3  7,560, 1,203, 600, then 0 violations (02:25 UTC); fill and later steps
              not run before the session ended

So the stops are not tied to scan enable pins: r13's were on data and scan
inputs. Each attempt takes about 60 minutes on this database (pin access,
then routing until the stop). The third attempt is the Makefile's last.

Not done in r13
---------------

Written at 01:45 UTC, with the third routing attempt of the ECO still
running. The ECO's fill step, ``make final``, ``make views``, the sign-off
run with ``--record`` and ``make reports`` have not run on r13, so there is
no sign-off verdict, no ``runs/signoff.csv`` and no committed view from it.
No layout picture of r13 is committed; its routed layout is r12's within the
figures above (see ``r12_routed.png``).

Views, trial
------------

``scripts/views/write_views.sh`` ran end to end on r12's pre-ECO final
database (outside the flow, into a scratch folder): all 11 views written,
each step's own check passed. The timing models' insertion from the clock
port read, at SS, ``clk_core`` 294.1 ps mean, 272.0 to 328.2 ps over 14,230
register sinks, ``clk_cfg`` 307.8 ps mean, ``adc_dclk`` 96.5 ps; at TT 228.5,
236.8 and 73.8 ps; at FF 192.9, 197.5 and 61.7 ps. These are extracted
wires on r12's routed tree, and lie inside the 250 to 350 ps window, against
357.9 to 428.5 ps that the clock report read on estimated wires of r10's
tree. The clock report has not been run on a routed database, and its
figure (SRAM clock pins included) decides the target.

CI
--

``.ci/run`` in a clean clone of bec965e with an empty HOME passed (exit 0) in
about 28 minutes, beside the ECO.
