Run r19: loss-counter ECO on release 1.1
========================================

Run r19 applied the loss-counter change to release 1.1's routed database as
an ECO. ``LOST_WORDS``, ``FRAMES_DROPPED`` and ``MIDAMBLE_MISSES`` now stop at
0xFFFF. The frozen RTL and flow were left as they are. The run used a clone of
1e6a6e8 whose ``build/flow`` held r18's results, the database of release 1.1,
and was brought to 9eb8221 before its views and sign-off. The commits between
change the ECO's make folders, the copy's sync and the views, not its
database.
Before the ECO, the seven stage stamps from synthesis to the final stage were
computed again and equalled r18's, so release 1.1's database is the one that
``make signoff`` rebuilds. The targets ran in order: ``make eco-patch``,
``eco-timing`` and ``eco-equiv``, then ``eco-route``, ``eco-final``,
``eco-views`` and ``eco-picture``.

Patch
-----

``eco/saturating_counters.patch`` touches 11 files with 271 changed lines.
In the RTL, three counters in ``rxfe_fifo_read_control.sv``,
``rxfe_frame_writer.sv`` and ``rxfe_frame_sync.sv`` take a 17-bit sum whose
carry selects 0xFFFF. The model, the testbench, the case generator with its
new ``lost_words`` case, and the specification, interface and integration
documents make up the rest. No register was added or renamed.

The patched copy was synthesized with the flow's own settings, which took
6:43. The cone comparison then compared all 14,705 registers of the two
netlists. Resynthesis mapped 4,959 cones differently, and a SAT proof showed
4,911 of them equal, which left exactly the 48 counter bits:

.. code-block:: text

   cone_diff: 14705 registers compared, 4959 cones differ in structure (48 of them expected)
   cone_diff: 4911 restructured cones are equal, 48 expected cones differ
   cone_diff: estimate from the netlists: 311 cells added (311 cone cells, 0 ties), 211 cone cells removed of 297, 472 nets rerouted (311 new, 161 existing)

That estimate was written down before the patch touched the database. The
ECO configuration's goals are twice it (622 cells added, 422 removed, 944
nets rerouted), with no start cell moved.

Copying the cones
-----------------

The old cones held 307 cells, and 210 of them lost every load once the D
pins moved. Of the new cones' 311 cells, 48 were not copied, because 41 of
their nets compute the same logic as a net that the old cones already read.
One of them is the inverter after the core reset synchroniser, which roots the
reset's buffer tree. The copied cells therefore join that tree's branches
(``net20613``, 23 inputs, and ``net20612``, 1) and not its root. The 323
cone inputs all took a net that fed the old cones at that place: 63 are
buffered branches, and 260 are the source pin's own net, which the old cones
read unbuffered too. None fell back to a source that the old cones did not
read.

.. code-block:: text

   cone_patch: 263 cells copied and 0 tie cells added, 210 cone cells removed, 263 nets added, 141 existing nets changed, 210 nets removed
   cone_patch: removed 35 filler and 134 decap cells under the new cells
   cone_patch: cells added 269 (263 copied, 0 ties, 4 repair buffers, 2 taps)
   cone_patch: nets with changed pins 410 (269 new, 141 existing), nets removed 210

The copied cells kept their synthesis sizes, and nine pins missed a slew
limit on the estimates. The resizer then ran on the new nets alone, with every
other net held, and added four buffers. Two held branches whose new loads lay
far from their old pins still missed, so a buffer was put at the branch's
nearest old pin (``eco_sat_tap*``). Only the new cells were placed, with every
other cell locked, and the script checks that no start cell moved or changed
its master.

The placed patch was timed at SS in ``func`` before routing. Release 1.1's
SPEF gave the unchanged nets, and the 410 new and changed nets were estimated
from placement. A changed net's routed parasitics would miss its new pins.

.. code-block:: text

   patch_timing: setup through the new cells 103.1 ps
   patch_timing: hold through the new cells 92.9 ps
   patch_timing: setup through the changed nets 30.3 ps
   patch_timing: hold through the changed nets 45.9 ps
   patch_timing: setup overall 5.6 ps
   patch_timing: hold overall 38.5 ps
   patch_timing: 0 pins over a slew or capacitance limit

The patch's own proof (``eco/cone_equiv.py``) wrote both databases'
netlists. It proved the 48 changed cones equal to the patched synthesis and
found the cones of 59,887 other endpoints unchanged. A copy with one input of
``eco_sat_lost_words_cell10`` moved to the next bit failed it on four
registers.

Routing
-------

