rxfe scan chains
================

The block holds 16 scan chains of 14705 scan flops (``SDFHx1``) in all, with
2 lockup latches. Chain ``N`` runs from ``scan_in[N]`` to ``scan_out[N]``.
The chains were read from the flow's chain file and each link was traced in the routed
database (6_final.odb).

Shift protocol
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Value
     - Notes
   * - ``scan_mode``
     - 1, static
     - Selects ``scan_clk`` at the root mux of every tree. Set it before the first shift and hold it for the whole test.
   * - ``scan_en``
     - 1 to shift
     - Selects the SI input of every scan flop and enables every clock gate.
   * - ``scan_clk``
     - 100 MHz at most
     - Every scan flop shifts on its rising edge.
   * - ``scan_in[15:0]``
     - driven by the tester
     - Input delay 0 to 3 ns after ``scan_clk`` at the registers.
   * - ``scan_out[15:0]``
     - read by the tester
     - Output delay 0 to 3 ns, so the value is valid from 7 ns after the edge until the next edge.

A full load or unload takes 920 ``scan_clk`` cycles, the length of the longest chain.
The lockup latches add no cycle. The scan flop has only an inverting output, so a bit
reaches ``scan_out`` inverted when the chain's inversion count is odd (table below).
The functional clocks are ignored while ``scan_mode`` is 1.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
     - scan_out shows the bit
     - Sections
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 920
     - 2
     - true
     - adc_dclk 132, clk_cfg 343, clk_core 445
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 919
     - 0
     - inverted
     - clk_core 919
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 919
     - 0
     - inverted
     - clk_core 919

Sections
--------

Each section is clocked by one tree. In shift the tree's root mux passes ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Positions
     - Clock
     - Tree root
     - Flops
   * - 0
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 1
     - 0 to 131
     - ``adc_dclk``
     - ``u_adc_clock_mux/u_mux``
     - 132
   * - 1
     - 133 to 475
     - ``clk_cfg``
     - ``u_cfg_clock_mux/u_mux``
     - 343
   * - 1
     - 477 to 921
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 445
   * - 2
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 3
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 4
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 5
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 6
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 7
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 8
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 9
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 10
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 11
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 12
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 13
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 14
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919
   * - 15
     - 0 to 918
     - ``clk_core``
     - ``u_core_clock_mux/u_mux``
     - 919

Lockup latches
--------------

A lockup latch sits where a chain passes from one tree to the next. It is clocked by the
launching section's tree and is open while that clock is low, so the next section may be
clocked later than the last flop before it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Position
     - Latch
     - Cell
     - Clocked by
     - Tree root
     - Next section
   * - 1
     - 132
     - ``scan_lockup_1_132``
     - ``DLLx1_ASAP7_75t_L``
     - ``adc_dclk``
     - ``u_adc_clock_mux/u_mux``
     - ``clk_cfg``
   * - 1
     - 476
     - ``scan_lockup_1_476``
     - ``DLLx1_ASAP7_75t_L``
     - ``clk_cfg``
     - ``u_cfg_clock_mux/u_mux``
     - ``clk_core``

