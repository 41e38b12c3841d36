Runs
====

Each row is a run that decided something. The record beside it has the
reports and the reasoning. Slack is setup at the SS corner in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - r01
     - synthesis (``MF_TAPS`` 13 and 9)
     - -108 (floorplan estimate, 9 taps)
     - -91,067
     - not run
     - not run
     - not run
     - 20,704 (13 taps), 17,766 (9 taps)
     - ``r01_trial_synthesis.rst``
   * - r02
     - detailed placement
     - -94.9 before repair, -37.9 after
     - -2,642 before, -160 after
     - not run
     - 1.96 (39 tiles) at global placement
     - not run
     - 20,419 with taps
     - ``r02_placement.rst``
   * - r03
     - clock tree
     - -56.8 after repair
     - -6,961
     - met with 11,701 buffers (15 ps margin)
     - not run
     - not run
     - +3.0% over r02
     - ``r03_first_clock_tree.rst``
   * - r04
     - detailed placement (CI clone)
     - -171.4 before repair, -135.8 after
     - -5,573 after
     - not run
     - not read
     - not run
     - not read
     - ``r04_placement_sensitivity.rst``
   * - r05
     - clock tree
     - -77.2 after repair
     - -8,527
     - 7,749 buffers, one shift path at -154.8
     - not run
     - not run
     - +2.0% over r02
     - ``r05_clock_tree_balance.rst``
   * - r06
     - GDS and full sign-off (clean clone of 724ab0e)
     - -66.8 (sign-off, extracted)
     - -774.5 (sign-off, 31 endpoints)
     - func met (+4.3 at FF), shift -32.7 at FF on two input ports
     - 0 at global route
     - 0 router markers; 481 deck markers beyond a stock block's
     - 21,245
     - ``r06_first_routed_pass.rst``
   * - r07
     - global route (clean clone of 4a2b760)
     - -82.2 (flow mode, global-route parasitics)
     - -9,453
     - repaired within the 15 ps margin
     - 0
     - not run
     - not read
     - ``r07_tree_rework.rst``
   * - r08
     - global route (clean clone of 060f3ef, then b13b041 for the route step)
     - +0.3 placed, -17.0 after the tree, -43.6 at global route
     - -595 (42 endpoints) at global route
     - repaired within the 15 ps margin
     - 0
     - not run
     - 19,884 after synthesis
     - ``r08_frozen_rtl.rst``
   * - r09
     - global route, stopped by DPL-0036 on one buffer (r08's netlist, working tree of bfb2e20 without the bank inset)
     - +0.8 placed, -30.8 after the tree
     - -117.7 (9 endpoints) after the tree
     - 5,530 buffers at the tree, within the 15 ps margin
     - 0
     - not run
     - 19,884 after synthesis
     - ``r09_bank_pins.rst``
   * - r10
     - detailed routing, ended by the memory limit in its second iteration (clean clone of 99fe0db)
     - +0.8 placed, -0.2 after the tree, -26.7 at global route
     - -95.5 (9 endpoints) at global route
     - 5,452 buffers at the tree, 174 at global route, within the 15 ps margin
     - 0
     - not run (44,145 router violations after the first iteration)
     - 20,121 after synthesis
     - ``r10_frozen_clean_run.rst``
   * - r11
     - global route (r10's placement with a planned tree)
     - +0.0 after the tree, -24.6 at global route
     - -84.8 (9 endpoints) at global route
     - 5,161 buffers at the tree, 238 at global route
     - 0
     - not run
     - as r10
     - ``r11_planned_tree.rst``
   * - r12
     - detailed routing (clean clone of 3f2c633, 59b0917 for the ECO), a sign-off run on a pre-ECO copy, the ECO's first trial
     - -26.7 at global route, -3.7 extracted after routing
     - -8.9 (6 endpoints) extracted
     - shift -26.7 at SS on ``scan_in[1]`` (sign-off, pre-ECO)
     - 0
     - 0 router violations; sign-off DRC met on the pre-ECO copy
     - as r10
     - ``r12_detailed_route.rst``
   * - r13
     - detailed routing and the ECO's repair and routing (clean clone, flow inputs of b81adbe); no sign-off run
     - -27.6 at global route, -5.9 extracted after routing, +11.0 on the ECO's estimates
     - -11.3 (3 endpoints) extracted
     - -3.5 extracted (flow mode), +10.1 on the ECO's estimates
     - 0
     - 0 router violations; the ECO's third routing attempt 0
     - as r10
     - ``r13_record_run.rst``
   * - r14
     - clean clone after the machine was replaced: detailed routing and the ECO (flow inputs of 898f1d5; rerouting ECO of 50ac3e8, then the threshold-swap ECO); two tree trials to global route
     - -27.6 at global route, -4.2 extracted after routing, +6.7 extracted after the threshold swaps
     - -18.9 extracted, 0 after the threshold swaps
     - -3.3 extracted (flow mode), -0.0 after the threshold swaps
     - 0
     - 0 router violations; the rerouting ECO stopped with DRT-1231, the threshold-swap ECO kept every wire
     - as r10
     - ``r14_record_run.rst``
   * - r15
     - tree, global and detailed route and the threshold-swap ECO's repair from r14's placement, with split clock leaves, the later ``clk_cfg`` pad and a 30% slew margin at global route (flow of 0d9864f), then ``make final`` and a sign-off run: SIGNOFF FAIL, one clock pin open (78.9 ps at TT), slack and electrical met
     - +0.1 after the tree, -24.0 at global route, -4.5 extracted after routing, +6.1 after the threshold swaps
     - -82.0 at global route, -4.5 extracted, 0 after the threshold swaps
     - -4.2 extracted (flow mode), -0.9 after the threshold swaps (``scan_in[0]``); sign-off +0.3 at FF in shift
     - 0
     - 0 router violations in 2:00:19 on 8 threads; sign-off routing, DRC and LVS met
     - as r10; 176 slew and 244 setup buffers inserted at global route
     - ``r15_leaf_split.rst``
   * - r16
     - tree, global and detailed route, the threshold-swap ECO and sign-off from r14's placement, with the lone clock sink buffered and a 25 ps hold margin on the scan inputs (flow of 4388ca9); sign-off: every item met, SIGNOFF FAIL only on three stale pending rows, then SIGNOFF PASS with the head's pending list
     - +0.06 after the tree, -24.1 at global route, -0.7 extracted after routing, +5.3 after the threshold swaps; sign-off +5.3
     - -82.3 at global route, -0.7 extracted, 0 after the threshold swaps
     - -0.6 extracted (flow mode), +5.9 after the threshold swaps; sign-off +5.9 at FF
     - 0
     - 0 router violations in 2:01:21 on 8 threads; sign-off routing, DRC and LVS met
     - as r10; 173 slew and 249 setup buffers inserted at global route
     - ``r16_lone_sink.rst``
   * - r17
     - clean clone of e08bb56 (the ``scan_clk`` delay at the ``clk_cfg`` mux added) from synthesis through detailed routing, the threshold-swap ECO, views and sign-off in one build folder; floorplan and placement databases equal r14's; SIGNOFF PASS on the first run; the release candidate (commit 1ad8939)
     - +0.06 after the tree, -24.1 at global route, -0.5 extracted after routing, +6.3 after the threshold swaps; sign-off +6.3
     - -82.3 at global route, -0.5 extracted, 0 after the threshold swaps
     - 5,393 hold buffers at the tree, 199 at global route; -0.6 extracted (flow mode), +5.6 after the threshold swaps; sign-off +6.9 at FF
     - 0
     - 0 router violations in 1:53:58 on 8 threads; sign-off routing, DRC and LVS met
     - 21,571.8 after the ECO; 174 slew and 244 setup buffers inserted at global route
     - ``r17_release.rst``
   * - r18
     - clean clone of ae44323 (the matched filter's and the frame sync's clock gates split at their sink clusters, SRAMs sharing a tree net fed from one branch buffer) from synthesis through detailed routing, the threshold-swap ECO, views, sign-off and the own reports in one build folder; floorplan and placement databases equal r17's; SIGNOFF PASS on the first run and every own report met, the ``clk_core`` window included (289.6 to 346.3 ps at SS); release 1.1 (commit e0d004c)
     - -5.2 after the tree, -23.7 at global route, -6.3 extracted after routing, +5.6 after the threshold swaps; sign-off +5.6
     - -175.1 at global route, -11.6 extracted, 0 after the threshold swaps
     - 4,646 hold buffers at the tree, 240 at global route; +4.1 extracted (flow mode), +5.1 after the threshold swaps; sign-off +3.9 at FF in shift
     - 0
     - 0 router violations in 1:31:22 on 8 threads; sign-off routing, DRC and LVS met
     - 21,466.3 after the ECO; 179 slew and 218 setup buffers inserted at global route
     - ``r18_gate_split_grt.rst``, ``r18_release.rst``
   * - r19
     - the loss-counter ECO on r18's routed database: the patched copy synthesized, 48 registers' cones copied (269 cells added, 210 swept, none moved), routed incrementally to 0 violations, final stage, views, sign-off and the own reports (``signoff/rxfe_eco.toml``); release 1.2 (commit 9eb8221)
     - +5.6 on estimates before routing (+103.1 through the new cells); sign-off +0.04
     - 0 on estimates; sign-off 0
     - +38.5 on estimates at SS; sign-off +4.4 at FF in shift
     - 0 (483 nets routed globally)
     - 2,236, 446, 320 and 0 router violations in four iterations (57:59 on 8 threads, peak 48.9 GB); sign-off routing, DRC and LVS met
     - 21,472.1
     - ``r19_eco.rst``
   * - r20
     - ``make signoff`` as one command in a clean clone of 28bb126 whose ``build/flow`` held r18's results: the ECO's patch, route, final stage and views, then release 1.1's and the ECO's sign-off and own reports side by side, in 2:28:29; SIGNOFF PASS on both configurations, every own report met; the ECO's database byte for byte r19's
     - sign-off +0.04 (ECO), +5.6 (release 1.1)
     - 0
     - sign-off +4.4 (ECO), +3.9 (release 1.1), at FF in shift
     - 0 (483 nets routed globally)
     - 2,236, 446, 320 and 0 router violations in four iterations (54:26 on 8 threads, peak 48.8 GB); sign-off routing, DRC and LVS met
     - 21,472.1 (ECO), 21,466.3 (release 1.1)
     - ``r20_signoff_command.rst``
   * - r21
     - ``make signoff`` in a clean clone of b19f56d from an empty build folder, stopped by its id after release 1.1's final GDS (2:20:49 on 8 threads); synthesis, floorplan, placement, clock tree, detailed route and final databases byte for byte r18's
     - +5.6 after the threshold swaps (flow's ECO stage); sign-off not run, database equal to r18's
     - 0 after the threshold swaps
     - +5.1 after the threshold swaps (flow mode); sign-off not run
     - 0
     - 44,740 to 0 router violations in six iterations (1:20:16 stage, peak 48.9 GB)
     - 21,466.3 (r18's database)
     - ``r20_signoff_command.rst``
   * - r18 thread probe
     - detailed routing of r18's global-route database on 4 threads, stopped at 40% of the first iteration, to compare memory with r18's 8 threads
     - not read
     - not read
     - not read
     - 0 (r18's)
     - not run to the end; 0.7 to 0.9 GB less memory than 8 threads at 10 to 40% of the first iteration
     - r18's
     - ``r18_route_threads.rst``
   * - r22 first form
     - the present RTL at 1459bf3 from synthesis in a build folder of its own, stopped by its process group id during the repair after global routing
     - +0.14 after the placement repair; -8.6 after the tree's repair; -36.8 at global route after 900 repair iterations (loop filter)
     - 0 after the placement repair; -5,355 (endpoint TNS) at global route when stopped
     - +15 margin met after the tree's repair (5,799 hold buffers)
     - 0
     - not run
     - 20,522.9 at synthesis
     - ``r22_release_1_3.rst``
   * - r22
     - the present RTL at 3c4d8c0 from synthesis to the flow's threshold-swap stage, in the build folder of the first form; detailed route 1:41:11 on 8 threads, peak 48.95 GB with 5.7 GB of swap
     - -0.08 after the placement repair; -12.1 after the tree's; -29.3 at global route; -14.3 routed and extracted; +5.4 after 21 threshold swaps (flow's ECO stage); sign-off not run
     - -41.9 routed, 0 after the swaps
     - +4.4 routed, +5.7 after the swaps (flow mode); sign-off not run
     - 0
     - 45,765, 5,187, 3,251, 74, 12, 9, 9 and 0 router violations in eight iterations; 14 pins over the 320 ps slew limit after the swaps (up to 328.9 ps)
     - 20,551.0 at synthesis
     - ``r22_release_1_3.rst``
   * - r23
     - r22's synthesis and placement (3c4d8c0 RTL) through the tree (5b6ddc3), routing, the ECO stage (b1eafcf, 5949e9f; its last step, da8ddd3, by hand), the final stage and views on 8 threads; detailed route 1:38:25, peak 48.97 GB; sign-off failed ``crossings`` and ``record``
     - -12.1 after the tree's repair; -29.4 at global route; -14.1 routed and extracted; +8.1 after the ECO stage (flow mode); sign-off ``slack`` 36 of 36 items passed
     - -33.6 routed, 0 after the ECO stage
     - +4.9 routed, -0.5 after the ECO's reroute, +5.5 after its last swaps (flow mode); sign-off ``slack`` passed
     - 0
     - 28,068, 4,315, 2,994, 70, 3, 3 and 0 router violations in seven iterations; the ECO's 483 nets 1,935 to 0 in seven; 0 pins over the slew limit (sign-off ``electrical`` passed)
     - 20,551.0 at synthesis (r22's)
     - ``r23_release_1_3.rst``
   * - r24
     - ``make signoff RENEW=1`` at cb1fae3 from an empty build folder on 8 threads, stopped by its process group in global routing's repair (2:00:09); synthesis's figures and the placement repair's slack equal r22's
     - -0.08 placed; -19.6 after the tree's repair; -47.2 in global routing's repair when stopped, on a path whose launch clock came 61.6 ps after its capture through two early-leaf delays
     - -42.4 after the tree's repair (endpoint total)
     - 6,263 hold buffers at the tree
     - 0
     - not run
     - 20,551.0 at synthesis (r22's)
     - ``r24_from_empty.rst``
   * - r25
     - ``make signoff RENEW=1`` at 7d6d8a6 in r24's build folder: r24's placement through the tree with its skew give-back (37:46) and global routing on 8 threads; detailed routing stopped in its second iteration (1:24 in, router peak 47.80 GB)
     - -19.6 after the tree's first repair, +0.002 after its second; -27.0 at global route (17 endpoints)
     - -200.8 at global route (endpoint total)
     - 6,263 and 3 hold buffers at the tree, 217 at global route
     - 0
     - 45,611 router violations after the first iteration; stopped
     - 20,551.0 at synthesis (r22's)
     - ``r25_tree_undelay.rst``
   * - r26
     - ``make signoff RENEW=1`` in r25's build folder at 7d20e9e: r25's global route through detailed routing on 8 threads (3:48:01, router peak 47.79 GB); stopped at the ECO stage's start and started again at 3bd3a2a, whose ECO stage has the clock step, and stopped in the ECO's routing; started again at 77b5bf4 (the same flow) and run to its end: ECO, final stage, views, sign-off (SIGNOFF PASS, 28 checks) and the own reports
     - -7.0 routed and extracted; +8.4 after the ECO (flow's extraction); +8.4 at sign-off (SS, func)
     - -18.9 routed; 0 after the ECO
     - +4.7 routed; 13 hold buffers in the ECO's repair; +6.2 at sign-off (FF, shift)
     - 0
     - detailed route 0 in seven iterations; the ECO's 655 nets 0 in four (2,515, 689, 595, 0); sign-off ``drc`` and ``routing`` passed; ``clk_core`` 297.4 to 347.4 ps from the pin after the ECO (351.9 before it)
     - 22,310.1 (sign-off)
     - ``r26_routed_clock_ceiling.rst``
   * - r27
     - ``make grt`` and ``make route`` from an empty build folder on 8 threads without swap, at 4a7ddb9 with d578211's changes (to global route) and 074e333 (detailed route); detailed routing in steps with regions of 14 gcells in the passes that rip up every net (2:21:51 to 0 violations at a peak of 35.9 GB by the make's clock (router 35.1 GB, in its fourth iteration, a pass over the violations' regions at the router's own size; 26.3 and 28.3 GB in the passes over every region)); in the next session, at 3ae4fb5, ``make eco`` (1:22:26, peak 29.7 GB, no swap) and ``make signoff RENEW=1``: final stage, views, sign-off (SIGNOFF PASS, 29 checks) and the own reports
     - -26.97 at global route (16 endpoints); -6.0 routed and extracted; +9.5 after the ECO (flow's extraction) and at sign-off (SS, func)
     - -200.4 at global route (endpoint total); -17.7 routed; 0 after the ECO
     - 6,263 and 3 hold buffers at the tree, 220 at global route; +2.7 routed; 4 hold buffers in the ECO's repair; +5.6 at sign-off (FF, shift)
     - 0
     - 29,071, 5,500, 5,267, 106, 2, 2 and 0 router violations in seven iterations; 0 antenna violations; the ECO's 334 nets 0 in five (988, 483, 478, 1, 0); sign-off ``drc`` and ``routing`` passed; ``clk_core`` 296.7 to 345.7 ps from the pin after the ECO (350.8 before it)
     - 22,307.8 (sign-off)
     - ``r27_route_memory.rst``
