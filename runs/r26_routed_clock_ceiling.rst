Run r26: r25's global route through detailed routing, the ECO stage and sign-off
================================================================================

Run r26 is ``make signoff RENEW=1`` in the clone and build folder of runs
r24 and r25, on 8 threads. The clone was first brought to commit 7d20e9e,
whose changes since r25's 7d6d8a6 are documents only, so every stage's
stamp up to routing held and the run started at detailed routing, from
r25's global-route database, at 10:50 UTC.

Detailed route
--------------

Detailed routing took 3:48:01 by the make's clock (pin access 13:30, then
seven iterations of 1:09:46, 1:09:19, 48:13, 20:06, 0:35, 0:00 and 1:46)
to 0 violations:

::

    Number of violations = 45611, 5237, 3279, 68, 2, 2, 0
    peak = 47792.86 (MB)
    Elapsed time: 3:48:01 ... Peak memory: 48939892KB

The first iteration repeated r25's (1:09:46 against 1:04:48, 45,611
violations both times), as a fixed thread count should. r23 routed in
1:38:25 from 28,068 violations on the machine of its session; how much of
the difference is the machine was not measured. A 60-second sampler read
up to 48.3 GB of memory and 4.0 GB of swap in use. Beside the router ran
only probes on r25's global-route database between 10:53 and 11:25 UTC,
during pin access and the start of the first iteration: the clock report,
two clock paths, a name lookup and four tries of the ECO's new clock
step (below).

The ECO stage: stopped and started again with its clock step
------------------------------------------------------------

The run's make then started the ECO stage with the scripts of 7d20e9e.
While the router ran, the ECO stage had gained a clock step (commit
231642e): the clock report measures the routed block on its extraction,
and ``clk_core`` registers over the 350 ps ceiling move to earlier leaves
(``flow/eco_clock.tcl``). So the make was stopped by its process group at
14:37:00 UTC, when the stage's extraction had just started, the clone was
brought to commit 3bd3a2a, and ``make signoff RENEW=1`` started again at
14:37:30. Its ECO stamp had changed, so it began at the ECO stage.

The routed block, extracted (SS, flow mode):

::

    ECO before: setup WNS -7.0 ps, TNS -18.9 ps, hold WNS 4.7 ps
    ECO: 38 pins over a slew or capacitance limit before repair
    ECO: 0 clk_core SRAM clock pins before the earliest register (338.7 ps)

    u_pilot_path/u_cic/g_component[0].comb1[30]_reg/D     -7.04 (VIOLATED)
    u_pilot_path/u_cic/g_component[0].comb_sum[30]_reg/D  -5.51 (VIOLATED)
    u_pilot_path/status_control[31]_reg/D                 -2.81 (VIOLATED)
    u_timing_recovery/u_matched_filter/g_output[3].g_tap[6].u_multiplier/sum_row[16]_reg/D  -1.96 (VIOLATED)
    u_pilot_path/u_cic/g_component[0].comb_sum[31]_reg/D  -1.28 (VIOLATED)

The clock report on the routed block and its extraction, SS, func (the
stage's own run, ``5_4_eco_clock.log``):

::

    FAIL clk_core_window: 14868 sinks 297.2 to 351.9 ps from the pin (338.7 to 396.1 ps as constrained),
         window 250 to 350 ps, 0 under and 9 over
    PASS clk_core_spread: 57.4 ps across 14868 sinks as constrained, limit 80 ps
    INFO clk_core_sram: 19 SRAM clock pins 309.2 to 342.5 ps from the pin, mean 330.4 ps
    PASS clk_cfg_window: 344 sinks 303.6 to 316.5 ps from the pin
    PASS clk_cfg_match: clk_cfg mean 350.6 ps, clk_core mean 363.0 ps as constrained, 12.4 ps apart, limit 15 ps
    PASS adc_dclk_window: 134 sinks 96.0 to 115.6 ps from the pin

The extracted tree reads 30.5 ps under its placement estimates at the
latest sink (382.4 ps on r25's tree database), where r23's read 26.6 ps
under. Nine registers passed the ceiling: six of the configuration
shadow's matched-filter coefficients (350.8 to 351.9 ps) and three bank
address registers (350.1 to 350.2 ps), all on ``clknet_leaf_33_core_clock_regs``
of the ungated register tree. ``clk_cfg``'s match, which read 17.3 ps on
the estimates, reads 12.4 ps.

The repair step's threshold swaps (16 cells changed flavour: 14 for
setup, 1 for hold, 1 for a slew) took setup to +5.5 ps and hold to +6.3 ps
on the extracted wires, leaving the 38 pins over a limit. The clock step
then read 84 ``clk_core`` clock pins over 346 ps and moved 48 of them,
every one of the nine over the ceiling among them:

::

    ECO: late register u_config_shadow\/cfg_mf_coef\[13\]_reg/CLK (351.9 ps from the pin) moved
         from clknet_leaf_33_core_clock_regs to clknet_leaf_34_core_clock_regs, 10.2 ps earlier as constrained
    ...
    ECO: late register u_frame_buffer\/u_banks\/bank_address\[72\]_reg/CLK (350.1 ps from the pin) moved
         from clknet_leaf_33_core_clock_regs to clknet_leaf_25_core_clock_regs, 9.1 ps earlier as constrained
    ECO: moved 48 of 84 late clk_core clock pins to earlier leaves, 36 kept

The 36 kept read 346.1 to 349.9 ps; for each, the nearest leaf of its
source with the gain lay 30.1 to 92.4 um away, past the 30 um radius.
Design repair then buffered 2 nets, and hold read -16.8 ps on the
estimates of the changed nets before the setup and hold repairs. The hold
repair inserted 13 buffers for 46 endpoints; the setup repair, which aims
at a 10 ps margin, ended with ``RSZ-0062 Unable to repair all setup
violations``:

::

    ECO after repair, on estimates for the changed nets: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 10.1 ps
    ECO: 230 new, resized, moved or reconnected cells; cleared the wires of 530 more nets; 569 nets to route

The step's routing of the 569 nets started at 15:03 UTC (r23's 483 nets
took 1:10:12).

