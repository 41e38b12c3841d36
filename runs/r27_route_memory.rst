Run r27: detailed routing in steps, from an empty build folder to sign-off, without swap
========================================================================================

``make signoff`` stopped before detailed routing on machines of 49.5 GB
without swap: the memory guard asked for the router's peak of 48.9 GB and
4 GB of headroom, and every route so far had needed a swap file (r26:
router peak 47.79 GB, 48.94 GB by the make's clock, up to 4.0 GB of swap in
use). This run asks whether the router's memory comes from the design or
from the router's schedule, routes the block on this machine (49.5 GB,
no swap) with the schedule changed, and takes it through the ECO stage to
sign-off.

Where the memory goes
---------------------

The detailed router cuts the die into square regions of a number of gcells
(its table starts at 7) and routes them in four checkerboard groups. Each
group is routed in batches of at most 1,024 regions, and a region that has
been routed keeps its memory until its batch is written back. A region's
memory follows its extended box, the region plus the router's 2 um margin
on each side. The router's log for this block gives a gcell grid of 515 by
324 gcells of 570 nm, so a region of 7 gcells is 4.0 um and its box 8.0 um
square, and a group is about 870 regions: one batch. The router thus held a
quarter of the die's regions at once, each with a margin larger than
itself, and its first iteration peaked at 46 to 48 GB in every run since
r12 (``signoff/pending``, row ``route_memory``).

If that is the cause, smaller regions should not help, since 1,024 regions
a batch of boxes of 5.7 um (3 gcells) hold more margin per routed area, and
larger regions should: at 14 gcells a region is 8.0 um, its box 12.0 um, and
a group about 220 regions. A probe with regions of 3 gcells in every pass,
on the global-route database of this run's first start (below), held
29.9 GB at 10% of the first iteration and 36.6 GB after 13 minutes, when it
was stopped (the stock router on r18 held 18.0 GB at 10%,
``runs/r18_route_threads.rst``). Its log was lost with that session's
machine; the figures were read from it while it ran.

The change
----------

``flow/route_steps.tcl`` starts the router with ``-single_step_dr`` and
steps it through the router's own strategy table, one row an iteration
(``drt::detailed_route_step_drt``). Rows that rip up every net use regions
of ``ROUTE_ALL_SIZE`` gcells (14, ``flow/config.mk``), with the table's
offsets scaled to the size; the other rows, which visit only regions that
hold a violation, keep the table's sizes. A block that already holds wires
routes its first three passes incrementally, as the router's loop does.
``flow/route_detail.tcl`` puts the steps in place of ``detailed_route`` in
the routing stage, so the stage's antenna reroutes are stepped too, and
the ECO stage's route calls them directly. The router's widening of later
regions after a congested iteration is not repeated.

On the platform's gcd (``tests/route/route_steps.sh``), the steps with
``ROUTE_ALL_SIZE=7`` give the same DEF as the router's loop, from no wires
and as a reroute of 85 cleared nets; with 14 the route ends clean.

A first start of this run, in the session before this one, built the
block from an empty build folder to global routing (the tree delayed the
same 287 early leaves as r25's) and routed it in steps: the first iteration took 31:11 to 29,308
violations at a router peak of 26.5 GB (r26: 1:09:46, 45,611, 47.8 GB), and
the second ended at 5,428 violations (r26: 5,237) at 28.3 GB. The machine
was shut down in its third iteration, and its logs were lost; the figures
were read from them while it ran.

This run
--------

Run r27 is ``make grt`` and then ``make route`` in one checkout with an
empty build folder, on 8 threads, on this machine without swap, and in
the next session ``make eco`` and ``make signoff RENEW=1`` in the same
checkout and build folder (below). ``make
grt`` started at 08:12 UTC on commit 4a7ddb9 with the changes that commit
d578211 then took in, so its stage inputs are those of d578211 and later
commits; ``make route`` started at 10:11 UTC on commit 074e333.

The detailed placement step stopped once: the placement picture's call
passes ``-rd layers``, which a first version of the routed-picture option
of ``scripts/layout_picture.py`` also used (commit 074e333 renamed it).
The placement stage was then finished by the flow's own steps
(``do-3_5_place_dp do-3_place do-3_place.sdc``) from the kept results of
its first four steps, and ``make grt`` went on from there. From 08:43 to
09:18 UTC a ``.ci/run`` of a clean clone ran beside it (it passed in
2,110 s).

Synthesis to global route
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step delayed the same 287 early leaves as r25, took the same
delay off 30 registers, put the same three buffers on failing leaves, and
its repairs added 6,263 and 3 hold buffers, as r25's did (32:15, r25:
37:46). Global routing (43:52, peak 5.5 GB by the make's clock) had no
overflow (18.33% of resources, 1,018,582 um; r25: 1,018,569 um). Its setup
repair went from -44.7 ps on 620 endpoints to -26.97 ps on 16 (total
-200.4 ps; r25: -44.0 on 621 to -27.0 on 17, -200.8), on the CIC's
``g_component[0].comb1[30]``, and its hold repair added 220 buffers (r25:
217). The two global routes are thus close but not equal; where they
part was not read.

Detailed route
~~~~~~~~~~~~~~

Detailed routing took 2:21:51 by the make's clock (pin access 8:55, then
seven iterations) to 0 violations, and the antenna check found none, so
no antenna reroute ran. The steps printed, with the router's own elapsed
time for each iteration:

