Run r03: first clock tree
=========================

The placement of the RTL at commit 8711e75 (as in r02, with the placement-stage setup repair, which left a worst
setup slack of -37.5 ps and -170 ps of TNS) was taken through ``make cts`` on
3 threads: tree synthesis with M5 clock wires and BUFx12 buffers, the SRAM
clock pins moved from the macro tree onto the register tree, the SDC read again
with propagated clocks, and setup and hold repair with a 15 ps hold margin.
The step took 20 minutes and 4.1 GB, 17.5 minutes of it in repair.

The tree misses its targets by a wide margin:

::

    Clock clk_core
     768.56 source latency u_frame_buffer/u_banks/bank_address[6]_reg/CLK ^
    -382.44 target latency u_timing_recovery/g_farrow[0].u_farrow/g_component[0].x0[0][149]_reg/CLK ^
     403.58 setup skew
    Clock clk_cfg      98.71 setup skew
    Clock adc_dclk     85.03 setup skew
    Clock scan_clk    433.58 setup skew

    final |  11 |   741 |  124 |  5 | 139 | +0.0% | -56.822 | -6961.0 | -369.8 | 15 | u_pilot_path/comb_i[31]_reg/D
    [INFO RSZ-0032] Inserted 11701 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r03
   * - ``clk_core`` insertion
     - 250 to 350 ps at every sink
     - 382 to 769 ps
   * - ``clk_core`` skew
     - 80 ps
     - 404 ps
   * - ``clk_cfg`` and ``adc_dclk`` skew
     - 80 ps
     - 99 and 85 ps
   * - Setup WNS / TNS at SS (estimated wires)
     - 0
     - -56.8 ps / -6,961 ps
   * - Hold buffers
     - under 10% of cell area
     - 11,701 buffers, +3.0% of area

The tree builder gives each clock-gate output its own tree and does not
balance those trees against the ungated branch, so the registers behind the
frame buffer's and the pilot path's gates arrive up to 390 ps after the
ungated ones. The hold buffers follow from that skew, not from the ports.
The next run must balance the gated branches (a common trunk with the gate
outputs listed in ``clock_tree_synthesis -clk_nets``, or the sinks of each
gate pulled to the mean by ``insert_buffer`` on the early branches) before
routing is worth starting.

Routing, the fast and typical corners, and the SRAM pin latencies were not
examined in this run.
