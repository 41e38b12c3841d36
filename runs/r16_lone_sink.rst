Run r16: a buffer for the lone clock sink and hold margin on the scan inputs
=========================================================================

Run r15's sign-off (``r15_leaf_split.rst``) said SIGNOFF FAIL with one open
item. The clock pin of lockup latch ``scan_lockup_1_476`` read 78.9 ps at TT
against 60. Its hold on ``scan_in[0]`` passed with only 0.3 ps to spare at FF
in shift. Run r16 takes the same placement (r14's ``3_place.odb``; every file
that placement reads is unchanged since) through the tree step of 4388ca9 and
on to sign-off. The build is a clone of 4388ca9 with r15's synthesis,
floorplan and placement results copied in, so the stage stamps redo the tree
and every later stage. Every stage ran on 8 threads (``NUM_CORES=8``,
``ROUTE_CORES=8``).

A clean clone of e08bb56 (run r17, started while r16's ECO ran) wrote
floorplan and placement databases whose hashes equal those of the copied
ones (``2_4_floorplan_pdn`` 252641f0, ``3_3_place_gp`` cb0ecdc3,
``3_5_place_dp`` 2fd05106, as the flow's logs print them), so r16's start
is what a clean run of its commit gives.

Causes read on r15
------------------

Lone sink. The tree builder hung the latch alone on
``clknet_1_1__leaf_cfg_clock``, the net of a level-one ``clk_cfg`` buffer at
(53.2, 133.5) um that also drives six leaf buffers. The latch stands at
(8.5, 49.8) um, about 130 um away, next to the chain flops it joins (an odb
query on r15's ``4_cts.odb``). r15's leaf split reads every clock net by its
worst register clock pin, and this one read 124.4 ps on the estimates, but
the split cuts only nets of four or more register sinks.

Scan input hold. The scan inputs' budget counts from the register clock pin
whose ``scan_clk`` arrival lies nearest the mean. The estimates misjudged
the skew between that pin's leaf and the capture leaf of ``scan_in[0]`` by
about 19 ps. In r14 that exceeded the repair's 15 ps margin (-2.9 ps at
sign-off). In r15 it did not, by 0.3 ps.

Changes (``flow/cts_post.tcl`` at 4388ca9)
-------------------------------------------

- A net of fewer than four register sinks over the leaf slew target gets a
  buffer of the driver's master, placed among its sinks, fed from the net,
  and driving those sinks.
- During the tree step's repair only, the scan inputs' earliest arrival
  lies 25 ps before the reference edge (``CTS_SCAN_IN_HOLD_MARGIN``), so
  their paths get hold buffers before routing. The budget is set back after
  the repair, so the written constraints and later stages keep the
  specification's.
- One buffer-and-net procedure serves the SRAM clock hookup and the split,
  and one procedure gives the three slew summaries. The split's log lines
  are unchanged.

The message that names the reference pin prints the pin's handle, not its
name (``_412460bfb1550000_p_Pin``). It is left as it ran.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (4_cts.odb, SS, estimated wires)
     - r15
     - r16
   * - Leaves over 50 ps before the split
     - 10, then 3, 2 and 1; 12 split, the latch's net left
     - 10, then 2 and 1; 12 split and the latch's net buffered
       (``clkbuf_split_0`` at (8.2, 49.8) um)
   * - Worst register clock pin after the tree's repair
     - 124.4 ps (the latch)
     - 49.0 ps, 0 leaves over 60 ps
   * - Early ``clk_core`` leaves delayed, 99th percentile
     - 251, 414.8 ps
     - 251, 414.8 ps
   * - ``clk_cfg`` pad buffers
     - 6 (362.5 against 383.4 ps)
     - 6 (362.5 against 383.4 ps)
   * - ``scan_clk`` delay buffers at the ``adc_dclk`` mux
     - 9
     - 9
   * - Setup after the tree's repair
     - +0.06 ps
     - +0.06 ps (the same repair lines)
   * - Hold buffers after the tree
     - 5,689
     - 5,736
   * - Worst hold from a scan input after the repair, budget set back
     - not reported
     - +40.7 ps (``g_farrow[0].u_farrow/mu_stage[5][7]_reg/SI``)

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Slew repair after global routing (30% margin)
     - 105 violations, 176 buffers in 95 nets, 12 resized
     - 102 violations, 173 buffers in 93 nets, 12 resized
   * - Setup WNS after repair
     - -24.0 ps (8 endpoints, TNS -82.0 ps)
     - -24.1 ps (8 endpoints, TNS -82.3 ps,
       ``u_pilot_path/u_cic/g_component[0].partial[30]_reg/D``)
   * - Hold buffers at global route
     - 167
     - 161
   * - Overflow
     - 0
     - 0

Global routing ended with no overflow and setup about 24 ps short, the state
from which r15 routed to +6.1 ps after its ECO. Detailed routing started
once r15's sign-off had ended (00:16 UTC), since the router needs the whole
memory of the machine.

Detailed routing and the ECO
----------------------------

``make route`` on 8 threads with the two 16 GB swap files: 44,527, 5,151,
3,446, then down to 1 and 0 violations in 2:01:21, with a peak of 48.9 GB
(r15: 44,531, 5,400, 3,392, ..., 0 in 2:00:19, 48.9 GB).

The ECO's own lines (``5_4_eco_extract.log`` and ``5_4_eco_repair.log`` of
the r16 build):

.. code-block:: text

   ECO before: setup WNS -0.7 ps, TNS -0.7 ps, hold WNS -0.6 ps
   ECO: threshold setup: place16581 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, setup at
        u_timing_recovery/u_matched_filter/g_output[2].g_tap[4].u_multiplier/carry_row[16]_reg/D -0.7 -> 13.5 ps
   ECO: threshold setup: u_pilot_path/u_cic/history_step[2]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, setup at
        u_pilot_path/u_cic/g_component[0].partial[30]_reg/D 0.4 -> 18.0 ps
   ECO: threshold hold: u_frame_buffer/u_banks/bank_write_data[10]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at
        u_frame_buffer/u_banks/g_bank[5].u_sram/u_macro/wd_in[10] -0.6 -> 8.0 ps
   ECO after threshold swaps, the extracted wires read again: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 5.9 ps
   ECO: 6 cells changed flavour (2 swaps for setup, 4 for hold, 0 for slew and capacitance); 0 pins over a slew or capacitance limit
   ECO: threshold swaps alone meet setup, hold and the limits; the wires are kept

Before the ECO the routed block read hold -0.6 ps on an SRAM write-data pin,
not on a scan input (r15: -4.2 ps on ``scan_in[0]``). The ECO also printed
setup -4,056.9 ps after the swaps and before the SPEF was read again (r15
printed -4,066.1 ps at the same point, r14 did not); its cause has not been
found. The figure after the second reading is the one the ECO judges, and
on r15 it equalled sign-off's setup at SS (+6.1 ps both). ``make final``
wrote the GDS at 02:43 UTC (ECO 14 minutes, final 11).

.. image:: r16_routed.png
   :alt: Run r16 after the threshold-swap ECO, layers M4 to M7 and the SRAMs

Sign-off
--------

``make views-commit`` and then ``signoff run signoff/rxfe.toml -j 14
--record`` ran on r16's GDS in the r16 build (02:58 to 03:45 UTC, 47
minutes; ``routing`` took 2,832 s). The build's pending list was that of
4388ca9, which still held the rows ``rxfe:slack``, ``rxfe:electrical`` and
``rxfe:clocks``. The verdict:

