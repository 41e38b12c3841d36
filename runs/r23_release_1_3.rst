Run r23: the present tree from the clock tree on
================================================

Run r23 takes r22's placed database (the RTL of 3c4d8c0, unchanged since)
through the clock tree, routing, the ECO stage and the final stage again,
on 8 threads, with two changes of the flow: the tree step's SRAM hookup and
the ECO stage's repairs. Synthesis, floorplan and placement are r22's
second form; their stamps read unchanged.

Why banks 8 and 9 were early in r22
-----------------------------------

The tree step takes each SRAM clock pin off its net before the tree is
built and hangs it on the built tree afterwards: a buffer at the pin, fed
from the input net of the nearest tree buffer that drives sinks
(``flow/cts_post.tcl``). r22's tree database (read before this run
replaced it) showed banks 8 and 9 under ``clknet_leaf_5_core_clock``, whose
loads were ``delaybuf_9_clk_core`` and the matched filter's clock gate;
``delaybuf_9``'s own loads were another clock gate and a buffer. The step
counted any load that was not a buffer as a sink, so a buffer that drives
only clock gates, one gate and its subtree ahead of the registers, passed
for a leaf. The present RTL's back half has a clock gate per stage (62 ICG
cells with the clones, 17 in release 1.2's RTL), and near banks 8 and 9 the
nearest such buffer was one of those. The step now counts only a
register's clock pin as a sink (not a buffer, clock gate, clock inverter or
macro), and it prints each SRAM clock pin's insertion on the estimates.

The tree (commit 5b6ddc3)
-------------------------

The tree step took 1,014 s. Banks 8 and 9 now hang under register leaves.
Its repair ended at -12.1 ps on six endpoints (the pilot loop's control
word, as in r22) with 6,003 hold buffers (r22: 5,884). On the estimates at
SS as constrained, the step printed:

::

    After repair: clk_core registers 335.7 to 430.4 ps on the estimates at SS
    After repair: SRAM clock ...g_bank[9]...  at 335.7 ps, g_bank[10] 337.5 ps, g_bank[11] 337.7 ps
    After repair: SRAM clock ...g_bank[0..8, 12..15]... 376.1 to 391.4 ps
    After repair: SRAM clock u_pilot_path/u_delay_line/... 402.0 and 401.6 ps
    After repair: 0 clock leaves with a register clock pin over 60 ps at SS, worst 49.7 ps

The clock report on the tree's database (placement estimates, SS, func; a
window figure on estimates is printed but not judged) read:

.. list-table::
   :header-rows: 1

   * - Sinks
     - From the pin (ps)
   * - ``clk_core`` flops (14,849)
     - 321.7 to 374.7, 1st percentile 325.1, median 340.6
   * - ``clk_core`` SRAM pins, banks 9, 10 and 11
     - 284.5, 286.2, 286.4
   * - ``clk_core`` other SRAM pins (16)
     - 322.8 to 349.3
   * - ``clk_cfg`` (344)
     - 322.1 to 339.7
   * - ``adc_dclk`` (134)
     - 110.8 to 131.6

The spread as constrained was 94.7 ps, set by banks 9, 10 and 11, which
sit 36 ps before the earliest flop. The three share one branch buffer,
``clkbuf_sram_trunk_1``, fed from ``clknet_1_1_0_core_clock_regs``, two
levels above the register leaves; the other frame-buffer banks' branch
buffers are fed from ``clknet_1_1_1_core_clock_regs``, one level lower.
After the hookup, the step's early-leaf delay put a buffer ahead of the
register loads of 372 leaves (316, 55 and 1 in three passes), and it
leaves SRAMs ahead of that buffer by design. Which of the two, the feed
level or the leaves' delay, sets the 36 ps was not read further. Since routing
takes about 40 ps off the estimates (r17, r18, r22), these pins would land
near 245 ps, under the floor. The tree was not built again: the route had
started, and the ECO stage now delays any ``clk_core`` SRAM clock pin that
arrives before the earliest register on the extracted block (below).

Global route
------------

No overflow (18.33% of the resources used). Repair after global routing
ended at -29.4 ps on 14 endpoints, the worst the CIC comb
(``u_cic/g_component[0].comb1[30]``), as in r22 (-29.3 ps on 15).

Detailed route
--------------

Detailed routing took 1:38:25 on 8 threads and ended with 0 violations
after seven iterations (28,068, 4,315, 2,994, 70, 3, 3 and 0), at a peak of
48.97 GB (r22: 1:41:11, eight iterations from 45,765, 48.95 GB).

ECO stage (commits b1eafcf and 5949e9f)
---------------------------------------

The stage's extraction read the routed block:

::

    ECO before: setup WNS -14.1 ps, TNS -33.6 ps, hold WNS 4.9 ps
    ECO: 0 pins over a slew or capacitance limit before repair
    ECO: 3 clk_core SRAM clock pins before the earliest register (335.8 ps)
    ECO: the routed block needs: repair

