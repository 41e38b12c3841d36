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
- One buffer-and-net helper serves the SRAM clock hookup and the split,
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
