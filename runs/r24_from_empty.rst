Run r24: the present tree from an empty build folder, stopped in global routing
==============================================================================

Run r24 is ``make signoff RENEW=1`` at commit cb1fae3 in a clean clone
whose build folder was empty, on 8 threads, on a machine that held no
earlier build. It was meant as the whole command in one piece: flow to
GDS, views, sign-off with ``--record`` and the own reports. It was stopped
by its process group after 2:00:09, during the timing repair of global
routing, because setup there had stopped at -47.2 ps on one path whose
cause is clock skew that the repair cannot change. Its stages up to the
tree are kept in the build folder and serve run r25.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - Synthesis
     - 15:56 (Yosys 15:07)
     - 162,927 cells, 148,431 logic cells, 15,324 flops, 20,551.0 um2 of
       standard cells: r22's figures
   * - Floorplan
     - 2:26
     - macros, taps and grid
   * - Placement
     - 24:09 (global placement 15:43)
     - worst slack -0.08 ps after the placement repair, as r22
   * - Clock tree
     - 35:42 (repair 21:22)
     - worst setup -19.6 ps on 6 endpoints, 6,263 hold buffers
   * - Global route
     - stopped after 41:40
     - no overflow, 18.33% of resources, 1,018,581 um; repair from
       -56.3 ps stopped moving at -47.2 ps (iteration 1,460)

From the start to the end of the tree took 1:18:18 (04:21:41 to 05:39:59
UTC by the logs' and the tree database's times).

The tree
--------

The tree step's lines (estimates at SS, as constrained):

::

    Tree built: clk_core registers 337.7 to 438.5 ps on the estimates at SS
    Delayed 287 early clk_core leaves, 99th percentile at 428.0 ps
    Delayed 64 early clk_core leaves, 99th percentile at 428.0 ps
    Padded the clk_cfg root with 7 buffers, mean insertion 379.3 ps against 397.7 ps for clk_core
    After repair: clk_core registers 376.6 to 438.5 ps on the estimates at SS
    After repair: SRAM clock ... 393.3 to 424.7 ps (19 clk_core pins)

No SRAM clock pin came before the earliest register, so the ECO stage's
SRAM clock step would have had nothing to do.

The clock report on a copy of the tree's database (placement estimates,
SS, func; the window is judged on the routed block only) read ``clk_core``
323.5 to 382.4 ps from the pin (4,025 sinks over 350 ps on the estimates),
a spread of 61.9 ps as constrained, and ``clk_cfg``'s mean 17.2 ps below
``clk_core``'s. r23's tree read 321.7 to 374.7 ps on the same basis and
296.2 to 348.1 ps routed and extracted; if r24's had fallen by the same
26 ps, its latest sinks would have stood about 6 ps over the ceiling.

The worst path
--------------

OpenSTA on the tree's database, with rxfe.sdc in func and placement
estimates at SS, gave the path that the repairs stopped on:

::

    Startpoint: u_pilot_path/direction_reg (clk_core)
    Endpoint: u_pilot_path/status_control[31]_reg (clk_core)
      clkbuf_leaf_13_u_pilot_path/u_cordic/gated_clk/Y    335.4
      clkbuf_delay_5123717/Y (BUFx12_ASAP7_75t_L)          359.8
      clkbuf_delay_31223978/Y (BUFx12_ASAP7_75t_L)         393.7
      u_pilot_path/direction_reg/CLK                       394.7
      ... 31 cells of the pilot loop's control-word sum ...
      u_pilot_path/status_control[31]_reg/D               1328.1
      capture clock at status_control[31]_reg/CLK         1333.1
      slack                                                -20.1

The launching register hangs on a CORDIC leaf that the early-leaf step had
delayed twice (58 ps), while the capturing register sits on an undelayed
pilot-loop leaf: the launch clock came 61.6 ps after the capture clock.
The early-leaf step chooses its leaves from the tree's arrivals alone,
before the repair, so it cannot see which registers launch the slowest
paths. After the repair, 71 of the 287 delayed leaves had registers
launching with under 40 ps of setup slack and five under 0 ps.

What it decided
---------------

The tree step (commit 7d6d8a6, ``flow/cts_undelay.tcl``) now looks at the
failing paths after its repair. A launching leaf loses its last early-leaf
delay where that raises the worse of its launch slack and the setup slack
at its own registers by 5 ps and keeps its earliest sink within 78 ps of
the latest ``clk_core`` sink; a capturing leaf gains a delay where its
registers launch with room for it and its latest sink stays under the
latest ``clk_core`` sink, so that the window's ceiling does not move. The
repair then runs again. On a copy of r24's tree database (estimates, SS,
func, before any second repair) the step took two delays off (one of them
from a leaf launching at -7.6 ps), kept the CORDIC leaf's delay, since its
earliest sink would have stood at the 78 ps bound, and put delays on five
capturing leaves, among them both pilot-loop leaves of the control word.
The worst ``clk_core`` setup went from -20.1 to -1.9 ps.

Other checks on this tree
-------------------------

- Sign-off's ``crossings`` check, run alone (``--only crossings``) on the
  placed database of the CI run of cb1fae3, copied as the final database
  in that scratch clone, passed 5 of 5 items: with the stitch of commit
  a081e71 no chain part ends on a synchroniser's first stage at
  placement. The tree's scan reorder keeps each part's last flop last.
- ``.ci/run`` of cb1fae3 in a clean clone, with an empty HOME and a bare
  PATH, passed in 2,871 s, run beside r24's synthesis and placement.

Placement picture: ``r24_placed.png`` (the flow's placement picture; the
block was not routed).