::

    Route steps: iteration 0 (size 14, offset 0, ripup 1) left 29071 violations; memory 23.3 GB, peak 26.3 GB     37:39
    Route steps: iteration 1 (size 14, offset -4, ripup 1) left 5500 violations; memory 24.5 GB, peak 28.3 GB     34:31
    Route steps: iteration 2 (size 14, offset -10, ripup 1) left 5267 violations; memory 24.0 GB, peak 28.3 GB    36:09
    Route steps: iteration 3 (size 7, offset 0, ripup 0) left 106 violations; memory 31.2 GB, peak 35.9 GB        18:58
    Route steps: iteration 4 (size 7, offset -1, ripup 0) left 2 violations; memory 30.9 GB, peak 35.9 GB          1:16
    Route steps: iteration 5 (size 7, offset -2, ripup 0) left 2 violations; memory 30.9 GB, peak 35.9 GB          0:00
    Route steps: iteration 6 (size 7, offset -3, ripup 0) left 0 violations; memory 30.9 GB, peak 35.9 GB          1:15
    Route steps: done after iteration 6 with 0 violations; peak memory 35.9 GB
    Total wire length = 751743 um.
    Total number of vias = 1650496.
    Elapsed time: 2:21:51 ... Peak memory: 35946196KB.

Against r26's route by the router's own loop on a near-equal global route
(45,611, 5,237, 3,279, 68, 2, 2 and 0 violations; 3:48:01; peak 48.94 GB
by the make's clock with up to 4.0 GB of swap in use), the passes over
every region held 26.3 and 28.3 GB and took about half as long, but they
left more violations after the third pass (5,267 against 3,279). The
peak came in the fourth iteration, which visits only the regions around
the 5,267 violations at the router's own size of 7 gcells: the router then
held 35.1 GB by its own count and the process 35.9 GB. A 20-second
sampler read at most 35,678 MiB of memory in use on the machine (free -m), with no swap.
Why the fourth pass holds more than the passes over every region was not
read; the memory guard takes the run's peak, 35.9 GB, as
``ROUTE_PEAK_GB``, and with 4 GB of headroom this machine's 49.5 GB
passes it without swap (``tests/route/memory_guard.sh``).

The fill step took 32 s.

.. image:: r27_routed.png

The picture shows M4 to M7 of the routed database (``5_3_fillcell.odb``
written as DEF, ``scripts/layout_picture.py`` with ``-rd metals``).

The ECO stage
-------------

``make eco`` ran in the same checkout and build folder in the next session,
from 16:13 to 17:35 UTC (1:22:26 by the make's clock, peak 29.7 GB, on 8
threads without swap), at commit 3ae4fb5, whose flow scripts equal
074e333's (80d904b set the memory guard's peak to 35.9 GB).
The stamps of the stages before it held. Its extraction of the routed
block read, in flow mode at SS:

::

    ECO before: setup WNS -6.0 ps, TNS -17.7 ps, hold WNS 2.7 ps
    u_pilot_path/u_cic/g_component[0].comb1[30]_reg/D (SDFHx1_ASAP7_75t_L) 1293.45 1299.43   -5.98 (VIOLATED)
    ECO: 38 pins over a slew or capacitance limit before repair
    ECO: 0 clk_core SRAM clock pins before the earliest register (338.4 ps)
    FAIL clk_core_window: 14868 sinks 296.8 to 350.8 ps from the pin (338.4 to 395.1 ps as constrained),
         window 250 to 350 ps, 0 under and 4 over
    PASS clk_core_spread: 56.7 ps across 14868 sinks as constrained, limit 80 ps
    PASS clk_cfg_match: clk_cfg mean 349.3 ps, clk_core mean 362.9 ps as constrained, 13.6 ps apart, limit 15 ps

