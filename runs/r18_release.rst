Run r18: split clock gates, routed and signed off
=================================================

Run r18 is a clean clone of ae44323 taken from synthesis to sign-off and
the own reports in one build folder. Its tree change against r17 is design
review row P17: the matched filter's and the frame sync's clock gates split
at their sink clusters before the tree, and SRAMs that share a tree net fed
from one branch buffer. Its stages up to global route are recorded in
``r18_gate_split_grt.rst``. The commits between ae44323 and e0d004c change
documents, views and ``runs/signoff.csv`` only. The clone was moved to
96c91b9 before ``make route`` with no flow input changed, and the five stage
stamps that it had then (synthesis to route) equalled the ones that the
files computed again.

.. image:: r18_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (UTC)
     - Result
   * - ``make grt`` (synthesis to global route)
     - 4
     - 08:29 to 09:46, first session
     - floorplan and placement hashes equal r17's; 0 overflow, setup
       -23.7 ps, 240 hold buffers
   * - ``make route``
     - 8
     - 11:23 to 13:04, second session
     - 0 violations after 1:31:22 of detailed routing (44,740, 5,558,
       3,557, 106, 1 and 0 over the iterations), peak 48.9 GB with the
       swap file; the stage took 1:40:46
   * - ``make eco``
     - 8
     - 13:04 to 13:11
     - 7 threshold swaps, no wire touched
   * - ``make final``, ``make views-commit``
     - 8, 1
     - 13:14 to 13:32
     - GDS and 11 views; the LEF and the scan description came out equal
       to r17's
   * - ``signoff run --record``
     - 11
     - 13:32 to 14:05
     - SIGNOFF PASS, 28 checks passed
   * - ``make reports``
     - 4
     - 14:06 to 14:29
     - every report passes, the ``clk_core`` window included