The clock step, tried first on r25's global-route database
----------------------------------------------------------

Before the routed block existed, the step was run on r25's global-route
database with its placement estimates at SS (a probe outside the flow,
constraints read in func), with the threshold at 372 ps to stand in for the
routed figure: it moved 52 of 183 registers, among them the six
matched-filter coefficient registers over 376 ps and 6 of the 10
bank-address registers over it (the other four had the nearest leaf with
the gain 34 to 53 um away). 64 of those it kept had no leaf of their clock
source with the gain at any distance: the pilot path's output registers
``out_i0``, ``out_i1``, ``out_q0`` and ``out_q1``; which gate or root their
branch hangs from was not read.
The first tries failed on the step's own faults, mended before commit
231642e: the clock report's pin names lack the database's escapes before
brackets, and a path end's slack read with the object's own method printed
as 0.0 ps for every hold path (the step now reads it with ``get_property``,
in the timer's units; the last try read hold slacks of 41.9 to 103.2 ps from the
registers that it kept).

The first ECO routing, stopped
------------------------------

The ECO's routing step ran pin access (14 min 19 s), found 86 kept wires
that met a pin off its access points, routed the 655 nets globally, ran
pin access again (15 min 28 s) and started its first detailed iteration at
about 15:38 UTC. At 16:03 it was 60% through that iteration with 1,049
violations and 47.3 GB of router memory, and at 16:08 UTC the make was
stopped by its process group so that the session could land within its
time. The build folder kept the routed database (``5_3_fillcell.odb``).

The ECO stage, run again to its end
-----------------------------------

``make signoff RENEW=1`` started again in the same clone and build folder
at 17:40 UTC, with the clone at commit 77b5bf4, whose flow, ECO scripts
and clock report equal 3bd3a2a's (its changes since are documents). The
ECO recipe cleared the stage's own files and began at its extraction; the
stamps of the stages before it held. Each step repeated the first try's
figures: setup -7.0 ps and hold +4.7 ps on the extracted wires, nine
``clk_core`` pins over 350 ps, the same 16 threshold swaps, 48 of 84 late
pins moved and 36 kept, design repair, 13 hold buffers, and 569 nets to
route (repaired database at 18:08).

The ECO's routing found the same 86 kept wires off their access points,
routed 655 nets globally and then in detail to 0 violations in four
iterations (2,515, 689, 595 and 0; 48:58, 50:28, 13:44 and 9:39), 2:02:52
of detailed routing and 2:36 from the repaired database to the routed one
(20:44), router peak 47.8 GB; no DRT-1231 stop and no antenna round. The
fill step's extraction read, in flow mode at SS:

::

    ECO after: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS 6.3 ps
    ECO: the routed block meets setup and hold; no swap

    u_timing_recovery/u_matched_filter/g_output[2].g_tap[7].product[31]_reg/D   8.36 (MET)
    u_frame_buffer/u_banks/g_bank[9].u_sram/u_macro/addr_in[6] (hold)          6.27 (MET)

The clock report on the final database and its SPEF, SS, func (run by
hand beside the make as soon as the SPEF was written, the same script and
inputs as ``make reports``):

