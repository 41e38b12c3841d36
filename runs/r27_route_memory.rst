Run r27: detailed routing in steps, from an empty build folder, without swap
============================================================================

``make signoff`` stopped before detailed routing on machines of 49.5 GB
without swap: the memory guard asked for the router's peak of 48.9 GB and
4 GB of headroom, and every route so far had needed a swap file (r26:
router peak 47.79 GB, 48.94 GB by the make's clock, up to 4.0 GB of swap in
use). This run asks whether the router's memory comes from the design or
from the router's schedule, and routes the block on this machine (49.5 GB,
no swap) with the schedule changed.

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
empty build folder, on 8 threads, on this machine without swap. ``make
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

The fill step took 32 s. The block was not taken further: the ECO stage
(3:12 in r26) could not end within the session, so r27 has no extracted
timing, no final database and no sign-off, and the routed wires' effect
on setup and hold against r26's route is not known.

.. image:: r27_routed.png

The picture shows M4 to M7 of the routed database (``5_3_fillcell.odb``
written as DEF, ``scripts/layout_picture.py`` with ``-rd metals``).
