Topminnow-RXFE implementation plan
==================================

The receive front end is built as one flat level, ``rxfe``, in ASAP7 for
1.0 GHz at the SS corner (0.63 V, 100 C). It holds about 50,000 instances and
19 SRAM macros. The specification defines what the block computes, and this
plan covers how it is implemented: clocking, floorplan, power grid, scan and
the budgets that the flow must meet.

No run has measured any figure in this plan yet. The sizes, delays and areas
below are planned figures, and figures that rest on the SRAM macros'
typical-only views are estimates. When a run measures a figure, you will
find it in the run table in ``runs/``.

Level and names
---------------

The block is implemented flat because 50,000 instances and 19 macros fit in
one flat run, and a partition would add abstracts and a second timing closure
without shortening any path. If a flat run ever runs out of time or memory,
the frame buffer with frame sync (``u_frame_buffer``) is the partition to cut
out.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level and top module
     - ``rxfe``
   * - Sign-off configuration
     - ``signoff/rxfe.toml``, which includes ``signoff/rxfe.limits.toml``
   * - Constraints
     - ``constraints/rxfe.sdc``
   * - Modes
     - ``func`` (main) and ``shift``
   * - Clocks (SDC name equals the port)
     - ``clk_core``, ``clk_cfg``, ``adc_dclk``, ``scan_clk``
   * - Sizing parameter
     - ``MF_TAPS``, 9 (13 planned, any odd value from 9 to 17)
   * - Throughput figure
     - ``symbols_per_cycle`` from the workload run, at least 0.6

``MF_TAPS`` is set at the first synthesis to the odd value whose cell count
comes nearest to 50,000. It changes area only, since the matched filter
gives two outputs per pair whatever its length. The trial synthesis gave
169,656 cells at 13 taps and 144,654 at 9 (run r01), so ``MF_TAPS`` is 9.

The constraints file serves three uses, chosen by an environment variable.
``SIGNOFF_MODE`` selects ``func`` or ``shift`` for sign-off. With neither
``SIGNOFF_MODE`` nor ``RXFE_MODE`` set, the file gives the ``flow`` mode, in
which ``scan_mode`` and ``scan_en`` are left free so that one implementation
run times and repairs both modes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Mode
   * - ``clk_core``
     - 1.000
     - 30
     - 10
     - ``func``
   * - ``clk_cfg``
     - 2.000
     - 60
     - 10
     - ``func``
   * - ``adc_dclk``
     - 1.111
     - 35
     - 10
     - ``func``
   * - ``scan_clk``
     - 10.0
     - 60
     - 10
     - ``shift``

Configuration clock
~~~~~~~~~~~~~~~~~~~

``clk_cfg`` enters on a separate port and has a separate tree. It is created
on that port with its rising edge at 0 ns, like ``clk_core``, so the two are
timed together as synchronous clocks and no synchroniser sits between them.
Configuration values cross into the core through ``clk_core`` shadow registers
placed next to their consumers, so no data-path timing path starts at a
``clk_cfg`` register. The paths between the two domains are few: the shadow
loads and the commit toward the core, the snapshot read toward the register
file, and the ``clk_cfg`` toggle register that the core samples to find the
coincident edges.

Status snapshot exception
~~~~~~~~~~~~~~~~~~~~~~~~~

The snapshot registers (``u_status_snapshot/snapshot_*``) load only in the
``clk_core`` cycle that ends at a ``clk_cfg`` rising edge. Their outputs
therefore stay constant for two ``clk_core`` periods before the next
``clk_cfg`` edge samples them, and the path to ``clk_cfg`` carries a
multicycle path of 2 for setup with ``-start``. The setup check then runs
from the coincident launch edge to the ``clk_cfg`` edge 2 ns later.

The hold multiplier is 1 with ``-start``, which brings the hold check back to
the launch edge. That is the race this path really has, because the
``clk_cfg`` register samples at the same coincident edge that launches a new
snapshot and must still capture the old value. Without it, the hold check
would follow the setup multicycle and ask for a whole ``clk_core`` period of
hold, which the flow would fill with hold buffers. The testbench asserts that
the snapshot changes at no other edge (design review, R6), and the snapshot
has no reset and no forced enable so that a core reset cannot move it between
``clk_cfg`` edges (S4).

ADC clock crossing
~~~~~~~~~~~~~~~~~~

