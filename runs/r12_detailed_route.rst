Run r12: the frozen RTL routed in detail, a first sign-off run on it, and the ECO's first trial
==============================================================================================

Commit 3f2c633 was cloned fresh on a new machine and taken to global route
with ``make grt`` on 8 threads, and through detailed routing with
``make route`` on 6 threads. The clone was then moved to 59b0917, which
changes only the ECO stage and the Makefile, for ``make eco``. Synthesis,
placement, the tree and global route reproduced r10's figures exactly
(159,312 cells; -26.713 ps at global route on 9 endpoints, 174 hold buffers),
since the thread count and the inputs were the same.

.. image:: r12_routed.png
   :width: 100%

M4 to M7 from the GDS of the routed database before any ECO (the pre-ECO
copy below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Step (8 threads unless named)
     - Result
     - Time, peak memory
   * - Synthesis
     - 159,312 cells, as r10
     - 6.2 min, 1.1 GB
   * - Floorplan, macros, taps, grid
     - as r10
     - 1.1 min
   * - Placement
     - as r10
     - 10.1 min, 3.1 GB
   * - Clock tree and repair
     - as r10
     - 9.0 min, 4.0 GB
   * - Global route and repair
     - no overflow, -26.7 ps (flow mode), 174 hold buffers
     - 18.7 min, 5.3 GB
   * - Detailed route, 6 threads
     - 44,527, 5,270, 3,556, 86, 11, 8, then 0 violations; 0 antenna
       violations; 739,796 um, 1,647,735 vias
     - 106 min, 47.8 GB with a 32 GB swap file
   * - Final report and GDS, 4 threads (pre-ECO copy)
     - 6_final.odb and 6_final.gds
     - 7 min, 6.3 GB

The first attempt at detailed routing, with no swap file, was ended by the
kernel at 49.0 GB, 27 minutes into the first iteration:

.. code-block:: text

   Out of memory: Killed process 23391 (openroad.bin) total-vm:49558504kB, anon-rss:49015904kB

The router's log and a reading of its memory once a minute give the cause.
After pin access, guides and track assignment it held 4.5 GB; in the first
iteration it grew by about 6 GB a minute to about 40 GB and stayed between
40 and 48 GB. The router keeps each finished region of a checkerboard group
until the whole group is written back (read in the router's source,
FlexDR). On this die an iteration covers 3,478 regions of 7 by 7 global
cells of 0.57 um in four groups of about 870, so the memory follows the
die's area and not the thread count. With a 32 GB swap file the second
attempt peaked at 47.8 GB of router memory and finished; about 1.2 GB went
to swap.

Extracted slack of the routed block
-----------------------------------

The ECO's first step (``flow/eco_extract.tcl``, flow mode, slow and fast
corners, the one extraction) read setup -3.7 ps (TNS -8.9 ps, worst
``u_pilot_path/u_cic/g_component[0].partial[30]``) and hold -21.2 ps
(``scan_clk``, ``u_sample_fifo/ram/write_data[11]_reg/SI``): detailed
routing gained 23 ps of setup over global route.

Sign-off on the pre-ECO copy
----------------------------

To read the sign-off checks on a routed database while the ECO ran, the
routed database (``5_3_fillcell.odb``) was copied into a second clone of
59b0917 as ``5_route.odb``, taken through the flow's final report and GDS
by hand (``do-finish``, ``do-gds``) and given ``signoff run
signoff/rxfe.toml`` (``--out build/signoff/pre-eco``). This is not the
flow's path, since it leaves the ECO out, and it is no record run. Its
verdict was ``SIGNOFF FAIL`` (16 passed; failed: gatesim, equiv, structure,
grid, power, drc; open: rtl, ir, slack, clocks, electrical, record):

.. code-block:: text

   PASS  design, size, bench, crossings, coverage, lvs, parasitics, corners, macros,
         placement, exceptions, constrained, sdc, routing, mutants, goals
   FAIL  drc          fail pending/*: nothing fails under the pending row rxfe:drc: remove the row
                      note: 166192 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  gatesim      final/test=workload and the reset tests fail from every seed
   ERROR power        the workload test fails on the final netlist
   FAIL  structure    fail loop: 2 combinational loops: (scan_port_buffer_15), (scan_port_buffer_19)
                      fail drivers: 2 nets with drivers that can fight: scan_out[10], scan_out[3]
   FAIL  grid         fail pending/*: nothing fails under the pending row rxfe:grid: remove the row
   FAIL  equiv        fail registers: 21 of 14706 registers' next states differ from the synthesised netlist
   OPEN  rtl          the same 21 registers and the two loops
   OPEN  ir           error run: the workload test=workload fails on the final netlist
   OPEN  electrical   fail slew/func/SS: 81 pins over; worst _293264_/B 0.3963 ns (at most 0.32)
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   OPEN  slack        fail setup/func/SS: -0.003679 ns, 6 of 30310 endpoints miss
                      fail hold/shift/SS: -0.026657 ns, scan_in[1] to u_sample_fifo/ram/write_data[11]_reg/SI
                      fail hold/shift/TT: -0.008753 ns; hold/shift/FF: -0.00478 ns (s_axil_wdata[21])
   OPEN  clocks       fail slew/func/TT: 78.431 ps (at most 60), u_config_shadow/cfg_mf_coef[47]_reg/CLK; 36 of 14707 pins

What these say:

- The grid is closed: every supply shape and pin, the root muxes' among them,
  is on its net in the routed database. DRC shows no rule beyond those that
  stock blocks break (the deck on 114 of the die's 570 windows).
- The loops, the fighting drivers and the 21 differing registers have one
  cause. The placement hook that buffers the scan ports moved each scan
  output to a new net and left the port's name on the inner net, so the
  Verilog netlist joined each buffer's input to its output, and the two
  chain-end flops' functional loads saw the fight. With the inner nets
  renamed on a copy of the final database (the procedure now in
  ``flow/eco_common.tcl``), ``signoff run --only equiv,structure`` passed
  both (6 of 6 and 7 of 7 items). The workload's failure on the final netlist
  is very likely the same fault; it was not run again.
- Setup misses by 3.7 ps on 6 endpoints, shift hold by 26.7 ps at SS on the
  one bare scan input, and hold at FF by 4.8 ps on an AXI-Lite input.
- Data slew stays over the limit on 81 pins at SS (0.396 ns), though repair
  aims 10% inside it, and clock-pin slew at TT is 78.4 ps on 36 pins.
- ``scan_in[1]`` has no port buffer: the placement hook skips a port whose
  net already holds one buffer, and a later repair removed that buffer.

The bisection of the equivalence failure (``signoff run --only equiv`` with
``files.odb`` set to 3_place, 4_cts and 5_1_grt) showed the same 21 registers
at every stage, which pointed at the placement hook.

The ECO's first trial
---------------------

``make eco`` ran its extraction, then its repair, which sized 42 cells,
swapped pins on 2, added 35 hold buffers and reached +10.5 ps setup and
+10.1 ps hold on its estimates (162 changed cells, 303 nets to route). Its
routing step then stopped 20% into the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pilot_path\/u_delay_line\/g_bank\[0\].u_sram\/write_data_hold\[15\]_reg/SE does not have access point

The pin's net had not been touched. The routing step now clears the nets of
pins without an access point before it routes, and routes again, at most
three times, when the router stops on one (d8b87ab). That second trial was
started by hand on the same repaired database; its outcome is not part of
this record.