Four registers were over the ceiling (r26: nine, up to 351.9 ps). The
repair step swapped 15 cells' threshold flavour (12 for setup, 2 for hold,
1 for a slew limit) to +7.3/+6.1 ps; its clock step moved 33 of the 49
``clk_core`` pins over 346 ps to earlier leaves of their source, among
them all four over the ceiling (10.2 to 11.7 ps earlier as constrained),
and kept 16 at 346.0 to 347.9 ps whose nearest leaf with the gain lay
32.1 to 92.7 um away. Design repair buffered one net and hold repair added
4 buffers, to +10.3/+10.0 ps on estimates of the changed nets, with 314
nets to route.

The step's route in steps found 20 kept wires that met a pin off its
access points, routed 334 nets globally and then in detail (pin access
7:15 and 8:34; iterations of 14:15, 14:08, 7:02, 4:22 and 0:04 left 988,
483, 478, 1 and 0 violations, the first three incrementally):

::

    Route steps: iteration 0 (size 14, offset 0, ripup 3) left 988 violations; memory 25.1 GB, peak 28.1 GB
    Route steps: iteration 1 (size 14, offset -4, ripup 3) left 483 violations; memory 26.3 GB, peak 29.4 GB
    Route steps: iteration 2 (size 14, offset -10, ripup 3) left 478 violations; memory 26.1 GB, peak 29.7 GB
    Route steps: iteration 3 (size 7, offset 0, ripup 0) left 1 violations; memory 26.0 GB, peak 29.7 GB
    Route steps: iteration 4 (size 7, offset -1, ripup 0) left 0 violations; memory 26.0 GB, peak 29.7 GB
    Route steps: done after iteration 4 with 0 violations; peak memory 29.7 GB

No DRT-1231 stop and no antenna round. The whole route step took 59
minutes (r26's route of 655 nets with the router's own schedule: 2:36,
peak 47.8 GB). The fill step's extraction read:

::

    ECO after: setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 8.9 ps
    ECO: the routed block meets setup and hold; no swap

Final stage, views and sign-off
-------------------------------

``make signoff RENEW=1`` then ran in the same checkout and build folder
from 17:36 UTC at commit 3ae4fb5; the stamps up to the ECO stage held. The
final stage wrote the GDS at 17:46 UTC, and the views step (``make
views-commit``, one session a Liberty corner) took 12 minutes and wrote
the committed views. Of the seven, the three Liberty models and the two
mode SDCs changed against r26's; the LEF, whose pins did not move, and the
scan description did not. ``signoff run signoff/rxfe.toml -j 8 --record --out
build/signoff/rxfe`` took 47 minutes (17:58 to 18:46 UTC):