``adc_dclk`` is asynchronous to ``clk_core`` and crosses only inside the
sample FIFO. The Gray-coded pointers and the single-bit handshake levels
(``flush_req``, ``wr_in_reset``) each enter a two-flop synchroniser. Each
path between the two clocks is bounded by ``set_max_delay 1000
-ignore_clock_latency`` in both directions, one ``clk_core`` period, so that
all bits of a Gray pointer arrive within one sampling cycle whatever the two
trees' latencies. Hold is not checked on these paths. The FIFO's read data
leaves the macro on ``clk_core``, so it is not a crossing path.

Test modes
~~~~~~~~~~

In ``func`` both ``scan_mode`` and ``scan_en`` are held at 0 by case analysis.
The scan ports keep their 0 to 3 ns budget on ``scan_clk``, which exists in
every mode but reaches no register in ``func``, because case analysis already
removes every path through them and a false path on them would match nothing.
In ``shift`` both are held at 1, so only the chains are timed, and the
functional ports take the same 0 to 3 ns budget on ``scan_clk``. A clock mux
(``rxfe_clock_mux``) at the root of each functional tree (``u_core_clock_mux``,
``u_cfg_clock_mux``, ``u_adc_clock_mux``) selects ``scan_clk`` when
``scan_mode`` is 1. In the ``flow`` mode ``scan_clk`` is physically exclusive
with the three functional clocks.

The ``flow`` mode leaves ``scan_en`` free on purpose. With ``scan_en`` held at
1 on the SE pins of the clock gates, OpenSTA passes no clock edge through the
gates, so the gated registers' shift paths would go untimed and unrepaired
(design review, R7).

``scan_clk`` drives all three trees in shift mode, and the ``adc_dclk`` tree is
about 160 ps shorter than the other two. To keep the scan sinks within the
80 ps skew limit, ``scan_clk`` reaches the ``adc_dclk`` root mux through about
160 ps of delay cells that only ``scan_clk`` passes, so the functional
``adc_dclk`` tree stays short (R9).

Clock trees
-----------

Each tree is built from its root mux with ``BUFx12_ASAP7_75t_SL`` clock
buffers, routed on M5 and M6 with the clock wire RC. Insertion delay is
measured at SS from an ideal edge at the clock pin, without the ports'
driving cell and the derates, and reported at TT and FF as well. The targets below are planned.

.. list-table::
   :header-rows: 1

   * - Clock
     - Planned insertion
     - Window
     - Skew
   * - ``clk_core`` flops
     - 310 ps
     - 250 to 350 ps
     - 80 ps
   * - ``clk_core`` SRAM clock pins
     - 270 ps
     - 250 to 350 ps
     - within the 80 ps of ``clk_core``
   * - ``clk_cfg``
     - 310 ps
     - 250 to 350 ps
     - 80 ps
   * - ``adc_dclk``
     - 150 ps
     - at most 350 ps
     - 80 ps
   * - ``scan_clk`` (shift)
     - 310 ps in all three trees
     - none
     - 80 ps

The SRAM clock pins are taken off the register tree about 40 ps early. That
lends the read path 40 ps and gives the SRAM inputs hold margin against
registers clocked later. The ``clk_cfg`` tree is small and is padded at its
root to match ``clk_core``, which keeps the hold buffers on the
``clk_cfg`` crossing few. The ``adc_dclk`` tree is kept short because the ADC
bus may change 150 ps after the clock at the pin, and a long tree would need
hold delay on all 33 inputs. Insertion, skew and SRAM pin latency are measured
on the routed database by the project's skew script.

As built, the SRAM clock pins are not taken off early: each hangs from the
nearest tree buffer that drives register clock pins, since the window
holds for SRAM pins too and an early pin can fall under its floor (run
r22: banks 8 and 9 at 197.5 ps from the pin), and the ECO stage delays any
``clk_core`` SRAM pin that still arrives before the earliest register. The tree builder balances gated
branches only roughly, so the tree step delays each ``clk_core`` leaf that
is more than 45 ps ahead of the 99th percentile, before the timing repair.
After the repair, a path that fails on the skew between its two leaves gets
it back: the launching leaf loses a delay, or the capturing leaf gains one,
within the 80 ps spread and under the latest sink (run r24). On the
routed block the ECO stage runs the clock report on the extraction. When
a ``clk_core`` clock pin is over the 350 ps ceiling, or the block needs
repair for another reason, each register later than 346 ps from the pin
moves to a leaf of the same root mux or clock gate within 30 um whose
registers arrive early enough, where setup at the register and hold from
it allow. Clock gates, SRAM pins and registers whose whole gated branch is
late cannot move this way; the stage's log lists them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Power for IR
     - Access (ps)
     - Setup and hold (ps)
   * - ``fakeram7_256x32``
     - 16
     - 8.36 x 42.0
     - frame buffer banks
     - 2.0 mW each
     - 218
     - 50, 50
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - delay line
     - 3.0 mW each
     - 218
     - 50, 50
   * - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - sample FIFO
     - 1.5 mW
     - 218
     - 50, 50

