Topminnow-RXFE integration notes
================================

``rxfe`` is a hard block that you place once for each optical channel. It
takes the ADC bus on its west side, sends frames east on AXI4-Stream, is
programmed over AXI4-Lite from the north and has its scan ports on the south
side. Its outline is about 228 x 144 um including the core margin (planned),
with supply pins on M9 and signal pins on M4 and M5 at the edges. Signals use
M2 to M7 inside the block, and M8 and M9 carry its power grid.

The figures in these notes are planned or taken from the constraints. No run
has produced the hand-over views yet, and figures that involve the SRAM macros
rest on their typical-only views, so they are estimates.

Hand-over
---------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Final layout. The kit has no layout for the fakeram and fakeregfile
       macros, so their cells in the GDS are empty.
   * - Netlist
     - Final Verilog netlist with scan chains, lockup latches and hold
       buffers, and the 19 macros as instances.
   * - Constraints
     - ``constraints/rxfe.sdc``, read once with ``SIGNOFF_MODE=func`` and
       once with ``SIGNOFF_MODE=shift``. It sources the sign-off command's
       port-budget script (``sdc.tcl``), which your timing session must
       also load.
   * - LEF
     - Abstract with the outline, pins and routing obstructions.
   * - Liberty timing abstract
     - Port timing at SS, TT and FF, with the clock latencies of the built
       trees.
   * - SPEF
     - Parasitics extracted from the final layout, for flat timing of the
       chip.
   * - Hold ledger
     - Hold cells and their area by origin (ADC bus, ``clk_cfg`` crossing,
       SRAM pins, scan shift), summing to the reported total.

The views are built from a clean checkout by the sign-off build and taken from
the run that passes sign-off. None of them is kept in the repository.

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
     - The same PLL divided by 2, with its rising edges aligned with rising
       edges of ``clk_core`` at the pins.
   * - ``adc_dclk``
     - 900 MHz at most
     - The ADC's forwarded clock, routed with ``adc_data`` and ``adc_valid``
       so that the bus meets its window at the pins.
   * - ``scan_clk``
     - 100 MHz at most
     - The test clock, used in shift only.

``clk_cfg`` and ``clk_core`` are timed as synchronous clocks with no
synchroniser between them. The constraints place both rising edges at 0 ns, so
you must deliver them edge-aligned, and any offset between them at the pins
must be covered in your timing of the block. ``adc_dclk`` is asynchronous
to both and can stop at any time.

The ADC bus is timed against ``adc_dclk`` at the block pins. Data and valid
may change no earlier than 150 ps after ``adc_dclk`` rises there and must be
stable 550 ps after it. Each word is captured on the next rising edge, so
the skew between clock and data that your routing adds comes out of this
window.

Clock latency
~~~~~~~~~~~~~

The ADC interface and the post-processing on the chip are balanced to the
chip's ``clk_core`` latency, so the block's latency is bounded. Take the
figures from the timing abstract when it is delivered.

.. list-table::
   :header-rows: 1

   * - Clock
     - Window at every sink
     - Planned
   * - ``clk_core``
     - 250 to 350 ps, SRAM clock pins included
     - 310 ps at the flops, 270 ps at the SRAM clock pins
   * - ``clk_cfg``
     - 250 to 350 ps
     - 310 ps
   * - ``adc_dclk``
     - at most 350 ps
     - 150 ps

Latency is measured at SS, and skew is at most 80 ps within each domain.

Resets
------

Each domain has an active-low reset that is asynchronous at its pin. You can
assert it at any time. A two-flop synchroniser in its domain releases it, so
its release needs no timing relation to the clock. The constraints bound each
reset pin to its synchroniser with a 1,000 ps maximum delay.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``clk_core`` cycles
     - Clears the FIFO read side, the data path, the frame buffer (stored
       frames are lost), the counters and the AXI4-Stream port, and restarts
       the FIFO. The core reloads its configuration from the register file
       when the reset ends.
   * - ``adc_rst_n``
     - 4 ``adc_dclk`` cycles, with ``adc_dclk`` running
     - Clears the capture registers and the FIFO write side and restarts the
       word count. The core clears its data path up to the frame buffer, drops
       the frame being written and counts it in ``FRAMES_DROPPED``. Frames
       already stored are still sent.
   * - ``cfg_rst_n``
     - 4 ``clk_cfg`` cycles
     - Restores the register file to its reset values. The core keeps running
       on the values last committed.

While its logic is in reset, no port accepts a transfer. ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready`` and ``m_axis_tvalid`` are low, and
``adc_valid`` is ignored.

Note that a ``cfg_rst_n`` alone leaves the register file and the core out of
step. Program the registers again before the next ``CONTROL.commit``, because a
commit copies every configuration register, reset values included.

The FIFO restarts through a handshake between its two sides, which needs
``adc_dclk`` running. While ``adc_dclk`` is stopped, the FIFO stays empty and
the block sends nothing. It restarts by itself once ``adc_dclk`` runs again,
and ``STATUS`` bit 1 (FIFO live) rises when it has done so.

Recommended power-up order
~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Start ``clk_core`` and ``clk_cfg``, and ``adc_dclk`` if the ADC is ready.
#. Assert all three resets, and hold each for at least its minimum length.
#. Release ``cfg_rst_n``. You can now program the registers, and the core
   will load them when it leaves reset.