The worst setup endpoints at SS on the extracted wires were the pilot
loop's control word (``u_pilot_path/status_control[31]`` -14.1 ps,
``[30]`` -8.6 ps), the CIC (``u_cic/g_component[1].partial[30]`` -7.4 ps)
and a Farrow multiplier (-2.0 ps). No pin was over the slew limit this
time, where r22 had 19 before its swaps. In r22 the 14 pins left after the
swaps were loads of two nets, ``net17732`` (47 loads on one ``BUFx10``,
23.5 fF of wire, 63 ps at the driver and up to 328.9 ps at the far loads
on r22's SPEF) and ``net17299`` (77 loads). Both come from the placement
repair, which r23 shares; how their routes differ in r23 was not read.

The repair step's threshold swaps took setup to +5.1 ps with hold at +5.4
ps (17 cells changed flavour: 16 for setup, 1 for hold). Three SRAM clock
pins still came before the earliest ``clk_core`` register (335.8 ps at SS
as constrained, on the extracted wires), so the step went on to the
repairs that need new wires:

::

    ECO: SRAM clock pass 0: 3 ... before the earliest register at 335.8 ps,
         g_bank[10] 311.0 ps, g_bank[11] 311.3 ps, g_bank[9] 309.1 ps
    ECO: SRAM clock pass 1: 3 ... g_bank[10] 325.6 ps, g_bank[11] 325.7 ps, g_bank[9] 325.7 ps
    ECO: SRAM clock pass 2: 0 clk_core SRAM clock pins before the earliest register at 335.8 ps
    ECO: put 6 delay buffers ahead of SRAM clock pins
    ECO after design repair: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS -1.7 ps
    ECO after repair, on estimates for the changed nets: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 10.1 ps
    ECO: 182 new, resized, moved or reconnected cells; cleared the wires of 353 more nets; 408 nets to route

Design repair buffered two nets on the estimates (2 buffers), setup repair
resized 20 cells and swapped pins on 4 for 23 endpoints, and hold repair
inserted 47 buffers for 57 endpoints (the hold margin is 10 ps). The worst
hold endpoints were the delayed banks' address pins (bank 9's
``addr_in[5]`` at -1.7 ps with the later clock), then write-data pins of
bank 3 and the banks' row registers.

The routing step (``flow/eco_route.tcl``) found 75 kept wires that met a
pin off its present access points (scan-flop ``SI`` and ``D`` pins among
them), cleared them with the repair's 408 nets, routed the 483 nets
globally with one terminal of each held, and routed them in detail to 0
violations in seven iterations (1,935, 583, 538, 5, 4, 4 and 0), without a
DRT-1231 stop and with no antenna repair needed. The step took 1:10:12
from its start to the routed database (01:22:37 to 02:32:49 by the logs'
times), pin access and the search for kept wires included; its memory was
not sampled. The fill step's extraction then read:

::

    ECO after: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS -0.5 ps

    u_frame_buffer/u_banks/g_bank[11].u_sram/u_macro/wd_in[16]  271.06  270.60  -0.46 (VIOLATED)
    u_frame_buffer/u_banks/g_bank[11].u_sram/u_macro/wd_in[31]  271.06  270.92  -0.14 (VIOLATED)

Bank 11's clock had been delayed, and the hold repair had left those pins
10 ps over on the estimates of their new nets. A fifth step was added to
the stage (``flow/eco_swap.tcl``, commit da8ddd3): on the routed, filled
block and its extraction, when setup or hold is missed, it swaps threshold
flavours, which keeps every wire, reads the extraction again and writes
the block back. It was run by hand on r23's ECO result, since the steps
before it had not changed, and the stage's stamp was written for the new
scripts, so ``make final`` read the ECO as current:

::

    ECO: threshold hold: u_frame_buffer/u_banks/bank_write_data[48]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
         hold at ...g_bank[11]...wd_in[16] -0.5 -> 6.9 ps, setup through it 626.7 ps
    ECO: threshold hold: ...bank_write_data[63]_reg ... wd_in[31] -0.1 -> 7.3 ps
    ECO: threshold hold: ...bank_write_data[44]_reg ... wd_in[12] 3.5 -> 12.8 ps
    ECO routed, after the last swaps, the extracted wires read again: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS 5.5 ps
    ECO: 3 cells changed flavour (0 swaps for setup, 3 for hold); wrote 5_route.odb

Final stage, views and the clock report
---------------------------------------

``make final`` then ran the final stage and the GDS (the flow's own drop
analysis read 2.18% on ``VDD``), and ``make views-commit`` wrote and copied
the views (``write_views: PASS, 11 views``). The scan description reads 16
chains of 957 or 958 flops (15,324 in all) with 2 lockup latches, so a load
takes 958 ``scan_clk`` cycles.

The clock report on the final database and its SPEF, SS, func
(``make reports``):