The setup and hold figures apply to each input. Signal pins are on the left
edge of each macro on M4, and the supplies are M4 straps. The Liberty views
exist at the typical corner only (0.70 V, 25 C), so the constraints derate the
macro cell delays by 10% each way (late 1.10, early 0.90). Timing figures that
involve a macro are therefore estimates.

Each macro stands behind a wrapper (``rxfe_sram_256x32``,
``rxfe_sram_256x64``, ``rxfe_fifo_ram_32x46``). The project models each macro
itself with a plain overwrite on write, because the shipped fakeram models OR
the new data into the old word and the shipped register-file model has the
wrong ports (R4). A bank's address, write data and enables are driven from
registers placed in its row. Its read data is muxed 8:1 within the row in the
access cycle and 2:1 between the rows in the next.

Floorplan
---------

The die is wider than tall, about 1.6:1, because data enters on the west and
leaves on the east. Utilization is counted at global placement as standard
cells, scan flops, taps and macros over the core area, with a target of 54%.

Core size
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Planned area (um2)
   * - Standard cells after synthesis
     - estimate for 50,000 instances
     - 9,000
   * - Scan swap
     - about 8,000 flops at 0.073 um2 each (``SDFHx1`` is 1.35 um wide,
       ``DFFHQNx1`` 1.08 um, both 0.27 um tall)
     - 580
   * - Taps and end caps
     - about 6,700 ``TAPCELL`` of 0.029 um2, one every 25 um on 518 rows plus
       row ends and macro cuts
     - 200
   * - Standard cells with scan and taps
     -
     - 9,800
   * - Macros
     - 16 x 351.1 + 2 x 702.2 + 102.1
     - 7,125
   * - Total placed area
     -
     - 16,925
   * - Core at 54%
     - 16,925 / 0.54
     - 31,340

The measured netlist is larger than planned. With the two-stage Booth
multipliers it has 19,534 um2 of standard cells and 14,365 flops, so the scan
swap adds 1,049 um2. Cells and taps came to 20,419 um2 at global placement,
and with the macros the core is 286.0 x 180.4 um at 53.4% utilization and an
aspect of 1.59 (run r02).

At 1.6:1 the planned core is sqrt(31,340 / 1.6) = 140 um tall and 224 um wide. The
floorplan script computes the same figures from the synthesized netlist, snaps
the height to the 2.16 um grid shared by the rows and the M4 tracks, and adds
a 2.16 um margin between core and die on each side. Sizing from the
synthesized area alone would leave out the scan swap and the taps and land
near 56% at global placement (R10).

The outline is fixed from the synthesized area at RTL freeze. From then on
the die area is a goal of the limits file and the floorplan no longer follows
the netlist.

Macro placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - FIFO
     - west edge, centred vertically
     - mirrored, pins facing east
   * - Delay line pair
     - flush in the south-west corner, 6 um pin channel between them
     - west macro mirrored, so both pin edges face the channel
   * - Frame buffer banks
     - two rows of eight, flush east on the north and south edges
     - four pairs per row, each pair facing a 6 um pin channel

A bank row is 8 x 8.36 + 4 x 6 = 90.9 um wide and 42 um tall. The two rows
leave a strip 56 um tall between them, and the delay-line pair takes
39.4 x 42 um in the south-west corner. All macros are fixed before global
placement.

Regions
~~~~~~~

Each region is sized from its own modules' synthesized area so that local
density stays near the average. A layout that put the delay line and pilot
logic in the west third left the centre at 60 to 90% local density (R8).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band, about 40 um wide
     - ``u_adc_capture`` between the west pins and the FIFO, ``u_sample_fifo``,
       the pilot NCO, mixer, filter and loop of ``u_pilot_path``
   * - South-west corner
     - de-rotation, beside the delay-line pair
   * - Centre, from about x = 40 um to the bank rows
     - ``u_timing_recovery`` (Farrow interpolators, matched filter, Gardner
       detector, loop)
   * - Strip between the bank rows
     - frame sync, bank drivers, read mux and AXI4-Stream output of
       ``u_frame_buffer``
   * - North edge, centre
     - ``u_regfile`` by the ``s_axil`` pins

