Topminnow-RXFE release notes
============================

Next release, 1.3 (signed off on run r27, not yet cut)
------------------------------------------------------

**State: run r27, the present tree's layout, is signed off (SIGNOFF PASS,
29 checks); the release has not been cut and ``signoff run --release``
has not been run.** Release 1.3
mends four defects of release 1.2. Each has a testbench run that fails on
release 1.2's RTL and passes on the present RTL.

- The timing loop's integrator rounds its step to nearest and is held
  within the range that keeps ``W`` between 1.25 and 1.75, so the loop
  locks on weak signals and leaves the clamp when the signal returns
  (``timing_lock``). The pilot loop's integrator rounds the same way above
  a ``ki_shift`` of 16.
- The back half drains without further words: a frame whose samples have
  entered is written and starts to leave within 30 ``clk_core`` cycles of
  the last beat's entry (``drain``).
- A ``PILOT_FREQ`` commit reaches the pilot NCO at one beat at any word rate
  (``commit_pause``).
- The loss counters' saturation is part of the RTL instead of an ECO.

The own clock report judges the ``clk_core`` window from an ideal edge at
the clock pin. On that basis release 1.2 misses the floor by up to 12 ps
(237.7 ps at SS on r18's timing models). Run r27's final database meets
it: 296.7 to 345.7 ps at SS from the pin, SRAM clock pins 310.0 to
340.5 ps.

Run r27 (``runs/r27_route_memory.rst``) is the signed-off layout of
release 1.3: synthesis, placement (with the scan stitch that keeps a
synchroniser's first stage off the end of every clock domain's part), the
tree step, which gives back clock skew after its repair, and global route
at -26.97 ps from an empty build folder; detailed routing in steps to 0
violations; the ECO stage, whose clock step moved 33 late ``clk_core``
registers to earlier leaves (four had stood over the 350 ps ceiling, up to
350.8 ps); the final stage, the views and sign-off. Sign-off said SIGNOFF
PASS: setup +9.5 ps at SS, hold +5.6 ps at FF, clock-pin slew 51.1 ps,
1.36% drop, 157.5 mW, ``crossings`` 5 of 5, and its record renewed. The
layout was built in three makes over two sessions (``make grt``, ``make
route``, then ``make eco`` and ``make signoff RENEW=1``); the command has
not run from an empty folder in one piece. Run r26
(``runs/r26_routed_clock_ceiling.rst``), signed off before it on the same
RTL, was routed by the router's own schedule with swap in use; the
present flow no longer rebuilds it. Run r23, the layout before r26,
failed ``crossings`` and ``record``.

Changes of the flow in release 1.3:

- The tree step hangs each SRAM clock pin on a buffer that drives register
  clock pins; a buffer that drives only clock gates no longer counts.
- The ECO stage repairs a slew or capacitance miss and delays any
  ``clk_core`` SRAM clock pin that arrives before the earliest register;
  it repairs with new wires by default and routes the changed nets with
  every kept wire that meets a pin off its access points; a last step swaps
  threshold flavours where the new wires leave setup or hold missed.
- The scan stitch keeps a synchroniser's first stage off the end of every
  clock domain's part of a chain (sign-off's ``crossings`` passed on r26).
- After its timing repair, the tree step takes an early-leaf delay off a
  leaf that launches a failing path, or puts one on the leaf that captures
  it, within the 80 ps spread and under the latest ``clk_core`` sink, and
  repairs again.
- The ECO stage runs the clock report on the routed block's extraction; a
  ``clk_core`` clock pin over the 350 ps ceiling sends the block to repair,
  where each register over 346 ps moves to a leaf of its clock source
  within 30 um that arrives early enough, when setup at it and hold from it
  allow.
- Detailed routing runs in steps (``flow/route_steps.tcl``), in the routing
  stage and the ECO stage: the passes that rip up every net use regions of
  14 gcells instead of the router's 7, so that the router holds fewer
  regions at once. Run r27 routed the block so to 0 violations without
  swap, at a peak of 35.9 GB against r26's 48.94 GB with swap
  (``runs/r27_route_memory.rst``), and its ECO stage rerouted 334 nets
  so at a peak of 29.7 GB. The memory guard of ``make route`` and ``make
  eco`` asks for the routing stage's peak and 4 GB of headroom.

