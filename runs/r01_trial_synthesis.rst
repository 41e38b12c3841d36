Run r01: trial synthesis and matched filter length
==================================================

The first synthesis of the complete RTL (commit fb6528a) was run to set ``MF_TAPS`` by the
plan's sizing rule, which picks the odd length from 9 to 17 whose cell count
comes nearest the planned 50,000 instances. Both runs used the flow's
synthesis settings (slow corner, LVT, RVT and SLVT, Booth multipliers, no
adder map) with the multiplier of that commit, which registered its operands
and computed the whole product in one cycle.

.. list-table::
   :header-rows: 1

   * - MF_TAPS
     - Cells
     - Logic cells (no buffers or ties)
     - Flops
     - Standard-cell area (um2)
   * - 13
     - 169,656
     - 154,254
     - 12,468
     - 20,704
   * - 9
     - 144,654
     - 131,615
     - 11,500
     - 17,766

Each tap adds about 6,250 cells and 734 um2. Even at 9 taps the block is
about three times the planned size, because the plan's estimate of
9,000 um2 of standard cells does not hold for roughly 90 real multipliers in
ASAP7 cells. At 9 taps the netlist stays within the sign-off size bar of 1.5
times the specification's 100,000 cells. ``MF_TAPS`` is therefore 9, and the
floorplan is sized from the measured area.

The units at 9 taps, in cells and um2 of cell area:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_timing_recovery``
     - 91,020
     - 11,032
   * - ``u_pilot_path``
     - 41,975
     - 5,239
   * - ``u_frame_buffer``
     - 7,184
     - 923
   * - ``u_regfile``
     - 1,873
     - 232
   * - ``u_sample_fifo``
     - 1,090
     - 149
   * - ``u_config_shadow``
     - 988
     - 124
   * - ``u_status_snapshot``
     - 500
     - 63

The floorplan stage's first timing repair of this netlist then reported the
worst setup slack at the matched filter's product registers:

::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    | Viol | Worst
       0*|       0 |       0 |        0 | ... | -107.968 |   -91066.8 |  527 | u_timing_recovery/u_matched_filter/g_output[0].g_tap[2].product[30]_reg/D

That multiplier computed the whole product in one cycle. It was replaced by a
radix-4 Booth carry-save array whose sum and carry rows are registered, with
one carry-propagate adder in the second stage. A 16 x 16 unit alone grew from
1,071 to 1,153 cells, and its first stage fell from 1,540 ps to 886 ps
(unplaced, unbuffered RVT at SS, OpenSTA). The figures of the whole block with
the new multiplier are in the next run's record.
