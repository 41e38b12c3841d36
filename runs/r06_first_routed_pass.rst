Run r06: first routed pass and full sign-off
============================================

Commit 724ab0e was cloned fresh and taken from synthesis to GDS with
``make grt`` and ``make final`` on 8 threads. Global routing finished with no
overflow and 17.9% of the routing resources in use, so detailed routing was
started although setup still missed by about 100 ps at global route. The full
``signoff run signoff/rxfe.toml`` then ran on that database with the
constraints and sign-off configuration of commit a25d08d, which differ from
724ab0e only in the func mode's scan groups and the adc_dclk to clk_cfg
bound. The project's own reports ran on the same database (``make reports``).

.. image:: r06_routed.png
   :width: 100%

M4 to M7 from the GDS. The banks of ``fakeram7_256x32`` sit in the right-hand
corners, the delay-line SRAMs at the bottom left. The SRAMs' GDS views are
empty, so only the grid and the wires over them show.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Synthesis
     - 154,161 cells, 140,364 logic cells
     - 6 min
   * - Placement
     - WNS -37.5 ps after repair, the same as r02
     - 12 min
   * - Clock tree and repair
     - WNS -77.2 ps, 7,750 hold buffers, one hold check at -154.8 ps
     - 16 min
   * - Global route and repair
     - no overflow, 997,175 um, WNS -102.9 ps (flow mode), 537 more hold buffers
     - 26 min
   * - Detailed route
     - 44,198, 5,375, 3,770, 113, then 0 violations in five iterations
     - 69 min, 47.5 GB peak
   * - Final report and GDS
     - 28,493 um2 with macros, 55% utilization
     - 6 min

Detailed routing on 8 threads took 47.5 GB at its peak, all of the machine's
memory. Later runs need fewer router threads or a swap file.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``. Most failures were pending rows under which
nothing failed any more, so these checks passed on the first routed database:
placement, macros, routing (0 router markers), antenna, equiv, lvs, corners,
parasitics, power (159.1 mW), gatesim, sdc and exceptions. Bench, coverage,
mutants, size and goals passed as before.

.. code-block:: text

   slack: setup/func/SS: -0.066845 ns, u_pilot_path/mixed_i1[0]_reg/QN to u_pilot_path/comb_i[29]_reg/D; 31 of 29613 endpoints miss
   slack: hold/shift/FF: -0.032702 ns, m_axis_tready to u_frame_buffer/m_axis_tvalid_reg/D; 41 of 29626 endpoints miss
   clocks: slew/func/TT: 120.85 ps (at most 60), u_frame_buffer/frames_dropped[4]_reg/CLK; 44 of 14367 pins over
   drc: rule/M6.W.2: 390 of 'Max. vertical width of M6 : 640nm' at (169.86, 155.50) ...; stock blocks have none
   drc: rule/V7.M7.EN.1: 91 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   grid: pins: 6 supply pins are on no net of their kind: u_adc_clock_mux/u_mux/VDD, ...
   ir: run: the current of u_adc_clock_mux/u_mux, ... cannot be counted, since their supply pins are on no supply net
   rtl: registers: 1206 of 14550 registers' next states differ from the RTL

Worst paths by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack
     - Path and cause
   * - Setup, func, SS
     - -66.8 ps (TT +227.2, FF +372.9)
     - ``mixed_i1[0]`` to ``comb_i[29]``: 30 cell levels of the CIC's six-operand block sum
   * - Hold, func
     - +4.3 ps at FF, +19.7 at SS
     - met
   * - Hold, shift
     - -21.7, -27.6, -32.7 ps at SS, TT, FF
     - ``m_axis_tready`` and ``s_axil_awaddr`` to D pins: in shift these ports have a 0 ps hold
       budget on ``scan_clk``, which the flow mode, with 60 and 100 ps on the functional
       clocks, does not time
   * - Setup, shift
     - +1,025.9 ps
     - met

The structure and crossings failures were entries missing from the sign-off
configuration (lockup latches, fixed AXI4-Lite responses, ignored address
bits, the FIFO's synchronisers, ``clk_cfg`` related to ``clk_core``, and the
chains' ends at ``scan_out``). With the entries of commit 30ca2b4 both checks
pass on this database. The grid and IR failures come from the three root
muxes, whose supplies ``global_connect`` skipped because they are kept
cells. The DRC markers lie where the M5 stripes cross the M8 straps, at the
grid's M5 to M8 via stacks. The ``rtl`` check found register bits that
Yosys recoded or merged; ``equiv`` and ``gatesim`` pass on the same netlist.

Own reports
-----------

.. list-table::
   :header-rows: 1

   * - Report
     - Target
     - Result
   * - ``clk_core`` sinks, SS, extracted
     - 250 to 350 ps, spread 80 ps
     - 324.2 to 401.6 ps (SRAM pins 334.0 to 401.6), spread 77.4 ps
   * - ``clk_cfg`` against ``clk_core``, SS
     - means within 15 ps
     - 15.2 ps apart (363.1 and 348.0 ps)
   * - ``adc_dclk`` sinks, SS
     - at most 350 ps
     - 114.0 to 130.5 ps
   * - ``scan_clk`` spread in shift
     - 80 ps
     - 260.9 ps at SS, 189.0 ps at FF (no scan-only delay in this commit)
   * - Hold cells
     - under 10% of cell area
     - 8,287 cells, 604.1 um2, 2.83%; scan shift 87.3%, SRAM pins 7.0%, ``clk_cfg`` 2.5%, other 3.2%, ADC bus 0
   * - SLVT share
     - at most 35% of cells
     - 7.74% of cells, 7.17% of area
   * - Snapshot multicycle pair
     - no negative slack
     - setup +1,608 ps, hold +50.7 ps at SS, +17.5 ps at FF
   * - Scan shift, final netlist
     - every chain
     - 16 of 16 chains pass
   * - Four-state reset run
     - no unknown control output
     - 13 of 13 checks pass

``make reports-bad-inputs`` on the same database showed each report failing
on a bad input: 12 of 12 bad inputs rejected by the four Tcl reports, chains 5
and 9 failing (and only those) in a netlist with two broken links, and the
four-state run catching a removed reset (``s_axil_awready`` unknown).

The clock report, extracted on the routed wires, reads about 45 ps less than
the estimate of r05, and the clock tree misses its window only at the top.

What followed
-------------

The power grid script connects the kept cells, the constraints bound the scan
ports' func paths, and the clock tree of the next run has SLVT root muxes and
gates and the scan-only delay (r07). Not changed yet: the grid's via stacks,
Yosys's register recoding, the shift-mode port hold budget in the flow mode
and the clock slew on the frame writer's tree.
