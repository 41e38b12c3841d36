Run r20: make signoff as one command with the ECO
=================================================

Run r20 ran ``make signoff`` as one command in a clean clone of 28bb126, at
the default thread counts, to show that the command carries release 1.1's
database through the ECO, both sign-off configurations and both sets of own
reports. The clone's ``build/flow`` was seeded with r18's results, the
database of release 1.1, copied from r19's build folder. Everything else
(the patched copy, its synthesis, the patch, the route, both final stages,
views, sign-off runs and reports) started from nothing.

28bb126 changed the target. Release 1.1 is built to its final stage, and
the ECO is then patched, timed, proved and routed on its database. Release
1.1's views, sign-off and own reports then run beside the ECO's final stage,
views, sign-off and own reports, on 4 and 8 threads, each side with its own
log. In the earlier form every step ran after the other, and the ECO's
placed-patch timing and proof were not part of the command.

Result
------

The command passed in 2:28:29. Release 1.1's seven stage stamps were
computed again and equalled r18's, so none of its stages ran.

.. code-block:: text

   cone_diff: estimate from the netlists: 311 cells added (311 cone cells, 0 ties), 211 cone cells removed of 297, 472 nets rerouted (311 new, 161 existing)
   patch_timing: setup overall 5.6 ps
   cone_equiv: PASS, 48 changed cones proven and 59887 other endpoints unchanged
   ECO route: PASS: 0 violations, 0 antenna violations, 0 unrouted nets; wrote build/eco/flow/eco_routed.odb.new (3257 s)
   release-1.1: views passed in 9 min
   eco: final stage and views passed in 16 min
   eco: sign-off passed in 34 min
   release-1.1: sign-off passed in 52 min
   eco: own reports passed in 20 min
   release-1.1: own reports passed in 20 min
   signoff: both sides passed in 82 min

``signoff run signoff/rxfe_eco.toml`` said SIGNOFF PASS with 31 checks
passed, ``rebuilt`` 7 of 7 against release 1.2's committed views, ``frozen``
7 of 7 and ``goals`` 9 of 9 (269 cells added, 210 removed, 839 nets
rerouted, none moved). ``signoff run signoff/rxfe.toml`` said SIGNOFF PASS
with 29 checks passed and ``record`` 18 of 18. Every own report passed on
both databases, with r19's and r18's figures (``clk_core`` 290.5 to
347.9 ps at SS on the ECO's database, ledger 4,886 cells, SLVT 7.52%).

The ECO's results equal r19's. The router took the same four iterations
(2,236, 446, 320 and 0 violations). The routed database
``eco_routed.odb`` and the final database, DEF and netlist are byte for byte
r19's. The SPEF differs only in its ``*DATE`` line, and the GDS only in the
time stamps of its structures: KLayout's layout comparison found the two
GDS files equal.

The worst paths in sign-off (``timing/func/SS/setup.rpt`` and
``timing/shift/FF/hold.rpt`` of each run) are those of r19 and r18:

.. code-block:: text

   rxfe-eco setup 0.0000 ns  u_timing_recovery/u_matched_filter/g_output[0].g_tap[4].u_multiplier/carry_row[9]_reg -> u_timing_recovery/u_matched_filter/g_output[0].g_tap[4].product[30]_reg
   rxfe-eco hold  0.0044 ns  s_axil_wdata[25] -> u_regfile/write_data[25]_reg
   rxfe     setup 0.0056 ns  u_config_shadow/cfg_timing_rate[1]_reg -> u_timing_recovery/u_nco/step_register[0]_reg
   rxfe     hold  0.0039 ns  s_axil_wdata[25] -> u_regfile/write_data[25]_reg

The setup figure of 0.0000 ns is the report's rounding of +0.04 ps
(``setup_slack_ns`` 4.1e-05 in ``report.json``). No new layout picture was
drawn, since the GDS equals r19's: ``r19_eco_patch.png`` shows it with the
patch's cells marked.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Patched copy and its synthesis (4 threads)
     - 7:10
   * - Patch, its timing on estimates and its proof
     - 4:19
   * - ECO route (8 threads)
     - 54:26
   * - Release 1.1 side: views, sign-off (``-j 4``), own reports (4 threads)
     - 9, 52 and 20 min
   * - ECO side: final stage and views, sign-off (``-j 8``), own reports (8 threads)
     - 16, 34 and 20 min
   * - Whole command
     - 2:28:29

The route peaked at 48.83 GB resident (``/usr/bin/time``), as r19's did,
and the machine used up to 11.5 GB of swap during it. With both sign-off
runs going, the machine used up to 44.5 GB. Each sign-off run's own process
held 8 to 17 GB and its routing check's tiles up to 11 GB more, so neither
sign-off run can go beside a detailed route on this machine's 48 GB and
32 GB of swap. That is why both sides start after the ECO's route.

From a clean checkout, release 1.1's flow to its final stage comes first
(r21 below). The longest sign-off check, ``routing``, took 34 minutes in the
ECO's run, so a side cannot finish in much less than an hour however many
threads it gets.

From an empty build folder (r21)
--------------------------------

Run r21 started ``make signoff`` in a clean clone of b19f56d with an empty
build folder, at the default thread counts, and was stopped by its process
id once release 1.1's final GDS was written and the ECO's copy was in
synthesis, because the rest could not end in the time left on the machine.
Every stage was redone:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Compared with r18's build folder
   * - Synthesis
     - 6:49
     - netlist byte for byte equal
   * - Floorplan and placement
     - 10:53
     - floorplan and placed databases and scan chains byte for byte equal
   * - Clock tree
     - 10:35
     - database byte for byte equal
   * - Global route
     - 17:07
     - database differs in bytes, log equal line for line but for the
       thread count (r18 ran this stage on 4 threads, 34 minutes)
   * - Detailed route
     - 1:20:16
     - database byte for byte equal, the same six iterations (44,740 to 0
       violations), peak 48.9 GB
   * - Threshold-swap ECO and final stage, to the GDS
     - 15:07
     - the same seven threshold swaps; final database, DEF and netlist byte
       for byte equal

The flow's own ECO stage printed r18's lines:

.. code-block:: text

   ECO after threshold swaps, the extracted wires read again: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 5.1 ps
   ECO: 7 cells changed flavour (6 swaps for setup, 1 for hold, 0 for slew and capacitance); 0 pins over a slew or capacitance limit

No sign-off ran on r21's database, which equals r18's, and no picture was
drawn (``r18_routed.png`` shows it).

Release 1.1's flow from an empty build folder to its final GDS took 2:20:49
on 8 threads and gave release 1.1's database byte for byte. With r20's
2:28:29 for the rest, the whole command takes about 4 h 50 min.

Not done or not checked
-----------------------

- ``make signoff`` was not run from an empty build folder in one piece.
  r20 took release 1.1's part from r18's results, whose stamps it computed
  again unchanged, and r21 stopped after release 1.1's detailed route.
- The peak swap figure comes from a sample every 20 seconds of the
  machine's memory, not from the router's own report.