The router stopped with DRT-1231 in the rerouting repair of r12 to r14,
each time on a D, SI or SE pin of an untouched scan flop. SDFHx1 has those
pins as M2 bars. The routed database stores each net's wire as paths, and a
path that the last routing pass split at a worker's edge ends there. When the
database is read back, that end counts as a connection wherever it lies on a
pin shape. Where it lies on an M2 bar beyond the pin's last access point, a
worker whose box edge is that gcell line holds the pin with no access point
inside, and stops. Two of the seven pins that stopped r12 to r14 are among the
34 such pins of r18. One of them is
``u_multiplier_2/b[9]_reg/D``, whose wire splits at x = 168.720 um on a bar
that spans 168.710 to 168.862 um, left of the pin's first access point at
168.741 um.

``eco/eco_route.tcl`` computes pin access on the patched placement first.
It then finds every kept wire that meets a pin off its access points and
routes those nets again with the changed ones. The incremental global router
reroutes only nets whose pins move inside the increment. The patch was placed
in an earlier session, so one terminal of each net is taken off before
``global_route -start_incremental`` and put back once the wires are cleared.

.. code-block:: text

   ECO route: 410 changed nets listed (2 s)
   ECO route: pin access done, 18329 access points (497 s)
   ECO route: 73 kept nets meet a pin off its access points and are routed again (544 s)
   [INFO GRT-0009] rerouting 483 nets.
   ECO route: cleared 214 wires, 483 nets routed globally (551 s)
   [INFO DRT-0199]   Number of violations = 2236.
   [INFO DRT-0199]   Number of violations = 446.
   [INFO DRT-0199]   Number of violations = 320.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:51:34, elapsed time = 00:40:34, memory = 41907.13 (MB), peak = 47718.75 (MB)
   [INFO ANT-0002] Found 0 net violations.
   ECO route: PASS: 0 violations, 0 antenna violations, 0 unrouted nets; wrote build/eco/flow/eco_routed.odb.new (3469 s)

The router sweeps the whole die in each iteration, as in a full route, so it
needed the same memory. On 8 threads the step took 57:59, with a peak of
48.86 GB (``/usr/bin/time``) and the swap file in use. No pin stopped the
router. The final stage and the GDS merge of the ECO's variant took 8
minutes.

A stand-in patch of 200 buffers routed with the same script before the real
patch was ready. It ran 687 violations after iteration 0 and 272 after
iteration 1, and no DRT-1231. It was stopped at the start of iteration 2,
because two routes do not fit in the machine's memory, and it was not
finished.

Sign-off
--------

``signoff run signoff/rxfe_eco.toml --record -j 11`` on the ECO's GDS ran
for 32 minutes. Every check passed except ``rebuilt``, because the views of
release 1.2 had not yet been committed. The views were then written from the
same database and committed at 9eb8221. The LEF is byte for byte release
1.1's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  rtl          7 of 7 items passed, 896 s
   PASS  routing      6 of 6 items passed, 1835 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   SIGNOFF FAIL rxfe-eco (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, record

``signoff run signoff/rxfe_eco.toml --release -j 11`` on the same build at
9eb8221 then passed every check:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 374 s
   PASS  routing      6 of 6 items passed, 2077 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 41 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxfe-eco: 31 passed; not applicable: lock, antenna, levels

The frozen check found no change to the ports, pins, pin order, outline or
clock tree, and no start cell moved. The 210 swept cells are its only
exceptions (``signoff/rxfe_eco.frozen.toml``, written by ``make
eco-frozen``). The goals read 269 cells added (at most 622), 210 removed (at
most 422), 839 nets rerouted (at most 944) and 0 moved. The router changed
the wires of 356 nets beyond the 483 that the ECO's step routed again.

Setup fell from +5.6 ps to +0.04 ps at SS in ``func``, on
``u_timing_recovery/u_matched_filter/g_output[0].g_tap[4].u_multiplier/carry_row[9]_reg``
to ``product[30]_reg``. That register lies at (99.0, 131.5) um, among the
new cells of the frame counters.

The path was later traced from the SS reports and SS SPEF files of both
sign-off runs. It is r18's worst path too, with the same cells and
flavours. Every stage is 0.1 to 0.6 ps slower: the launching clock arrives
2.4 ps later, the data take 4.1 ps longer and the capturing clock arrives
0.8 ps later. The path's nets keep their resistor networks (the same number
of segments, one more on ``clknet_0_core_clock``) and gain coupling
capacitance, with more capacitor entries in the SPEF:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - r18
     - r19
   * - ``clknet_leaf_1_core_clock`` (``clkbuf_leaf_1_core_clock``)
     - 6.7 fF
     - 7.7 fF
   * - ``clknet_1_0__leaf_core_clock`` (``clkbuf_1_0__f_core_clock``)
     - 24.0 fF
     - 24.3 fF
   * - ``net17986`` (``place17987``)
     - 7.2 fF
     - 7.3 fF
   * - ``_079077_`` (``_211963_``)
     - 1.6 fF
     - 1.9 fF