#. Release ``adc_rst_n`` and ``core_rst_n``.
#. Wait for ``STATUS`` bit 1 (FIFO live) before you expect frames.

Programming
-----------

Configuration registers take effect in the core only when you write 1 to
``CONTROL.commit`` (0x04), or when the core leaves reset. A commit loads all
shadow registers in the core at one ``clk_core`` edge, so a set of changes
never takes effect in part.

#. Read ``ID`` (0x00) and check that it returns 0x5258_4645.
#. Write the configuration registers.
#. Write 1 to ``CONTROL.commit``.
#. Poll ``STATUS`` for bit 2 (delay line filled) and then bit 0 (frame sync
   tracking).

The reset values are the recommended settings, except for the matched filter,
whose reset value is a single centre tap.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Recommended value
   * - ``PILOT_FREQ``
     - 0x08
     - 0x5555_5555
   * - ``PILOT_GAIN``
     - 0x0C
     - 0x0000_0F0A (``kp_shift`` 10, ``ki_shift`` 15)
   * - ``DELAY``
     - 0x10
     - 200
   * - ``TIMING_GAIN``
     - 0x14
     - 0x0000_0D07 (``kp_shift`` 7, ``ki_shift`` 13)
   * - ``TIMING_RATE``
     - 0x18
     - 0x0001_8000 (1.5 input samples per interpolant)
   * - ``SYNC``
     - 0x1C
     - 0x0000_021C (threshold 28, miss limit 2)
   * - ``MF_COEF[0]`` to ``MF_COEF[12]``
     - 0x40 to 0x70
     - your root-raised-cosine filter at 2 samples per symbol (for
       ``MF_TAPS`` = 13)

The workload test case uses a 13-tap filter with a roll-off of 0.2 and its
centre tap at 0x7FFF (0xFB6C, 0x0A4D, 0x05A7, 0xE995, 0xF99F, 0x4C1C, 0x7FFF,
0x4C1C, 0xF99F, 0xE995, 0x05A7, 0x0A4D, 0xFB6C), which puts the symbols near
+-6,000 for an ADC signal of 36 LSB rms. The timing gain scales with the
square of the symbol amplitude, so adjust the ``TIMING_GAIN`` shifts if
your signal level or coefficients differ.

The specification defines the delayed stream from the last data-path clear.
Set ``DELAY`` before you release ``core_rst_n``, to avoid a change of delay
while samples are in flight.

Port timing
-----------

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.
The ADC bus counts from ``adc_dclk`` at the pin. The other budgets count
from the mean arrival of the clock at the registers of the block, which is how
your neighbours see them when they are balanced to the same latency.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Minimum (ps)
     - Maximum (ps)
     - Mode
   * - ``adc_data``, ``adc_valid``
     - ``adc_dclk``, at the pin
     - input
     - 150
     - 550
     - ``func``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk_core``
     - output
     - -40
     - 450
     - ``func``
   * - ``m_axis_tready``
     - ``clk_core``
     - input
     - 60
     - 400
     - ``func``
   * - ``s_axil_*`` inputs
     - ``clk_cfg``
     - input
     - 100
     - 900
     - ``func``
   * - ``s_axil_*`` outputs
     - ``clk_cfg``
     - output
     - 100
     - 900
     - ``func``
   * - ``scan_in``, ``scan_en``
     - ``scan_clk``
     - input
     - 0
     - 3,000
     - ``shift``
   * - ``scan_out``
     - ``scan_clk``
     - output
     - 0
     - 3,000
     - ``shift``
   * - ``core_rst_n``, ``cfg_rst_n``, ``adc_rst_n``
     - none
     - input
     -
     - 1,000 to the synchroniser
     - both

The minimum output delay of -40 ps on the stream is the neighbour's 40 ps hold
requirement. The scan ports carry a budget of 0 to 3 ns on ``scan_clk`` in
both modes, and the functional ports the same budget in ``shift``. Case
analysis on ``scan_mode`` and ``scan_en`` removes the paths that do not exist
in each mode.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
   * - ``scan_mode``
     - 0
     - 1, static
   * - ``scan_en``
     - 0
     - 1 to shift
   * - ``scan_clk``
     - unused
     - up to 100 MHz
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - unused
     - 16 chains

``scan_mode`` switches the root of all three clock trees to ``scan_clk``, and
``scan_en`` shifts the 16 chains, which are balanced within one flop. The scan
flop has only an inverting output, so each chain's polarity follows from the
order of its flops in the final netlist. Where a chain passes from one clock
tree to another it holds a lockup latch.

Only shift is timed. The capture cycle (``scan_mode`` 1, ``scan_en`` 0) is
not part of either signed-off mode, so paths between trees, which are
asynchronous in function, have no hold check for capture.

IR drop
-------

The static drop of the block is checked at 0.70 V with the power of the
workload run, and each rail is fed at the M9 pins. The limit is 3% per rail.
The planned estimate, from the strap pitches alone, is about 0.7%
(implementation plan, Power grid).

Drops along one supply path add, so the 3% is shared between the levels of
the hierarchy. For each rail, add the drop of the chip grid at the block's
M9 pins to the measured figure of the block, and hold the sum within the
limit of the chip. Use the measured figure, not the block limit, because the
limit alone would take the whole share. The block's figure assumes that each
M9 strap is fed, so connect each one to the chip grid.