::

    SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` compared the specification's limits and passed; ``rebuilt``
compared the 7 committed views with those that the run wrote (7 of 7);
``record`` wrote its 16 figures to ``runs/signoff.csv`` (committed with
this record) and compared none. The worst setup and hold items, as its
report (``report.json``) gives them:

::

    setup/func/SS 0.009508 ns (at least 0), u_config_shadow/cfg_mf_coef[101]_reg/QN
        to u_timing_recovery/u_matched_filter/g_output[3].g_tap[6].u_multiplier/sum_row[16]_reg/D
    hold/shift/FF 0.005612 ns (at least 0), adc_data[6] to u_sample_fifo/capture/data[6]_reg/D
    hold/func/FF 0.008877 ns (at least 0), u_frame_buffer/u_banks/bank_address[3]_reg/QN
        to u_frame_buffer/u_banks/g_bank[0].u_sram/u_macro/addr_in[3]

Other figures from the same report, summarised here (not the tool's
lines), with r26's in brackets:

::

    slack        setup +9.5 ps at SS in func (+8.4), +268.7 ps at TT, +345.2 ps at FF;
                 hold +5.6 ps at FF in shift (+6.2), +8.9 ps at FF in func (+6.3), +29.6 ps at SS in func
    crossings    5 of 5 items
    clocks       clock-pin slew 51.1 ps at TT (u_timing_recovery/u_loop_filter/control_valid_reg/CLK),
                 0 of 15,326 over 60 (52.6); port skew clk_core 24.0 ps at SS (25.0, limit 50)
    electrical   0 pins over; worst data slew 0.2581 ns at SS (place17199/A), 0.2694 ns at FF
    routing      0 of 166,146 signal nets open, 0 violations, 752,055 um of wire (755,851)
    drc, lvs     3 of 3, 7 of 7 (the deck on 114 of the die's 570 windows)
    ir           1.36% on VDD, 0.99% on VSS
    power        157.5 mW on the workload at TT (macros 94.4, combinational 30.4, sequential 19.6, clock 13.0,
                 leakage 2.7)
    mutants      29 of 30, 18 of 20 in control; coverage 98.6% of lines, 96.4% of branches; bench 17 of 17
    size         162,949 cells after synthesis, 148,431 logic cells, 15,324 registers; 56.6% utilisation

The hold items are the margins to watch: the ADC bus input
``adc_data[6]`` at FF in shift has 5.6 ps, and an SRAM address pin at FF
in func 8.9 ps.

The clock report on the final database and its SPEF at SS in func (run
beside the views step, the same script and inputs as ``make reports``):

::

    PASS clk_core_window: 14868 sinks 296.7 to 345.7 ps from the pin (338.3 to 389.7 ps as constrained),
         window 250 to 350 ps, 0 under and 0 over
    PASS clk_core_spread: 51.5 ps across 14868 sinks as constrained, limit 80 ps
    INFO clk_core_sram: 19 SRAM clock pins 310.0 to 340.5 ps from the pin, mean 329.9 ps
    PASS clk_cfg_window: 344 sinks 302.9 to 316.2 ps from the pin
    PASS clk_cfg_match: clk_cfg mean 349.4 ps, clk_core mean 363.1 ps as constrained, 13.7 ps apart, limit 15 ps
    PASS adc_dclk_window: 134 sinks 98.1 to 117.1 ps from the pin

The latest ``clk_core`` sink came down from 350.8 ps before the ECO to
345.7 ps, 4.3 ps under the ceiling (r26: 347.4 ps).

Own reports
-----------

``make reports`` ran after sign-off inside the make (32 minutes, to 19:18
UTC); every script's verdict passed, and ``make signoff RENEW=1`` ended
with ``signoff: passed in 92 min`` (1:41:53 by ``time`` with the final
stage). From their output:

::

    clock        SS func: clk_core spread 51.5 ps, clk_cfg 14.0 ps, adc_dclk 20.0 ps; clk_cfg mean 13.7 ps from clk_core's
                 shift: scan_clk spread 51.5 ps at SS, 46.0 at TT, 43.3 at FF
    multicycle   the status snapshot's hold +94.2 ps at SS, +62.5 at TT, +45.2 at FF; setup +1,544.7 ps at SS
    hold ledger  6,513 hold cells, 2.13% of 22,307.8 um2: scan shift 4,172, SRAM pins 911, one domain 890,
                 clk_cfg crossing 338, register ports 104, ADC bus 81, adc_dclk crossing 13, m_axis_tready 4, other 0
    cell mix     SLVT 8.19% of cells (7.68% of area), LVT 15.40%, RVT 76.41%
    power split  157.4 mW at TT on the workload: macros 94.4, combinational 30.4, sequential 19.6, clock 13.0;
                 leakage 2.7 across the groups
    floorplan    check_floorplan: 0 failed (16 chains of 957 or 958 flops, 15,324 of 15,324 on chains)
    scan shift   16 passed, 0 failed
    four-state   13 passed, 0 failed (one design assertion message, the status snapshot's phase assertion)

.. image:: r27_final_routed.png

The picture shows M4 to M7 of the final database (``6_final.def``,
``scripts/layout_picture.py`` with ``-rd metals``).

Stage times
-----------

From an empty build folder to the signed-off layout, r27's stages took,
by the make's clock: to global route 1:45 (08:12 to 09:57 UTC, global
route itself 43:52, with one restart of the detailed placement step),
detailed route 2:21:51, the ECO stage 1:22:26, the final stage 10
minutes, views 12, sign-off 47 and the own reports 32, about 7 hours 10
minutes in all. They ran as three makes (``make grt``, ``make route``, and
``make eco`` with ``make signoff RENEW=1`` in the next session), not as
one ``make signoff``.