The new and rerouted wires therefore run beside the ``clk_core`` trunk and
this multiplier's nets. Which of the 839 rerouted nets they are was not read.

Own reports
-----------

``make eco-reports`` ran the project's reports on the ECO's database, its
extraction, the activity of its sign-off workload run and the patched RTL,
with release 1.1's placed database for the floorplan check, in 22 minutes
on 4 threads. Every report passed:

.. code-block:: text

   SS func: clock_report: PASS at SS in func, 0 failed
   SS: multicycle_hold: PASS at SS in func, 0 failed
   hold_ledger: PASS, 0 failed
   cell_mix: PASS, 0 failed
   power_split: PASS, 0 failed
   check_floorplan: 0 failed
   16 passed, 0 failed
   13 passed, 0 failed

The clock report reads ``clk_core`` at 290.5 to 347.9 ps at SS, 2.1 ps
inside the window at the latest sink, with a spread of 57.5 ps. The
four-state run read the patched RTL (``RTL from build/eco/src/rtl``) and
printed its one known assertion message.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r19 (ECO)
   * - Setup, worst (sign-off)
     - +5.6 ps
     - +0.04 ps
   * - Hold, worst (sign-off)
     - +3.9 ps (FF, ``shift``)
     - +4.4 ps (FF, ``shift``)
   * - Clock-pin slew at TT
     - 58.7 ps
     - 58.7 ps
   * - Worst data slew at SS
     - 0.259 ns
     - 0.304 ns (a new cell's pin)
   * - Static IR drop, VDD
     - 1.36%
     - 1.36%
   * - Power on the workload at TT
     - 158.7 mW
     - 158.7 mW
   * - Standard-cell area
     - 21,466.3 um2
     - 21,472.1 um2
   * - ``clk_core`` at SS (own clock report)
     - 289.6 to 346.3 ps
     - 290.5 to 347.9 ps
   * - ``clk_cfg`` match
     - 2.6 ps
     - 3.7 ps
   * - ``scan_clk`` spread in ``shift`` at SS
     - 61.5 ps
     - 59.6 ps
   * - Hold cells (own ledger)
     - 4,886, 1.66% of area
     - 4,886, 1.66% of area
   * - SLVT share of cells
     - 7.50%
     - 7.52%
   * - Wire length
     - 739,457 um
     - 744,047 um

Release 1.1's ECO figure
------------------------

Release 1.1's own ECO printed about -4,000 ps of setup after its threshold
swaps, before it read the SPEF again. A replay of ``flow/eco_repair.tcl``'s
sequence on r18's database, with the flow's files read only, printed the
same figure:

.. code-block:: text

   ECO after threshold swaps: setup WNS -4032.4 ps, TNS -1217002.3 ps

At that point ``report_worst_slack -max`` read +5.62 ps, ``report_tns`` 0,
every register data pin's ``slack_max`` was above -100 ps, and
``report_parasitic_annotation`` gave the same 155 unannotated drivers as
before the swaps. The seven swaps made one by one with plain
``replace_cell`` never read below -6.3 ps. The figure is a stale
incremental worst-slack and total-slack result in the timer after
``replace_cell`` amid path queries. No path and no parasitics are missing,
and reading the SPEF again forces a full update.

Release 1.1's configuration
---------------------------

``signoff/rxfe.toml`` now takes the settings that it shares with the ECO's
configuration from ``signoff/rxfe.common.toml``. Run at 9eb8221 with ``-j 3``
on r18's database in the same build, it still passed with release 1.1's
figures (setup +5.62 ps, hold +3.89 ps, 158.71 mW):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not done or not checked
-----------------------

- ``make signoff`` was not run as one command with the ECO in it.
- The stand-in route was not finished (see Routing).
- Hold at FF was not read on the placed patch, only after routing.
- The wires that add the coupling on the worst path were not named.
- No route of this block without the pin scan was run, so the stop that
  the scan prevents rests on the probes of r18's database and on two of
  r12 to r14's stopped pins, not on a reproduced stop.
- The scan compares a wire's contacts with the access points stored for each
  cell type and pin, not for each placed instance, so it can miss a few.
- The ECO's antenna rounds found nothing to repair, but the kit has no
  antenna rules (sign-off's ``antenna`` is not applicable), so that step is
  not tested here.
