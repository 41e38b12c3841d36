Topminnow-RXFE integration notes
================================

``rxfe`` is a hard block that you place once for each optical channel. It
takes the ADC bus on its west edge, sends frames east on AXI4-Stream, is
programmed over AXI4-Lite from the north and has its scan ports on the south
edge. Signals route on M2 to M7 inside the block. M7 also carries supply
straps across the whole core, and M8 and M9 carry the power grid. Signal pins lie on M4 on the west and east edges and on M5 on the
north and south edges. The supply pins are the block's M9 straps.

The figures below name the run that produced them. The clock insertion and
the scan chains come from run r27, the present RTL's layout, whose views
are committed under ``views/`` and whose database passed sign-off (Release
1.3 below). The pin positions, straps, current and drop come from run r14,
whose floorplan, pins and grid r18 and r27 share. Sign-off read the
same drop on r14 and r18 (1.36% on ``VDD``, 0.99% on ``VSS``), and 160.09 mW
on r14 against 158.71 mW on r18.

Release 1.3
-----------

Release 1.3 is the present RTL laid out again (run r27, signed off; no
release has been cut from it yet).
For the integrator it changes the timing loop, which now locks on weak
signals and again after an outage, the back half, which sends a frame whose
samples have all entered without waiting for further ADC words, and a
``PILOT_FREQ`` commit, which reaches the pilot NCO at one beat whatever the
word rate (specification, Beats, Delay line and Gardner detector and timing
loop). The loss counters stop at 0xFFFF as in release 1.2. The ports, pins,
outline and power grid are those of releases 1.1 and 1.2; the clock tree,
its insertion and the scan chains are new. Its views under ``views/``
passed sign-off with run r27; release 1.2's views stay under ``views/eco/``
until release 1.3 is cut.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional ECO on its routed database.
The loss counters ``LOST_WORDS`` (0xC4), ``FRAMES_DROPPED`` (0xCC) and
``MIDAMBLE_MISSES`` (0xD0) stop at 0xFFFF instead of wrapping, so a reading
of 0xFFFF tells you that the losses since the last core reset passed the
counter's range. ``FRAMES_SENT`` (0xC8) still wraps. ``LOST_WORDS`` counts
each gap in the 14-bit ADC word count modulo 2^14, so a single outage of
16,384 words adds nothing and one of 18,000 words adds 1,616. If your system
can lose that many words at once, it needs another way to detect the outage.