::

    PASS clk_core_window: 14868 sinks 297.4 to 347.4 ps from the pin (338.9 to 391.4 ps as constrained),
         window 250 to 350 ps, 0 under and 0 over
    PASS clk_core_spread: 52.5 ps across 14868 sinks as constrained, limit 80 ps
    INFO clk_core_sram: 19 SRAM clock pins 309.3 to 342.6 ps from the pin, mean 330.7 ps
    PASS clk_cfg_window: 344 sinks 304.0 to 316.9 ps from the pin
    PASS clk_cfg_match: clk_cfg mean 351.0 ps, clk_core mean 363.4 ps as constrained, 12.4 ps apart, limit 15 ps
    PASS adc_dclk_window: 134 sinks 97.1 to 115.7 ps from the pin

The latest ``clk_core`` sink came down from 351.9 to 347.4 ps, with 2.6 ps
to spare at the ceiling, and the spread from 57.4 to 52.5 ps.

Final stage, views and sign-off
-------------------------------

The final stage wrote the GDS at 21:04 UTC; the views step (``make
views-commit``, one session a Liberty corner) took 21 minutes and wrote the
committed views. ``signoff run signoff/rxfe.toml -j 8 --record --out
build/signoff/rxfe`` then took 65 minutes (21:28 to 22:34 UTC):

::

    SIGNOFF PASS rxfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in the clone, which lies outside the
project's own folder; ``record`` wrote its 16 figures to
``runs/signoff.csv`` (committed with this record) and compared none.
The worst setup and hold items, as its report (``report.json``) gives them:

::

    setup/func/SS 0.008363 ns (at least 0), u_timing_recovery/u_matched_filter/g_output[2].g_tap[7].u_multiplier/sum_row[5]_reg/QN
        to u_timing_recovery/u_matched_filter/g_output[2].g_tap[7].product[31]_reg/D
    hold/shift/FF 0.00623 ns (at least 0), s_axil_wdata[0] to u_regfile/write_data[0]_reg/D
    hold/func/SS 0.028262 ns (at least 0), u_timing_recovery/g_farrow[0].u_farrow/valid[3]_reg/QN
        to u_timing_recovery/g_farrow[1].u_farrow/g_component[1].u_multiplier_3/carry_row[23]_reg/SI

Other figures from the same report, summarised here (not the tool's lines):

::

    slack        setup +8.4 ps at SS in func (+254.7 ps at TT, +344.4 ps at FF);
                 hold +6.2 ps at FF in shift, +6.3 ps at FF in func, +28.3 ps at SS in func
    crossings    5 of 5 items (the synchroniser item that failed on r23 passed)
    clocks       clock-pin slew 52.6 ps at TT (u_config_shadow/cfg_mf_coef[15]_reg/CLK), 0 of 15,326 over 60;
                 port skew clk_core 25.0 ps at SS (limit 50)
    electrical   0 pins over; worst data slew 0.2595 ns at SS (place17199/A), 0.2572 ns at FF
    routing      0 of 166,155 signal nets open, 0 violations, 755,851 um of wire
    drc, lvs     3 of 3, 7 of 7
    ir           1.36% on VDD, 0.99% on VSS
    power        157.5 mW on the workload at TT (macros 94.4, combinational 30.5, sequential 19.6, clock 13.0,
                 leakage 2.7)
    mutants      29 of 30, 18 of 20 in control; coverage 98.6% of lines, 96.4% of branches; bench 17 of 17
    size         162,949 cells after synthesis, 148,431 logic cells, 15,324 registers; 56.6% utilisation

Own reports
-----------

``make reports`` ran after sign-off inside the make (43 minutes, to 23:15
UTC; every script's verdict passed, and the make ended with its verdict
passed). The hold ledger, cell
mix, power split, scan shift and four-state run were also run by hand on
the same final database, SPEF and activity into a side folder while the
make's clock reports ran, so that their figures were read earlier; the
hold ledger, cell mix and power split of both runs were compared and are
the same.

::

    clock_report  PASS at SS, TT and FF in func and shift; spread at SS: clk_core 52.5 ps, clk_cfg 13.5 ps,
                  adc_dclk 19.6 ps, scan_clk 52.5 ps (46.7 at TT, 46.0 at FF); clk_cfg match 12.4 ps
    multicycle    status snapshot hold +95.5 ps at SS, +64.0 ps at TT, +46.9 ps at FF; setup +1,548.2 ps at SS
    hold_ledger   6,520 hold cells, 476.4 um2, 2.14% of 22,310.1 um2 (scan shift 4,176, SRAM pins 911,
                  one domain 897, clk_cfg crossing 335, register ports 103, ADC bus 81, adc_dclk crossing 13,
                  stream ready 4)
    cell_mix      SLVT 8.17% of cells, 7.65% of area
    power_split   157.5 mW at TT: macros 94.4, combinational 30.5, sequential 19.6, clock 13.0
    scan_shift    16 of 16 chains shift on the final netlist
    four_state    13 of 13 checks (the status snapshot's phase assertion fired once)

.. image:: r26_routed.png

The picture shows M4 to M7 of the final GDS (``scripts/gds_picture.py``),
without markers.
