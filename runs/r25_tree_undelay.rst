Run r25: r24's placement through the tree with its skew give-back
=================================================================

Run r25 is ``make signoff RENEW=1`` at commit 7d6d8a6 in the clone and
build folder of run r24, on 8 threads. Only the tree step changed
(``flow/cts_post.tcl``, ``flow/cts_undelay.tcl``), so synthesis, floorplan
and placement kept r24's results (their stamps unchanged), and the run
started at the tree at 06:45:54 UTC.

The tree
--------

The tree step built the same tree as r24 and delayed the same 287 and 64
early leaves; its first repair ended where r24's did (-19.6 ps, 6,263 hold
buffers). Then the new step read the failing paths:

::

    Undelay: kept clkbuf_delay_30323969 (launch setup -19.6 ps, delay 33.8 ps): earliest sink 360.4 ps against 360.5 ps
    Undelay: took clkbuf_delay_34724013 off 30 registers (launch setup -7.4 ps, delay 33.2 ps, setup at the registers 159.3 ps, hold from them 15.0 ps)
    Delay: put a buffer on leaf clknet_leaf_6_u_pilot_path\/u_loop\/gated_clk of u_pilot_path/status_control[31]_reg/D (slack -19.6 ps, 29 registers launching at 214.2 ps)
    Delay: put a buffer on leaf clknet_leaf_0_u_pilot_path\/u_loop\/gated_clk of u_pilot_path/status_control[30]_reg/D (slack -16.9 ps, 30 registers launching at 257.7 ps)
    Delay: put a buffer on leaf ...g_farrow[0].u_farrow/g_component[0].u_a3/stage_clk of ...a3[18]_reg/D (slack -3.5 ps, 12 registers launching at 158.3 ps)
    Delay: kept leaf clknet_leaf_8_u_pilot_path\/u_cic\/gated_clk of u_pilot_path/u_cic/g_component[0].comb1[30]_reg/D (slack -1.8 ps): its registers launch at 0.2 ps
    Delay: kept leaf clknet_capture_delay_130557 of u_pilot_path/u_loop/integral[30]_reg/D (slack -0.0 ps): its latest sink 443.1 ps would pass 438.5 ps
    Delay: put 3 buffers on the leaves of failing endpoints

The second repair (143 s) ended at +0.002 ps setup with no failing
endpoint and added 3 hold buffers. The tree stage took 37:46 (r24: 35:42).
After it, ``clk_core`` registers read 372.6 to 438.5 ps as constrained on
the estimates (r24: 376.6 to 438.5 ps), no SRAM clock pin came before the
earliest register (393.3 to 424.7 ps), and the clock report on a copy of
the tree's database read 319.7 to 382.4 ps from the pin with a spread of
65.9 ps as constrained (r24: 61.9 ps). The latest sinks are r24's
(``u_config_shadow/cfg_mf_coef[7..15]``, ``u_frame_buffer/u_banks/
bank_address``): the step moved no sink past them.

Global route
------------

No overflow (18.33% of resources, 1,018,569 um). The setup repair started
at -44.0 ps on 621 endpoints (r24: -56.3 ps on 628) and ended, after
1,737 s with the hold repair, at -27.0 ps on 17 endpoints (total -200.8
ps), the worst on the CIC's ``g_component[0].comb1[30]``, the pilot path's
known worst path at global route. The pilot loop's control word no longer
leads. The hold repair added 217 buffers (hold +15.0 ps on the estimates).
r23 left global route at -29.4 ps and closed after routing and its ECO
stage. Detailed routing started at 08:14 UTC.

Detailed route
--------------

Detailed routing on 8 threads started at 08:14 UTC with pin access and
track assignment; its first iteration ended after 1:04:48 with 45,611
violations (r23: 28,068; r22: 45,765, which routed to 0 in eight
iterations), at a router peak of 47.80 GB; the machine's memory and swap
in use reached 49.1 GB by a 30-second sampler. The second iteration was
10% in when the run was stopped by its process group at 09:38 UTC, so
that the session could land within its time: the second iteration had
taken 5:50 for its first 10%. The block therefore has no routed database.
Global route's result (5_1_grt.odb) stays in the build folder, and
``make signoff RENEW=1`` in that folder goes on from detailed routing.
No routed picture was drawn, since the block reached no routed state.
