Design review
=============

The plan was reviewed before design work, independently of its writing and
against the requirements alone. Each row below is a fault that was shown
with a concrete failing case, the fix now in the specification, and the test
or run that covers it. Rows R1 to R10 come from the first review, and rows
S1 to S5 from a second reading of the plan, done on paper only.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The timing loop was budgeted at 23 beats. At 0.9 beats per
       ``clk_core`` cycle that is 25 to 26 cycles, over the limit of 24.
     - high
     - The loop is fixed at 20 beats, at most 24 cycles at the ADC's rate.
     - Assertion in the timing recovery that measures the loop in
       ``clk_core`` cycles, exercised by the workload run's steady 9-in-10
       beat pattern.
   * - R2
     - A core reset in mid-traffic empties the FIFO, the beat enable falls and
       the clock gates close, so gated registers never see the synchronous
       reset.
     - high
     - A synchronised reset or data-path clear forces every clock gate of its
       domain open.
     - Testbench run with each reset alone in mid-traffic, and the four-state
       simulation in which no control output is unknown after reset.
   * - R3
     - ``adc_dclk`` stops and the core is reset. The read side compares a reset
       read pointer with the old write pointer and replays stale words.
     - high
     - The FIFO restarts through a handshake, and the read side stays empty
       until the write side has been reset.
     - Testbench run with ``adc_dclk`` stopped across a core reset, then
       restarted.
   * - R4
     - The shipped fakeram models OR new data into the old word, so the delay
       line and the frame buffer go wrong after they wrap.
     - high
     - The project writes its own model of each macro, with a plain overwrite.
     - Workload run, which wraps the delay line and the frame buffer at
       least twice.
   * - R5
     - Under back pressure the frame writer reaches the bank that the reader
       is reading, and a single-port bank cannot serve both.
     - medium
     - Frames are read only when complete, and the writer never enters a bank
       with unread symbols. Such a frame is dropped whole and counted.
     - Testbench back-pressure run until frames drop.
   * - R6
     - A snapshot loaded in the ``clk_core`` cycle that starts at a ``clk_cfg``
       edge changes 1 ns later, so the two-cycle exception claims time that
       does not exist.
     - medium
     - The snapshot loads only in the cycle that ends at a ``clk_cfg`` edge.
     - Assertion in the snapshot that it changes only at coincident edges, and
       the exception's hold check stated beside it in the constraints.
   * - R7
     - With ``scan_en`` held at 1 on every clock gate, OpenSTA passes no clock
       edge, so the flow repairs no shift hold behind the gates.
     - medium
     - The flow's constraints leave ``scan_en`` free. The sign-off modes hold
       it.
     - Shift-mode hold at the fast corner in the routed run, and the hold
       ledger's scan-shift line.
   * - R8
     - With the delay line and pilot logic in the west third, the centre
       holds the matched filter and timing recovery at 60 to 90% local
       density.
     - medium
     - Regions are sized from each unit's synthesized area, the delay-line
       pair sits in the south-west corner and the bank rows are flush east.
     - Placed density map and worst paths of the trial placement, in runs/.
   * - R9
     - In shift mode ``scan_clk`` drives both the short ``adc_dclk`` tree and
       the ``clk_core`` tree, so its sinks spread by 160 ps or more.
     - medium
     - ``scan_clk`` reaches the ``adc_dclk`` root mux through about 160 ps of
       delay that only it passes.
     - The project's skew script in shift mode on the routed database.
   * - R10
     - Sizing the core from synthesized area alone leaves out the scan flops
       and the taps, so global placement lands near 56%.
     - medium
     - Utilization is measured at global placement with scan flops and taps.
     - The floorplan check's utilization figure at global placement.
   * - S1
     - The pilot phase steps while samples wait in the delay line. If only the
       NCO phase of the sample's own time is removed, the step is never
       corrected. If the present NCO phase is removed, a pilot 250 kHz off
       nominal adds 90 degrees over a 1 us delay.
     - high
     - The de-rotation phase is the correction phase of the sample's own block
       plus the discriminator's phase measured for that block, with the
       nominal ramp left out.
     - Model test with a 30 degree pilot step and a 250 kHz offset, and the
       ``phase_step`` testbench run against the model.
   * - S2
     - Frames that start anywhere in the buffer make every second frame meet
       an unread bank, so half the frames are dropped with ``tready`` high.
     - high
     - Each frame starts at address 0 or 2,048 and fills exactly eight banks.
       The frame found during acquisition is not stored.
     - Model test with frames at arbitrary offsets, and the workload run's
       throughput figure.
   * - S3
     - After a core reset the delay line returns samples from before the
       reset, which steer the timing loop and can complete an old midamble.
     - high
     - The delayed stream is valid only once the programmed delay has been
       filled since the clear. The back half sees no beats before that.
     - Testbench core-reset run, whose output after the restart must equal
       the model's for the new samples alone.
   * - S4
     - A core reset clears the snapshot between ``clk_cfg`` edges, breaking
       the two-cycle exception while no check sees it.
     - medium
     - The snapshot and its phase registers have no reset and no forced
       enable. The status sources are cleared instead.
     - The snapshot assertion, left active during reset, in the reset runs.
   * - S5
     - An ADC reset joins two sample streams inside one frame, which then
       leaves with a normal header.
     - high
     - An ADC reset clears the core data path up to the frame buffer's write
       side, and the frame being written is dropped and counted.
     - Testbench ADC-reset run, which checks the dropped-frame count and that
       stored frames still leave intact.
