Run r02: first placement at 1.0 GHz
===================================

The full-size netlist of the RTL at commit 8711e75 (154,139 cells, ``MF_TAPS`` 9, radix-4 Booth carry-save
multipliers) was taken through the project's floorplan, macro and pin
placement, power grid, scan swap, timing-driven global placement, scan
stitching and detailed placement with ``make place`` on 8 threads. Setup was
then timed at the SS corner with the flow's constraints, 5% derate, ideal
clocks and placement parasitics, in an OpenSTA session of its own.

.. image:: r02_placement.png

Floorplan and placement
-----------------------

The floorplan script sized the core from the synthesized area with the scan
flops and taps added, and ``scripts/check_floorplan.tcl`` passed every check
on the placed database (after its chain tracer learned to pass through the
buffers that repair puts on scan nets):

::

    PASS utilization: 53.39% (cells and taps 20419.0 um2, macros 7124.5 um2, core 51589.8 um2), target 54.0 +/- 1.5
    PASS aspect: core 286.038 x 180.360 um, aspect 1.59, target 1.6 +/- 0.1
    PASS keepout: 0 cells within 3.000 um (x) or 2.000 um (y) of a macro
    PASS soft_blockages: 10 soft blockages, 10 of 10 mouths covered
    PASS scan_chains: 16 chains, lengths 897 898, 14365 of 14365 scan flops on chains;

Global placement ended with a routing overflow estimate of 1.96 over 39 tiles
(0.02%). The density map (10 um bins, ``r02_density.png``) shows no hot spot
in the centre, where timing recovery and the matched filter sit, so the
regions sized from each unit's area hold (design review R8). The core is
about 1.3 times the plan's 224 x 140 um, because the standard cells are about
twice the plan's estimate (run r01).

Timing
------

Before any setup repair the worst paths were all in the pilot path:

::

    worst slack max -94.88
    tns max -2641.53
    u_pilot_path/phase_odd[10]_reg/D       945.88 1040.76  -94.88 (VIOLATED)
    u_pilot_path/phase_odd[11]_reg/D       946.82 1035.45  -88.63 (VIOLATED)
    u_pilot_path/status_control[31]_reg/D  941.61 1024.04  -82.43 (VIOLATED)

The NCO's odd-sample phase is a five-operand 32-bit sum behind a mux, and the
CIC's block output and integrators are four- and five-operand sums, all in
one cycle because the pilot loop's latency is fixed at 24 beats from block
end to effect. A ``repair_timing -setup`` on the placed database (sizing, Vt
swap and buffering) brought the block within the 5% goal:

::

    worst slack max -37.87
    tns max -160.40
    u_pilot_path/comb_i[30]_reg/D  941.45 979.32 -37.87 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - State
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Placed, before repair
     - -94.9
     - -2,642
     - about 100
   * - Placed, after setup repair
     - -37.9
     - -160
     - 8

That repair now runs in the flow after placement (``flow/placement_repair.tcl``).
The next ``make place`` with it in the flow reported ``worst slack max -37.46``
and ``tns max -169.82`` at that step.
The eight endpoints left are the CIC comb output and the NCO odd phase. They
are the first candidates for an RTL change if the routed run still misses,
which would move one adder stage out of the loop and take a beat from another
stage of the pilot path to keep the 24-beat latency.

The chain tracer of the floorplan check was seen to fail on a copy of this
database with one scan input disconnected:

::

    FAIL scan_chains: 16 chains, lengths 870 897 898, 14337 of 14365 scan flops on chains; chain 2 does not reach scan_out[2]

Not checked here
----------------

Hold, the clock trees, routing, IR drop and the fast corner were not run. The
timing above uses ideal clocks and estimated wires only.