::

    PASS clk_core_window: 14868 sinks 296.2 to 348.1 ps from the pin (336.5 to 391.0 ps as constrained),
         window 250 to 350 ps, 0 under and 0 over
    PASS clk_core_spread: 54.5 ps across 14868 sinks as constrained, limit 80 ps
    INFO clk_core_sram: 19 SRAM clock pins 305.4 to 323.0 ps from the pin, mean 312.2 ps
    PASS clk_cfg_window: 344 sinks 300.5 to 316.5 ps from the pin
    PASS clk_cfg_match: clk_cfg mean 346.9 ps, clk_core mean 359.3 ps as constrained, 12.4 ps apart, limit 15 ps
    PASS adc_dclk_window: 134 sinks 96.6 to 118.9 ps from the pin
    PASS scan_clk_spread (SS, shift): 54.5 ps across 15346 sinks as constrained, limit 80 ps

The window now holds at every ``clk_core`` sink, SRAM pins included: the
floor with 46.2 ps to spare and the ceiling with 1.9 ps. The views'
Liberty model at SS gives the ``clk_core`` clock tree path as 281.7 to
348.1 ps at its smallest input slew, and the insertion file beside it the
registers' mean as 310.7 ps (289.3 to 340.0 ps).

.. image:: r23_routed.png

The picture shows M4 to M7 of the final GDS, with the ECO's six SRAM clock
delay buffers in red beside banks 9, 10 and 11.

Own reports
-----------

``make reports`` on the final database (4 threads, beside sign-off) passed
the clock report at SS, TT and FF in both modes, multicycle hold at each
corner (hold +92.3, +62.6 and +45.8 ps at SS, TT and FF; setup +1,564.8 ps
at SS), the hold ledger (6,321 hold cells, 2.07% of 22,281.6 um2, scan
shift 4,193, SRAM pins 879, one domain 709), the cell mix (SLVT 8.12% of
cells), the power split (157.7 mW at TT on the workload, macros 94.4 mW),
the floorplan check and the scan shift through all 16 chains (16 passed).
The four-state reset run failed to compile: Icarus 13 rejects the timing
NCO's assignment of a whole unpacked array (``pending_step <= next_step``),
which the back-half change brought. Its script now compiles a copy that
copies the held steps one slot at a time (commit 04ffa68), and run
alone on the present RTL it passed 13 of 13 checks (the status snapshot's
phase assertion fired once, as listed in the README); a copy whose line no
longer matches fails the script's patch guard.

Sign-off
--------

``signoff run signoff/rxfe.toml -j 8 --out build/signoff/rxfe`` on the
final database, beside the own reports, took 44 minutes (03:10 to 03:54 by
its log's times):

::

    SIGNOFF FAIL rxfe (not signed off): 28 passed; failed: crossings, record;
      not applicable: frozen, antenna, levels, faults
    FAIL  crossings    4 of 5 items passed
      fail synchroniser/u_sample_fifo.capture.hold_reg: ...g_read_pointer_sync[2].pointer_sync.data_in_reg to
           ...g_read_pointer_sync[2].pointer_sync.sync_stage[0]_reg: stage 1 of 2 must feed one flip-flop of its
           own clock and nothing else, and feeds scan_lockup_1_132, ...pointer_sync.data_out_reg
    FAIL  record       14 of 18 items passed
      fail cell_area_um2: 22282, recorded as 21466 (within 429)
      fail synth_cells: 1.6295e+05, recorded as 1.5933e+05 (within 3.19e+03)
      fail timed_endpoints: 63356, recorded as 60806 (within 1.22e+03)
      fail wire_length_um: 7.5516e+05, recorded as 7.3946e+05 (within 1.48e+04)

Every other check passed: ``rebuilt`` 7 of 7 (the views just committed),
``slack`` 36 of 36 (setup +8.1 ps at SS in func, +265.3 ps at TT, +348.0 ps
at FF; hold +5.9 ps at FF in func and in shift, +32.6 ps at SS in func),
``clocks`` 16 of 16 (clock-pin slew 54.9 ps at TT), ``electrical`` 13 of 13
(worst data slew 0.256 ns at FF), ``routing`` 6 of 6 (0 opens of 165,835
nets), ``drc`` 3 of 3, ``lvs`` 7 of 7, ``ir`` (1.36% on ``VDD``, 0.99% on
``VSS``), ``power`` (157.7 mW at TT), ``mutants`` (29 of 30, 18 of 20 in
control), ``coverage`` (98.6% of lines, 96.4% of branches), ``bench`` 17
of 17, ``equiv``, ``rtl``, ``gatesim`` and the constraint checks.

The crossing: chain 1's ``adc_dclk`` part ends on the first stage of a
read-pointer synchroniser, and the scan stitch (``flow/scan_stitch.tcl``)
kept a first stage off a chain's end only, not off the end of a clock
domain's part ahead of a lockup latch. The tree step's reorder keeps each
part's last flop last, so the stitch decides it. r22 shares the placement
and had the same chain; release 1.1's placement ended that part elsewhere.
The stitch now keeps a first stage off the end of every part. A placement
of the present tree in a scratch clone with that change (synthesis,
floorplan and global placement on 4 threads, stopped by its process group
id after the stitch) ended chain 1's ``adc_dclk`` part on
``u_sample_fifo/write_control/reset_cycles[1]_reg``; the change has not
been routed.

The record: ``runs/signoff.csv`` holds release 1.1's figures, and the
present RTL moves four of them past 2%. The file is to be renewed with
``--record`` on the run that signs off, not on this one.