Pins
~~~~

Pins are placed at a 0.96 um pitch, M4 on the west and east sides and M5 on
the north and south sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Count
     - Place
   * - West
     - ``adc_dclk``, ``adc_data``, ``adc_valid``, ``adc_rst_n``
     - 35
     - centred, clock in the middle
   * - East
     - ``m_axis_*``
     - 36
     - at the height of the strip between the bank rows
   * - North
     - ``s_axil_*``, ``clk_cfg``, ``cfg_rst_n``, ``clk_core``, ``core_rst_n``
     - 102
     - west of the north bank row
   * - South
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 35
     - between the delay-line pair and the south bank row

Keep-outs
~~~~~~~~~

Rows are cut 3 um either side of each macro in x and 2 um in y. The 3 um
keep-out is half of a 6 um pin channel, so a channel holds no rows at all and
no short, untapped row is left in it. A macro sits flush with the core edge or
at least 14 um from it, for the same reason. The mouth of each pin channel,
and the strip east of the FIFO, carries a soft placement blockage 4 um deep.
It keeps global placement from filling the mouth but still takes repair
buffers, so drivers can be placed where the channel opens.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - followpin rails along the rows
     - 0.018, one rail of each net every 0.54
   * - M5
     - stripes over the core, and over each macro at 2.4 pitch
     - 0.12, pitch 5.4
   * - M6
     - stripes over the core
     - 0.288, pitch 5.4
   * - M7
     - straps over the core, shared with signals
     - 0.544, pitch 5.4
   * - M8
     - straps over the core
     - 1.6, pitch 5.4
   * - M9
     - straps and the supply pins of the block
     - 1.6, pitch 10.8

Each pitch holds one strap of each net. Signals route from M2 to M7, and M8
and M9 carry power only. The M7 straps cover about 20% of M7 and leave the
rest to signals. They are there because every via above M5 must join two
straps: a via stack from M5 to M8 leaves M6 and M7 patches that break the
deck's width and enclosure rules (M6.W.2 and V7.M7.EN.1). The macros take
their supplies from M4 through the M5 macro grid. The M6 to M8 vias and the
M8 to M9 vias use cut pitches of 0.078 um and 0.114 um, because arrays at
the default pitch break the ASAP7 deck's cut spacing. The platform gives no
RC for M8 and M9, so the flow sets one for each.

IR budget
~~~~~~~~~

The limit is 3% static drop per rail, on VDD and on VSS separately. It is
computed at the typical corner (0.70 V), so each rail may drop 21 mV. The
power is that of the workload run on the final netlist with extracted
parasitics, in ``func``, with 2.0 mW per bank, 3.0 mW per delay-line macro and
1.5 mW for the FIFO added. Each rail is fed at its M9 pins.

The macros alone draw 39.5 mW, or 56 mA per rail at 0.70 V. The share of the
logic is not known until the power check runs, so it is not estimated here.
The grid is sized instead on the densest load, a bank at 2.0 mW over
8.36 x 42 um (8.1 uA/um2). The logic would have to draw about 140 mW before
its average density reached that of the banks.

.. list-table::
   :header-rows: 1

   * - Segment
     - Basis at 8.1 uA/um2
     - Estimated drop (mV)
   * - M1 and M2 rails
     - 0.54 um band, 28 ohm/um for the pair, 5.4 um between M5 stripes
     - 0.5
   * - M5 stripe
     - 5.4 um band, 3.9 ohm/um, 5.4 um between M6 stripes
     - 0.6
   * - M6 stripe
     - 5.4 um band, 1.32 ohm/um, 5.4 um between M7 straps
     - 0.2
   * - M7 strap
     - 5.4 um band, 0.74 ohm/um, 5.4 um between M8 straps
     - 0.1
   * - M8 strap
     - 5.4 um band, 0.25 ohm/um, 10.8 um between M9 straps
     - 0.2
   * - Via stacks
     - not derived
     - about 1
   * - Total
     -
     - about 2.6 (0.4%)

Each drop is that of a uniformly loaded line fed at both ends,
J x band x R x L\ :sup:`2` / 8, with the resistances that the flow uses.
The sign-off IR check uses the kit's resistances and the real current
map, so its figure decides and this table only shows that the strap pitches
leave room.