The ECO's extraction read setup -6.3 ps (2 endpoints, TNS -11.6 ps) and
hold +4.1 ps. Six swaps for setup (three scan flops of the pilot path's CIC
and mixer to SLVT, three gates of the matched filter and the timing NCO to
LVT) and one for hold (a bank write-data flop to RVT) gave setup +5.6 ps
and hold +5.1 ps. After the swaps the ECO printed setup -4,032.4 ps before
it read the SPEF again and +5.6 ps after, as r15 and r16 did (see the
README's known gaps).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - r17
     - r18
   * - Setup, worst over SS, TT, FF and both modes
     - +6.3 ps
     - +5.6 ps (SS, func, ``cfg_timing_rate[1]`` into the timing NCO's
       step register)
   * - Hold, worst
     - +6.9 ps (FF)
     - +3.9 ps (FF, shift, ``s_axil_wdata[25]`` into the register file);
       in func +5.1 ps at FF, bank 8's chip enable into its macro
   * - Hold from a scan input in shift
     - +7.7 ps at SS
     - +9.1 ps at SS (``scan_in[15]``)
   * - Clock-pin slew at TT
     - 47.9 ps
     - 58.7 ps, 0 of 14,707 pins over 60 ps
   * - Data slew, worst
     - 0.273 ns at FF
     - 0.262 ns at FF, 0 pins over
   * - Static IR drop
     - 1.36% VDD, 0.99% VSS
     - 1.36% VDD, 0.99% VSS
   * - Power on the workload at TT
     - 160.4 mW
     - 158.7 mW
   * - Standard-cell area
     - 21,571.8 um2
     - 21,466.3 um2
   * - Verdict
     - PASS (first run)
     - PASS (first run)

Worst paths, as sign-off's ``slack`` and ``clocks`` checks printed them:

.. code-block:: text

   setup/func/SS   0.00562 ns (at least 0), u_config_shadow/cfg_timing_rate[1]_reg/QN to u_timing_recovery/u_nco/step_register[2]_reg/D
   hold/func/FF    0.005067 ns (at least 0), u_frame_buffer/u_banks/g_bank[8].u_sram/chip_enable_reg/QN to u_frame_buffer/u_banks/g_bank[8].u_sram/u_macro/ce_in
   hold/shift/FF   0.003893 ns (at least 0), s_axil_wdata[25] to u_regfile/write_data[25]_reg/D
   hold/shift/SS   0.009121 ns (at least 0), scan_in[15] to u_frame_buffer/header_sequence[22]_reg/SI
   slew/func/TT    58.693 ps (at most 60), u_pilot_path/out_q0[5]_reg/CLK; 0 of 14707 pins over

The split clock gates passed sign-off's ``equiv`` (14,705 of 14,705
registers' clocks and edges proved equal to the synthesized netlist),
``structure`` (7 of 7) and ``gatesim`` (24 of 24) checks. The clock-pin slew
lies 1.3 ps inside its limit. Its worst pin hangs on the leaf net
``clknet_leaf_14`` of the derotator's first rotator, 30 clock pins in a
16 x 15 um box driven by a ``BUFx12_ASAP7_75t_SL``, with the same name,
driver, sink count and box as in r17. Its extracted capacitance is
10.36 fF against 9.79 fF in r17 (each run's ``6_final.spef``). The cause of
the 10.8 ps rise over r17's worst pin, which lay elsewhere, was not read
further; the routes of that net were not compared.

Own reports
-----------

``scripts/clock_report.tcl`` at SS on the final database and its SPEF, with
the constraints' 5% late derate and the ports' BUFx4 driving cell:

.. code-block:: text

   clock     kind    count  min (ps)      mean       max    spread
   clk_core  flop    14230     289.6     313.3     346.3      56.7
   clk_core  sram       19     305.0     312.0     342.6      37.6
   clk_core  gate       25     164.5     215.0     263.6      99.1
   clk_core  all     14249     289.6     313.3     346.3      56.7
   clk_cfg   all       344     303.8     310.7     316.9      13.1
   adc_dclk  all       134     118.8     122.8     139.3      20.4
   PASS clk_core_window: 14249 sinks 289.6 to 346.3 ps, window 250 to 350 ps
   PASS clk_core_spread: 56.7 ps across 14249 sinks, limit 80 ps
   PASS clk_cfg_match: clk_cfg mean 310.7 ps, clk_core mean 313.3 ps, 2.6 ps apart, limit 15 ps

The ``clk_core`` window is met with 3.7 ps to spare at the latest sink,
after five attempts (r07 to r18). The routed figures lie 39.5 ps under the
global route estimates at the earliest sink and 40.1 ps under them at the
latest (r17: 45.0 and 45.3 ps). The SRAM clock pins now span 305.0 to
342.6 ps, against 329.7 to 384.6 ps in r17, and no longer set the latest
sink.

Other reports of ``make reports``:

- ``scan_clk`` spread in shift: 61.5 ps at SS, 52.1 ps at TT, 50.8 ps at FF
  (r17: 65.8, 64.6, 65.3 ps).
- Hold ledger: 4,886 hold cells, 1.65% of standard-cell area (r17: 5,592,
  1.88%); 3,548 of them on scan shift paths and 785 ahead of SRAM pins.
- SLVT share: 7.50% of cells, 6.98% of area.
- Multicycle hold of the status snapshot pair: +58.9 ps at SS, +37.7 ps at
  TT, +26.4 ps at FF.
- Power split at TT on the workload: 158.6 mW, clock 10.4 mW (r17: 12.0),
  three quarters of it in the trees behind the clock gates.
- Floorplan and scan: every item passes, utilization 53.76% at global
  placement.
- Scan shift: 16 of 16 chains. Four-state run: 13 of 13 checks, with the one
  assertion message that the README's known gaps list.

Release run
-----------

The views and ``runs/signoff.csv`` of the first run were committed as
e0d004c in r18's own clone, which changes no flow input, and ``signoff run signoff/rxfe.toml --release -j 11`` ran on it from 14:06
to 14:37 UTC, beside ``make reports``. ``report.json`` gives the verdict
PASS with ``release`` true. ``lock`` is not applicable in the build folder,
and its line is left out below. ``signoff lock`` in the repository passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 24 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    5 of 5 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  power        6 of 6 items passed, 683 s
   PASS  electrical   13 of 13 items passed, 730 s
   PASS  parasitics   3 of 3 items passed, 736 s
   PASS  slack        36 of 36 items passed, 741 s
   PASS  corners      11 of 11 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  macros       15 of 15 items passed, 855 s
   PASS  rtl          7 of 7 items passed, 896 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  constrained  19 of 19 items passed, 1221 s
   PASS  clocks       16 of 16 items passed, 1221 s
   PASS  exceptions   3 of 3 items passed, 1221 s
   PASS  sdc          23 of 23 items passed, 1221 s
   PASS  routing      6 of 6 items passed, 1861 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not run
-------

The rerouting ECO was not needed. No TT or FF extraction exists, since the
kit gives one RC corner. ``make signoff`` was not run as one command: r18
ran its stages one by one, in two sessions, in one build folder.