.. code-block:: text

   SIGNOFF FAIL rxfe (not signed off): 25 passed; failed: slack, clocks, electrical;
     not applicable: lock, frozen, antenna, levels, faults, record

Each of the three failed only on its pending row (``nothing fails under the
pending row ...: remove the row``); every other item of them passed. The
rows are removed.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r15
     - r16
   * - Setup, worst (SS, func)
     - +6.1 ps
     - +5.3 ps (``cfg_mf_coef[23]_reg`` to a matched-filter ``sum_row`` flop)
   * - Hold, worst of all corners and modes
     - +0.3 ps at FF in shift (``scan_in[0]``)
     - +5.9 ps at FF in func and shift (``midamble_misses[15]_reg`` to
       ``frames_dropped[12]_reg/SI``); the worst from a scan input is
       +9.7 ps at TT in shift (``scan_in[15]``)
   * - Clock-pin slew at TT
     - 78.9 ps on 1 pin (the lockup latch)
     - 47.0 ps, 0 of 14,707 pins over 60
   * - Data slew, worst
     - 0.269 ns at SS, 0 pins over
     - 0.279 ns at FF, 0 pins over
   * - Static IR drop
     - 1.36% VDD, 0.99% VSS
     - 1.36% VDD, 0.99% VSS
   * - Power on the workload at TT
     - 160.4 mW
     - 160.4 mW
   * - Routing
     - 0 violations, 0 opens
     - 0 violations, 0 opens of 161,032 nets

A second full run with the head's pending list (only the project's own rows
``clock_window``, ``route_memory`` and ``eco``) is recorded below.

Second sign-off run
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rxfe.toml -j 10 --out build/signoff/rxfe_confirm`` in
the r16 build, with ``signoff/pending`` replaced by the head's list (only the
project's own rows ``clock_window``, ``route_memory`` and ``eco``), on the
same GDS, views and ``runs/signoff.csv`` (03:45 to 04:26 UTC, 41 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` was not applicable because the build lies outside the project's
usual place, where sign-off finds no locked copy to compare. ``record``
compared the run's figures with those of the first run's ``--record``. The
project's own reports still miss the ``clk_core`` window and ``scan_clk``'s
spread in shift (``signoff/pending``), and r16 is not a complete run from a
clean checkout, so this is not release 1.0.