Scan
----

All flops become ``SDFHx1`` scan flops after the floorplan, swapped by a
project script on the database, because ``scan_replace`` fails on ASAP7. The
floorplan already counts the area that this swap adds. ``SDFHx1`` has only a
QN output, so each chain inverts at each flop, and the shift simulation
must follow that polarity.

The script stitches 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``),
balanced within one flop, by location after global placement. Chains are
ordered by clock tree. A lockup latch (``DLLx1``) is placed wherever a chain
passes from one tree to another, unless the routed shift-mode hold at FF shows
that it is not needed. No chain ends on a synchroniser's first stage, so that
the long route to a ``scan_out`` port does not load a flop whose output must
settle within its resolution time. Clock gates are ``ICGx1``, with SE driven
by ``scan_en``.

Budgets
-------

Setup
~~~~~

Setup is checked at SS with a 5% derate (late 1.05, early 0.95), and 10% on
the macros. On ``clk_core`` a register-to-register path has 1,000 - 30 =
970 ps, or about 920 ps of delay before derating, clock-to-Q and setup
included. A bank read path has 1,000 - 30 - 1.10 x 218 + 40 = 770 ps
(estimate) for the 8:1 row mux and the wire to its register, where the
40 ps comes from the SRAM clock pins' early tap. The placed timing of the trial
netlist must be within 5% of the period (worst slack no worse than -50 ps).

Hold
~~~~

Hold is checked at SS, TT (0.70 V, 25 C) and FF (0.77 V, 0 C) with 10 ps of
uncertainty, in both modes. Hold buffers must stay under 10% of the
standard-cell area, about 980 um2 on the planned 9,800 um2. A ledger counts the
hold cells and their area by origin and sums to the reported total.

.. list-table::
   :header-rows: 1

   * - Origin
     - Why it draws hold delay
   * - ADC bus
     - Data may change 150 ps after ``adc_dclk`` at the pin, and the clock
       reaches the capture flops about 150 ps later.
   * - ``clk_cfg`` crossing
     - The shadow loads and the snapshot read are same-edge hold checks
       between two trees, so any skew between the trees counts against them.
   * - SRAM pins
     - Each macro input needs 50 ps of hold (55 ps derated), most at FF.
   * - Scan shift
     - Scan-in paths are direct flop-to-flop connections, some of them
       between trees.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT. Timing repair may use SLVT for at most 35% of
the cells, as counted by the project's threshold-voltage script.

Ports
~~~~~

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. The
external budgets are listed in the integration notes (Port timing). The share
left inside the block, counted from the clock's mean arrival at the
block's registers (from ``adc_dclk`` at the pin for the ADC bus), is planned
as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - External budget (ps)
     - Left inside the block (ps)
   * - ``adc_data``, ``adc_valid``
     - stable 550 after ``adc_dclk`` at the pin
     - 1,111 - 550 - 35 + 150 of tree latency = 676, pin to capture flop,
       setup included
   * - ``m_axis_*`` outputs
     - 450 output delay, 40 hold
     - 1,000 - 450 - 30 = 520 from clock to pin, and no change before 50
   * - ``m_axis_tready``
     - 400 input delay
     - 1,000 - 400 - 30 = 570, pin to register
   * - ``s_axil_*``
     - 900 both ways
     - 2,000 - 900 - 60 = 1,040 each way
   * - ``scan_in``, ``scan_out``
     - 3,000 both ways
     - 10,000 - 3,000 - 60 = 6,940 each way

Timing loop
-----------

The timing loop is fixed at 20 beats by the specification. Its arithmetic
runs on tokens, one pipeline stage a ``clk_core`` cycle, and takes these
cycles from a token's pass through the timing NCO to the new step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Farrow interpolators
     - 9
   * - Packer
     - 1
   * - Matched filter
     - 4
   * - Gardner detector
     - 3
   * - Loop filter
     - 2
   * - Total
     - 19

The NCO holds each update in one of 19 slots until token ``j + 19`` loads it
at its end, so ``W`` is used from token ``j + 20``. Tokens enter at most one
a cycle, so token ``j + 19`` passes the NCO no earlier than 19 cycles after
token ``j`` and the update is never late. When the two meet in one cycle the
update goes straight into the step register. An assertion in timing recovery
requires every update exactly 19 cycles after its pair's token, and the
directed timing-loop test must see it fire on one extra stage.