The ECO changed cells inside the block only. The ports, pins, outline,
power grid and clock tree are those of release 1.1, and every kept cell is
in its old place. Its views were written from run r19 at commit 83bc0d5
and are committed under ``views/eco/``. On r19 the project's clock report
read ``clk_core`` at 290.5 to 347.9 ps at SS as constrained (237.7 to
305.5 ps from the pin on r18's models), and sign-off read 158.7 mW and the
same drop as on r18.

Views
-----

The views are written from the routed database by
``scripts/views/write_views.sh`` (``make views``) into ``build/views``. Each
Liberty model is written in an OpenROAD session that holds only its own
corner, because with several corners loaded the fast model takes the slow
clock-to-output delay. The LEF, the Liberty models, the mode constraints and
the scan description are also committed under ``views/``. The layout,
netlists and parasitics stay in the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Committed
   * - ``rxfe.gds``
     - The filled, routed layout. The kit has no layout for the fakeram and
       fakeregfile macros, so their cells are empty.
     - no
   * - ``rxfe.lef``
     - Outline, signal pins, supply pins on M9, and obstructions over the
       whole outline on M1 to M8.
     - yes
   * - ``rxfe_SS.lib``, ``rxfe_TT.lib``, ``rxfe_FF.lib``
     - Timing models of the ``func`` mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock trees inside the
       arcs.
     - yes
   * - ``rxfe.v``, ``rxfe_pg.v``
     - The final netlist without physical-only cells, and with every cell
       and the ``VDD`` and ``VSS`` connections.
     - no
   * - ``rxfe.spef``
     - Parasitics extracted from the routed layout.
     - no
   * - ``rxfe_func.sdc``, ``rxfe_shift.sdc``
     - The block's constraints of each mode as sign-off reads them, with
       propagated clocks and the port budgets resolved to reference pins at
       SS.
     - yes
   * - ``rxfe_scan.rst``
     - The 16 chains with their ports, lengths, sections, clock trees and
       lockup latches, and the shift protocol.
     - yes

The platform's extraction rules hold a single RC corner, so one SPEF serves
SS, TT and FF. Use it with each corner's Liberty.

Pins
----

Pins are spaced 0.96 um apart. Positions are pin centres in um from the lower
left corner of the die, along the edge, from bit 0 to the top bit. The table
is from run r14.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - West
     - ``adc_data[31:0]``
     - M4
     - y 76.044 to 106.764, with ``adc_dclk`` at 92.364
   * - West
     - ``adc_rst_n``, ``adc_valid``
     - M4
     - y 107.724, 108.684
   * - East
     - ``m_axis_tdata[31:0]``
     - M4
     - y 75.564 to 105.324
   * - East
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tuser``,
       ``m_axis_tvalid``
     - M4
     - y 106.284, 107.244, 108.204, 109.164
   * - North
     - ``s_axil_araddr[7:0]`` to ``s_axil_wvalid``
     - M5
     - x 53.052 to 146.172, in name order
   * - North
     - ``cfg_rst_n``, ``clk_cfg``, ``clk_core``, ``core_rst_n``
     - M5
     - x 147.132, 148.092, 149.052, 150.012
   * - South
     - ``scan_clk``, ``scan_en``
     - M5
     - x 104.940, 105.900
   * - South
     - ``scan_in[15:0]``, ``scan_mode``, ``scan_out[15:0]``
     - M5
     - x 106.860 to 121.260, 122.220, 123.180 to 137.580

The abstract step writes the same list for any database to
``build/views/rxfe_pins.txt``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the chip must provide
   * - ``clk_core``
     - 1.0 GHz
     - The PLL's main output.
   * - ``clk_cfg``
     - 500 MHz
     - The same PLL divided by 2, with its rising edges on rising edges of
       ``clk_core`` at the block's pins.
   * - ``adc_dclk``
     - 900 MHz at most
     - The ADC's forwarded clock, routed with ``adc_data`` and ``adc_valid``.
   * - ``scan_clk``
     - 100 MHz at most
     - The test clock, used in shift only.

The block times ``clk_cfg`` and ``clk_core`` as synchronous clocks with no
synchroniser between them, and ``adc_dclk`` as asynchronous to both.
``clk_core`` and ``clk_cfg`` may stop together while ``adc_dclk`` runs. The
FIFO then fills, and ``LOST_WORDS`` counts the words that find it full.

Clock insertion
~~~~~~~~~~~~~~~

Balance the chip's ADC interface on the west and its post-processing on the
east to the ``clk_core`` insertion below. The insertion is the mean arrival of
the clock edge at the block's registers, midway between early and late,
counted from the edge at the clock pin. SRAM clock pins are not in the mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Registers
   * - ``clk_core``
     - 313.1 (289.1 to 339.0)
     - 243.9 (224.5 to 268.5)
     - 205.8 (189.0 to 230.2)
     - 14,849
   * - ``clk_cfg``
     - 303.9 (297.7 to 347.1)
     - 233.4 (227.6 to 252.6)
     - 194.6 (188.6 to 202.6)
     - 344
   * - ``adc_dclk``
     - 101.0 (95.1 to 119.3)
     - 77.5 (71.6 to 92.7)
     - 65.2 (59.1 to 78.7)
     - 133

These figures are those of the Liberty models of run r27 (the insertion
files that ``scripts/views/timing_model.tcl`` writes beside each model),
whose database passed sign-off (Release 1.3). They start from
an ideal edge at the pin, and the range gives the earliest and the latest
register. The models' own clock tree path at the ``clk_core`` pin, which
counts clock gates and SRAM pins as well, spans 280.7 to 345.7 ps at SS,
218.7 to 273.4 ps at TT and 184.6 to 234.2 ps at FF (rising edge). The
block's requirements set 250 to 350 ps for every ``clk_core`` sink at SS.
The project's clock report
(``scripts/clock_report.tcl``) judges that window from an ideal edge at the
pin on the final database and its extraction, and read 296.7 to 345.7 ps
there for r27 (SRAM clock pins 310.0 to 340.5 ps). Beside it, it prints the
figures as the block's constraints give them, with a ``BUFx4_ASAP7_75t_R``
driving each clock pin and the 5% late derate (338.3 to 389.7 ps). In
shift, ``scan_clk`` reached the registers at a mean of 375.1 ps at SS from
the pin. Those reports read every corner with the flow's one extraction.
Release 1.1 and 1.2's tree (r18) missed the floor on this definition:
237.7 to 305.5 ps at SS on r18's models.

Port timing
-----------

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF in the
block's constraints. The ADC bus counts from ``adc_dclk`` at the block's pin.
Every other budget counts from the mean arrival of its clock at the block's
registers, which is the edge at the clock pin plus the insertion above. A
neighbour whose registers are balanced to that insertion therefore sees the
budget as it stands.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference edge
     - Direction
     - Minimum (ps)
     - Maximum (ps)
     - Mode
   * - ``adc_data``, ``adc_valid``
     - ``adc_dclk`` rising, at the pin
     - input
     - 150
     - 550
     - ``func``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - ``clk_core`` rising, mean arrival
     - output
     - -40
     - 450
     - ``func``
   * - ``m_axis_tready``
     - ``clk_core`` rising, mean arrival
     - input
     - 60
     - 400
     - ``func``
   * - ``s_axil_*`` inputs and outputs
     - ``clk_cfg`` rising, mean arrival
     - both
     - 100
     - 900
     - ``func``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk`` rising, mean arrival
     - both
     - 0
     - 3,000
     - ``shift``
   * - functional ports
     - ``scan_clk`` rising, mean arrival
     - both
     - 0
     - 3,000
     - ``shift``
   * - ``core_rst_n``, ``cfg_rst_n``, ``adc_rst_n``
     - none
     - input
     -
     - 1,000 to the synchroniser
     - both

An output's minimum is the neighbour's hold requirement, as on the stream.
The ADC bus window is counted at the block's pins, so the skew that your
routing adds between ``adc_dclk`` and its data comes out of it.

Resets
------

Each domain has an active-low reset that is asynchronous at its pin. You can
assert it at any time. A two-flop synchroniser in its domain releases it, so
its release needs no timing relation to the clock. The synchroniser asserts
the reset on its clock as well, so ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low after the second ``clk_cfg`` edge after
``cfg_rst_n`` falls, and ``m_axis_tvalid`` after the third ``clk_core`` edge
after ``core_rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``clk_core`` cycles
     - Clears the FIFO read side, the data path, the frame buffer (stored
       frames are lost), the counters and the AXI4-Stream port, and restarts
       the FIFO. The core loads its configuration from the register file
       when the reset ends.
   * - ``adc_rst_n``
     - 4 ``adc_dclk`` cycles, with ``adc_dclk`` running
     - Clears the capture registers and the FIFO write side. The core clears
       its data path up to the frame buffer and drops the frame being
       written, which it counts in ``FRAMES_DROPPED`` unless that frame has
       already missed its midamble. Frames already stored are still sent.
   * - ``cfg_rst_n``
     - 4 ``clk_cfg`` cycles
     - Restores the register file to its reset values. The core keeps running
       on the values last committed.

While its logic is in reset, no port accepts a transfer. ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready`` and ``m_axis_tvalid`` are low, and
``adc_valid`` is ignored.

Bring the block up in this order:

#. Start ``clk_core`` and ``clk_cfg``, and ``adc_dclk`` if the ADC is ready.
#. Assert all three resets and hold each for at least its minimum length.
#. Release ``cfg_rst_n`` and program the registers. The core loads them when
   it leaves reset.
#. Release ``adc_rst_n`` and ``core_rst_n``.
#. Wait for ``STATUS`` bit 1 (FIFO live) before you expect frames.

The FIFO restarts through a handshake between its two sides, which needs
``adc_dclk`` running. While ``adc_dclk`` is stopped the FIFO stays empty and
the block sends nothing, and it restarts by itself when the clock returns.
Note that ``cfg_rst_n`` alone leaves the register file and the core out of
step. Program the registers again before the next ``CONTROL.commit``,
because a commit copies every configuration register, reset values included.

Supplies and power
------------------

``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide, from y 2.151 to
182.529 um. Each net has a strap every 10.8 um, and each ``VDD`` strap starts
2.6 um to the right of a ``VSS`` strap (run r14's abstract). Connect every strap to the chip grid,
because the block's drop assumes that each one is fed.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges (um, run r14)
   * - ``VDD``
     - 27
     - 5.96 to 286.76
   * - ``VSS``
     - 27
     - 3.36 to 284.16

The block's power on the workload run, with its activity on the final
netlist and the extracted parasitics, is in the table below. The SRAM models
have typical views only, so their Liberty power is the same at every corner,
and 39.5 mW of estimated SRAM power (2.0 mW per bank, 3.0 mW per delay-line
macro, 1.5 mW for the FIFO) is added at each. The current is the same in
``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Power (mW)
     - Current (mA)
     - Leakage (mW)
   * - SS
     - 0.63
     - 149.0
     - 237
     - 3.96
   * - TT
     - 0.70
     - 160.0
     - 229
     - 2.65
   * - FF
     - 0.77
     - 181.8
     - 236
     - 2.58

These figures come from ``scripts/power_split.tcl`` on run r14 after its
threshold-swap ECO, with the activity of sign-off's workload run; sign-off's
``power`` and ``ir`` checks on the same GDS used 160.09 mW at TT. Sign-off's
``ir`` check read a worst static drop of 1.36% on ``VDD`` and 0.99% on
``VSS``, within the block's limit of 3% per rail.

Drops along one supply path add, so the limit is shared between the levels
of the hierarchy. For each rail, add the drop of the chip grid at the block's M9
pins to the block's measured figure, and hold the sum within the chip's
limit.

Placement
---------

The abstract obstructs M1 to M8 over the whole outline, so the chip routes
nothing over the block below M9. On M9 it may only join the block's supply
straps, and it must not run a chip strap of the other net across them.
Leave a halo of 3 um on the west and east edges and 2 um on the north and
south edges free of the chip's rows, the same halo that the block keeps
around its own macros, so that no short untapped row is left beside it.
The pin edges also need room for the wires that enter the 35 pins on the
west edge, the 36 on the east edge, the 102 on the north edge and the 35 on
the south edge.

A copy may be placed in R0 or MX (mirrored about the x axis). Both keep the
ADC bus on the west edge, the stream on the east edge and the M9 straps at
their x positions, and MX moves AXI4-Lite to the south edge and the scan ports
to the north. MY and R180 would put the ADC bus on the east edge, so they are
not allowed. Place each copy with ``place_macro``, which puts its pins on the
chip's tracks, and check the pin access after placement.

Registers
---------

The block is programmed over AXI4-Lite with 32-bit word-aligned registers, and
address bits 1:0 are ignored. Configuration registers take effect in the core
only when you write 1 to ``CONTROL.commit`` (0x04), or when the core leaves
reset. Read ``ID`` (0x00) and check that it returns 0x5258_4645 before you
program the block. ``STATUS`` (0xC0) gives frame sync tracking (bit 0), FIFO
live (bit 1) and delay line filled (bit 2). The register map and the reset
values are in the Topminnow-RXFE interface, section Registers, and the
behaviour of each register is in the Topminnow-RXFE specification. The reset
value of ``MF_COEF`` is a single centre tap, so load the matched filter of
your pulse shape before the first commit.

The block removes the pilot's phase only. The symbols keep the signal's
constant phase to the pilot, less the multiple of 90 degrees that the frame
header reports, and they turn at the difference between the true
pilot-to-signal spacing and ``PILOT_FREQ``. Frame sync needs that phase
within about 34 degrees of a multiple of 90 degrees at a signal-to-noise
ratio of 20 dB (Topminnow-RXFE specification, De-rotation).

The loss counters ``LOST_WORDS`` (0xC4), ``FRAMES_DROPPED`` (0xCC) and
``MIDAMBLE_MISSES`` (0xD0) stop at 0xFFFF, so a value of 0xFFFF tells you
that the losses since the last core reset passed the counter's range.
``FRAMES_SENT`` (0xC8) wraps, so take the difference of two reads modulo
2^16.

``LOST_WORDS`` cannot show a single long outage. Each gap is counted modulo
2^14, the width of the ADC word count, so an outage of 16,384 words (about
18 us of ``adc_dclk``) adds nothing and one of 18,000 words adds 1,616. If
your system can lose that many words at once, it needs another way to detect
the outage.

Scan
----

Hold ``scan_mode`` at 1 for the whole test, which switches the root of each
clock tree to ``scan_clk``, and hold ``scan_en`` at 1 to shift. The 16 chains
run from ``scan_in[N]`` to ``scan_out[N]`` and hold 957 or 958 flops each
(run r27), so a full load or unload takes 958 ``scan_clk`` cycles. The scan description
view (rxfe scan chains) lists each chain's sections, trees,
lockup latches and polarity. In functional mode, tie ``scan_mode`` and
``scan_en`` to 0.

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - Left out
     - How the chip must cover it
   * - The ADC's forwarded clock and its data at the pins
     - The models check ``adc_data`` and ``adc_valid`` against ``adc_dclk``
       at the block's pins only. Time the ADC's clock and data from the
       chip's pads to those pins as a source-synchronous bus, with a
       generated clock for the forwarded clock, so that the 150 to 550 ps
       window holds at the pins.
   * - The phase of ``clk_cfg`` to ``clk_core``
     - The models hide the paths between the two clocks inside the block,
       which were timed with both edges at the pins together. Declare
       ``clk_cfg`` as a divide-by-2 of ``clk_core`` and time the block flat
       (``rxfe.v`` with ``rxfe.spef`` and ``rxfe_func.sdc``) to cover any
       offset between the two pins.
   * - Shift mode
     - The models are written for ``func`` only. Time shift flat with
       ``rxfe_shift.sdc``.
   * - Capture
     - Neither mode times a capture cycle (``scan_mode`` 1, ``scan_en`` 0),
       so paths between the trees have no hold check there. If your test
       uses capture cycles, time them flat at chip level.
   * - Driving cells
     - The models were written from constraints without driving cells, so
       the chip's own drivers must be timed at the chip level.
   * - Hold margin in the chip
     - Flat timing can read hold inside a block a few ps worse than the block
       alone. Run flat hold at every corner at chip sign-off.
   * - Power and current density
     - The models carry no power. Use the table above, and check the current
       density at the M9 straps at chip level, because the kit's LEF gives
       no limit.
   * - SRAM contents and layout
     - The SRAM cells are empty in the GDS and their timing is typical only,
       with 10% derates in the block's constraints.