Release 1.2
-----------

**State: released at 9eb8221.** Release 1.2 is release 1.1 with one
functional ECO on its routed database. ``LOST_WORDS``, ``FRAMES_DROPPED`` and
``MIDAMBLE_MISSES`` stop at 0xFFFF instead of wrapping, and ``FRAMES_SENT``
still wraps. ``LOST_WORDS`` still counts each gap modulo 2^14, so a single
outage of 16,384 words adds nothing (integration notes, Release 1.2).

Commit of record
~~~~~~~~~~~~~~~~

The commit of record is 9eb8221. Its database is run r19
(``runs/r19_eco.rst``), the loss-counter ECO on r18's routed database, which
is release 1.1's. The frozen RTL, flow and release 1.1's configuration are
unchanged. The change lives in ``eco/``, and its sign-off configuration is
``signoff/rxfe_eco.toml``. On r19's build at 9eb8221, ``signoff run
signoff/rxfe_eco.toml --release`` said SIGNOFF PASS with 31 checks
passed, including ``rebuilt`` (7 of 7 views equal), ``record`` (18 of 18
figures within tolerance of the first run's), ``frozen`` and ``goals``.
Run r20 (``runs/r20_signoff_command.rst``) rebuilt the ECO's database with
``make signoff`` from r18's results at 28bb126, byte for byte r19's, and
both configurations passed again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off on r19)
     - Value
   * - Setup, worst over SS, TT and FF in both modes
     - +0.04 ps (SS, ``func``, a matched-filter multiplier path)
   * - Hold, worst
     - +4.4 ps (FF, ``shift``, ``s_axil_wdata[25]``); +5.5 ps in ``func``
   * - Clock-pin slew at TT
     - 58.7 ps, 0 of 14,707 pins over 60 ps
   * - Static IR drop
     - 1.36% on VDD, 0.99% on VSS
   * - Power on the workload at TT
     - 158.7 mW
   * - Standard-cell area
     - 21,472.1 um2
   * - ``clk_core`` insertion at SS (project's clock report)
     - 290.5 to 347.9 ps with the ports' driving cell and the 5% late
       derate; from an ideal edge at the pin, r18's timing models give 237.7
       to 305.5 ps, under the 250 ps floor
   * - ECO size
     - 269 cells added, 210 removed, 0 moved, 839 nets rerouted

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Function: the three loss counters stop at 0xFFFF. The patch
  (``eco/saturating_counters.patch``) also carries the model, the bench's
  ``lost_words`` case in the ``clock_stop`` run, and the specification,
  interface and integration text. Unit benches in ``make directed`` test
  the frame counters' limits and ``FRAMES_SENT``'s wrap, which no bench run
  reaches, and fail on release 1.1's RTL.
- Layout: the 48 counter bits' cones were copied into the routed database
  and the old cones swept. No register, clock gate, scan connection, port or
  kept cell changed or moved. The LEF is byte for byte release 1.1's.
- Margins that fell: setup from +5.6 to +0.04 ps, on a matched-filter
  multiplier path whose launching register lies among the new cells (at
  99.0, 131.5 um). The detailed router moves neighbouring wires too, and 839
  nets were rerouted against the 483 that the ECO cleared. The path and its
  cells are r18's worst. Its nets kept their wires and gained up to 1.0 fF
  each of coupling to new or rerouted neighbours, which makes every stage
  0.1 to 0.6 ps slower. Hold rose from +3.9 to +4.4 ps.

Release 1.1
-----------

**State: released at e0d004c, replaced by release 1.2.** Release 1.1 is the block signed off by
``signoff run signoff/rxfe.toml --release`` with the verdict SIGNOFF PASS,
and the first on which the project's own reports meet every target of the
specification, the ``clk_core`` insertion window included.

Commit of record
~~~~~~~~~~~~~~~~

The commit of record is e0d004c. Its database is run r18
(``runs/r18_release.rst``), a clean clone of ae44323 taken from synthesis to
GDS in one build folder. The commits between ae44323 and e0d004c change
documents, the committed views and ``runs/signoff.csv`` only, so the flow
inputs of e0d004c are those of r18. On r18's build at e0d004c,
``signoff run signoff/rxfe.toml --release`` said SIGNOFF PASS with 29
checks passed, including ``rebuilt`` (7 of 7 views equal) and ``record``
(18 of 18 figures within tolerance of the first run's).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off on r18)
     - Value
   * - Setup, worst over SS, TT and FF in both modes
     - +5.6 ps (SS, ``func``)
   * - Hold, worst
     - +3.9 ps (FF, ``shift``); +5.1 ps in ``func``
   * - Clock-pin slew at TT
     - 58.7 ps, 0 of 14,707 pins over 60 ps
   * - Static IR drop
     - 1.36% on VDD, 0.99% on VSS
   * - Power on the workload at TT
     - 158.7 mW, 10.4 mW of it clock
   * - Standard-cell area
     - 21,466.3 um2
   * - ``clk_core`` insertion at SS (project's clock report)
     - 289.6 to 346.3 ps, window 250 to 350 ps

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock tree (ae44323, design review row P17): the matched filter's clock
  gate is split into four and the frame sync's into three at their sink
  clusters before the tree is built (``CTS_GATE_CLONES`` in
  ``flow/config.mk``), and SRAMs that share a tree net are fed from one
  branch buffer. ``clk_core`` moved from 318.7-384.6 ps (r17) to
  289.6-346.3 ps at SS, routed and extracted, and the clock power on the
  workload from 12.0 to 10.4 mW.
- The block has 25 clock gates in place of 20. Sign-off's ``equiv`` proves
  every register's clock and edge equal to the synthesized netlist's.
- Margins that fell: hold from +6.9 to +3.9 ps and clock-pin slew from
  47.9 to 58.7 ps of its 60 ps limit. The hand-off Liberty model's clock
  tree path at the ``clk_core`` pin spans 237.7 to 305.5 ps at SS (r17:
  263.3 to 341.0 ps), since it counts neither the driving cell nor the
  derate (integration notes, Clock insertion).

What is open
~~~~~~~~~~~~

Every open item is a row of ``signoff/pending``, and none is a sign-off
check or a target of the specification: detailed routing needs about
49 GB, and the ECO's rerouting repair stops on this block, so the ECO makes
threshold swaps only.

Release 1.0
-----------

**State: released at 1ad8939, replaced by release 1.1.** Release 1.0 is
the block signed off by ``signoff run signoff/rxfe.toml --release`` with the
verdict SIGNOFF PASS. Its clock report missed the ``clk_core`` window.

Commit of record
~~~~~~~~~~~~~~~~

The commit of record is 1ad8939. Its database is run r17
(``runs/r17_release.rst``), a clean clone of e08bb56 taken from synthesis to
GDS in one build folder. The commits between e08bb56 and 1ad8939 change
documents, the committed views and ``runs/signoff.csv`` only, and a fresh
clone of 1ad8939 computes the same seven stage stamps as r17's build
(synthesis 61b0509f to final 9a765b09), so ``make signoff`` from that
commit redoes exactly r17's stages. On r17's build at 1ad8939, ``signoff run
signoff/rxfe.toml --release`` said SIGNOFF PASS with 29 checks passed,
including ``rebuilt`` (7 of 7 views equal) and ``record`` (18 of 18 figures
within tolerance of the first run's). The head may carry later changes
that no run has signed off, and this release does not include them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off on r17)
     - Value
   * - Setup, worst over SS, TT and FF in both modes
     - +6.3 ps (SS, ``func``)
   * - Hold, worst
     - +6.9 ps (FF)
   * - Clock-pin slew at TT
     - 47.9 ps, 0 of 14,707 pins over 60 ps
   * - Static IR drop
     - 1.36% on VDD, 0.99% on VSS
   * - Power on the workload at TT
     - 160.4 mW, 12.0 mW of it clock
   * - Standard-cell area
     - 21,571.8 um2 (sign-off utilization 55.2%)

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- The frozen RTL (from 060f3ef) with its bit-exact model, the top-level
  bench, the directed tests and proofs.
- The constraints of the ``func`` and ``shift`` modes and the flow mode.
- The flow from RTL to a filled, routed GDS (``make final``), its scripted
  ECO stage (``make eco``) and the hand-off views (``make views``): the
  layout, a LEF abstract, Liberty models at SS, TT and FF, the netlists with
  and without supplies, the SPEF, the constraints of each mode and the scan
  description. The LEF, the Liberty models, the mode constraints and the
  scan description are committed under ``views/`` (``make views-commit``)
  from r17, where sign-off's ``rebuilt`` check compares each with the view
  rebuilt from the routed database (7 of 7 items passed). The GDS,
  netlists and SPEF are rebuilt by ``make views``.
- The project's own reports (``make reports``): clock insertion and skew,
  hold ledger (5,592 cells, 1.88% of cell area), cell flavours (SLVT 7.40%
  of cells), multicycle hold, power split, floorplan and scan, scan shift
  (16 of 16 chains) and the four-state reset run (13 of 13).

What is open
~~~~~~~~~~~~

Every open item is a row of ``signoff/pending``, and none is a sign-off
check. The project's clock report reads ``clk_core`` at 318.7 to 384.6 ps
at SS on r17 against the 250 to 350 ps window, measured with the
constraints' 5% late derate and the ports' driving cell. The hand-off
Liberty model of the same database gives 263.3 to 341.0 ps. Four attempts
have missed the window. ae44323, after the commit of record, splits the two
deepest clock gates and gives the SRAMs one branch buffer per shared net
(design review, row P17). It moves the estimated insertion at the tree step
from 363.7-429.9 to 329.1-386.4 ps. Release 1.1 carries it, routed and
signed off in run r18, where the window is met. Detailed routing needs
about 49 GB, and the ECO's rerouting repair stops on this block, so the ECO
makes threshold swaps only.

Changes since the first routed pass (run r06)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: the CIC block sum and the NCO's odd phase are split over earlier
  beats (060f3ef), with no change in the timing of any output; the RTL is
  frozen from there. Register names and state encodings are kept through
  synthesis (a71fdea), so that sign-off's ``rtl`` check matches every
  register.
- Constraints: ``clk_cfg`` and ``clk_core`` paths take 60 ps of setup
  uncertainty both ways (3cd417d); the SRAM checks are derated with their
  delays; the scan ports' func paths are bounded per clock pair (d082244).
- Floorplan: the frozen outline as fixed numbers (8a189e4); the north bank
  row mirrored and both bank rows 6.48 um inside the core edge (bfb2e20),
  so that global route's repair finds rows beyond the banks; the wrapper
  that widened that step's legalization window is gone (42ee8d9).
- Power grid: M7 straps, M8 and M9 rebuilt, and no M5 to M8 via stacks
  (12a3754), to remove the deck's M6 width and V7 enclosure markers.
- Clock trees: SLVT root muxes and clock gates, the SRAM clock pins on
  buffers of their own, ``clk_cfg`` padded to ``clk_core``, ``scan_clk``
  delayed ahead of the ``adc_dclk`` mux (1ac451b, 89a3a5c).
- Scan: chains ordered by clock-tree leaf after the tree (bb60c76), with the
  scan ports' buffers kept through the reorder (3c1b872) and every port's
  net named after its port (b803c47).
- Closure: a scripted ECO stage on the routed, extracted block (99fe0db,
  59b0917), which repairs slew, setup and hold, legalizes only what it
  changed and routes the changed nets (50ac3e8 for its access check). Its
  router stopped with DRT-1231 on every run of this block, so by default it
  makes threshold swaps only and keeps every wire (bbb3d80).
- Clock-pin and data slew: slow clock leaves split in two and lone sinks
  given a buffer (0d9864f, 4388ca9); slew repaired 30% inside the limit
  after global routing (0d9864f); the ``clk_cfg`` pad stops 30 ps short of
  ``clk_core`` on the estimates (0d9864f).
- Hold: the scan inputs get 25 ps of margin in the tree's repair (4388ca9).
- Shift: ``scan_clk`` is delayed at the ``clk_cfg`` root mux as well as the
  ``adc_dclk`` mux (b302413), which took its spread in shift from 88.9 to
  65.8 ps.
- Hand-off: the view scripts (0ae1aeb) and the ``[[rebuilt]]`` entries
  (bec965e).
