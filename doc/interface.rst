Topminnow-RXFE interface
========================

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``adc_dclk``
     - in
     - 1
     - 
     - ADC data clock, 900 MHz, forwarded with the data
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - ``adc_data``
     - in
     - 32
     - ``adc_dclk``
     - two complex samples (see the specification, ADC capture)
   * - ``adc_valid``
     - in
     - 1
     - ``adc_dclk``
     - ``adc_data`` holds a word
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_core``
     - header or symbol word
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - 
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - 
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - last symbol word of a frame
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_core``
     - header word
   * - ``clk_cfg``
     - in
     - 1
     - 
     - register clock, 500 MHz, rising edges aligned with ``clk_core``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-file reset, active low
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``clk_cfg``
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``clk_cfg``
     - 
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_cfg``
     - 
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_cfg``
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``clk_cfg``
     - 
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_cfg``
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``clk_cfg``
     - 
   * - ``s_axil_araddr``
     - in
     - 8
     - ``clk_cfg``
     - byte address, bits 1:0 ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``clk_cfg``
     - 
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_cfg``
     - 
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_cfg``
     - always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``clk_cfg``
     - 
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at the root of every tree, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs

Registers
---------

Configuration registers take effect in the core only when you write 1 to
``CONTROL.commit``, or when the core leaves reset. Every shadow register
then loads at one ``clk_core`` edge. While words flow, each unit changes
over at a beat of its own near that edge. Which beat that is, is not
defined. Status registers are read from the
status snapshot. The four counters are 16 bits wide and are cleared by a
``clk_core`` reset. ``LOST_WORDS``, ``FRAMES_DROPPED`` and
``MIDAMBLE_MISSES`` stop at 0xFFFF and hold it until that reset, while
``FRAMES_SENT`` wraps. ``LOST_WORDS`` adds each gap in the 14-bit word
sequence count at once, modulo 2^14, so a single outage of 16,384 words adds
nothing and one of 18,000 words adds 1,616.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5258_4645
     - 
   * - 0x04
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``commit``: writing 1 copies every configuration register to the core. Reads 0.
   * - 0x08
     - ``PILOT_FREQ``
     - RW
     - 0x5555_5555
     - nominal pilot phase step per sample, 2^-32 turn
   * - 0x0C
     - ``PILOT_GAIN``
     - RW
     - 0x0000_0F0A
     - bits 4:0 ``kp_shift``, bits 12:8 ``ki_shift``
   * - 0x10
     - ``DELAY``
     - RW
     - 200
     - bits 9:0, delay line length in beats. Bit 0 is ignored, and 0 acts as 2.
       Keep it at 200 (see the specification, De-rotation). A commit without
       a clear leaves the delayed stream undefined until the next clear.
   * - 0x14
     - ``TIMING_GAIN``
     - RW
     - 0x0000_0D07
     - bits 4:0 ``kp_shift``, bits 12:8 ``ki_shift``
   * - 0x18
     - ``TIMING_RATE``
     - RW
     - 0x0001_8000
     - bits 17:0, nominal step ``W`` (16 fraction bits). It must lie from
       0x14000 to 0x1C000 (1.25 to 1.75). The loop locks on a signal whose
       step lies at least 0.01 inside that range (1.26 to 1.74 at the reset
       gains), with ``TIMING_RATE`` set to that step.
   * - 0x1C
     - ``SYNC``
     - RW
     - 0x0000_021C
     - bits 5:0 ``threshold``, bits 10:8 ``miss_limit`` (0 acts as 1)
   * - 0x40 + 4k
     - ``MF_COEF[k]``
     - RW
     - 0x7FFF for k = (MF_TAPS - 1) / 2, else 0
     - bits 15:0, signed coefficient ``h(k)``, k = 0 to MF_TAPS - 1. Bits
       31:16 read 0.
   * - 0xC0
     - ``STATUS``
     - RO
     - 0
     - bit 0 frame sync in ``TRACK`` (0 in ``SEARCH`` and ``WAIT``), bit 1
       FIFO live (0 while either side of the FIFO is in reset or restarting),
       bit 2 delay line filled
   * - 0xC4
     - ``LOST_WORDS``
     - RO
     - 0
     - words lost before the FIFO, each gap modulo 2^14; stops at 0xFFFF
   * - 0xC8
     - ``FRAMES_SENT``
     - RO
     - 0
     - frames whose last word has left; wraps
   * - 0xCC
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - frames dropped whole: buffer full or data-path clear; stops at 0xFFFF.
       A frame that has already missed its midamble is not counted again by
       a clear.
   * - 0xD0
     - ``MIDAMBLE_MISSES``
     - RO
     - 0
     - frames dropped for a missed midamble; stops at 0xFFFF
   * - 0xD4
     - ``PILOT_CONTROL``
     - RO
     - 0
     - pilot loop control word ``C`` in effect (it changes on beat
       32k + 56)
   * - 0xD8
     - ``TIMING_STEP``
     - RO
     - 0x0001_8000
     - bits 17:0, timing step ``W`` in use

Other addresses read 0 and ignore writes. Bits outside the listed fields
read 0 and ignore writes. Writes honour ``s_axil_wstrb`` per
byte, and writes to read-only registers are ignored.

AXI4-Lite ordering
~~~~~~~~~~~~~~~~~~

The address and data of a write are accepted independently, in either order,
each into a holding register of one entry. The write takes effect on the
``clk_cfg`` edge after both are held, and ``s_axil_bvalid`` rises on that
edge. No new address or data is accepted until the response has been taken.

A read is accepted when no read response is waiting. Its data is the
register's value at the edge that accepts ``s_axil_arvalid``, and
``s_axil_rvalid`` rises on that edge. A read and a write of one register
whose effect falls on the same edge therefore return the old value.
