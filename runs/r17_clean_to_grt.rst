Run r17: a clean clone of e08bb56 to global route
================================================

Run r17 is the start of a complete run from a clean checkout. It takes
the flow of e08bb56, whose only change to a stage's inputs since r16 is
``scan_clk`` delayed at the ``clk_cfg`` root mux (b302413). A clean clone of e08bb56 ran
``make grt NUM_CORES=8`` from 02:18 to 03:39 UTC, beside r16's ECO, views
and sign-off. Detailed routing needs the machine's whole memory and two
hours, so it was not started in this session; the databases stay in the
build for the next one.

- Synthesis, floorplan and placement wrote the same databases as r14's
  clean clone of 898f1d5. The hashes that the flow's logs print are equal
  (``2_4_floorplan_pdn`` 252641f0, ``3_3_place_gp`` cb0ecdc3,
  ``3_5_place_dp`` 2fd05106).
- The tree step split or buffered 13 leaves (worst register clock pin
  49.0 ps on the estimates), as r16's did. It delayed ``scan_clk`` by 9
  buffers at the ``adc_dclk`` mux and by 2 at the ``clk_cfg`` mux: the
  ``clk_cfg`` sinks' ``scan_clk`` mean is 454.0 ps against 461.7 ps for
  ``clk_core``. Setup +0.06 ps after the repair, with 5,393 hold buffers
  (r16: 5,736, since fewer shift links between the ``clk_cfg`` and
  ``clk_core`` trees need hold delay).
- Global route: 0 overflow, 174 slew buffers in 95 nets, setup -24.1 ps on
  8 endpoints (TNS -82.3 ps), 199 hold buffers.

The figures are the flow's own, on estimated and global-route wires. No
routed or sign-off figure of r17 exists.
