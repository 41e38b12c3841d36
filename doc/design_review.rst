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
       filled since the clear. The back half sees no tokens before that.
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

Review of the first routed pass
-------------------------------

The first routed pass (run r06) and the runs of the frozen RTL up to global
route (r07, r08) were read again for causes, with the same rule: each row is
a fault shown with a failing case. Rows P1 to P7 record what held. Rows P8
and P9 come from the first detailed routing of the frozen RTL (r12), row
P10 from r13, rows P11 to P16 from the sign-off runs of r14 and r15, and row
P17 from the tree of r16 and r17.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The north bank row's address, enable and clock pins faced the core's
       top edge, 40 um from their drivers. Global route's repair put 8
       buffers on those nets over the banks, where no row lay within the
       legalizer's window (DPL-0036, r08), and a wrapper that widened the
       window to 100 um let buffers move far from where they were timed.
     - high
     - The north row is mirrored about x so that those pins face the strip,
       and both bank rows stand 6.48 um inside the core edges so that rows
       lie beyond them. The wrapper is removed.
     - r09 (mirrored, 1 buffer left over bank 12), r10 (inset), and the
       floorplan check's bank-row items.
   * - P2
     - Paths launched by ``clk_cfg`` and captured by ``clk_core`` took
       ``clk_core``'s 30 ps setup uncertainty, since the capturing clock's
       applies, while the specification gives ``clk_cfg`` 60 ps. The register
       fields and the snapshot's phase flops were timed 30 ps short.
     - medium
     - Inter-clock uncertainty of 60 ps setup and 10 ps hold in both
       directions between the two clocks.
     - A register-field path on r06's database reads 60 ps of inter-clock
       uncertainty (slack 581.1 to 551.1 ps), and sign-off's ``sdc`` check.
   * - P3
     - The SRAM views are typical only, and the constraints derated their
       delays by 10% but not their setup and hold checks, so the SRAM input
       hold at FF and the bank address setup at SS had no margin for them.
     - medium
     - The checks are derated by 10% too (``-cell_check``), and the
       constraints say that these figures rest on typical views.
     - A bank address check on r06's database reads 55 ps of hold and setup
       time instead of 50.
   * - P4
     - The macro grid joined the SRAMs' M4 supplies only to M5 and M6, and
       the core's M5 stripes and M5 to M8 stacks stopped at each macro, so a
       bank's current ran along M6 to the few stripes in the channels (none
       between abutting pairs). The grid's worked drop of 0.5% assumed a
       path that did not exist, and the M5 to M8 stacks broke M6.W.2 and
       V7.M7.EN.1 (481 markers in r06).
     - high
     - M7 straps over the whole core and the macros, M8 at 5.4 um and M9 at
       10.8 um, connected strap to strap at the deck's cut pitches, with no
       M5 to M8 stacks. The drop is worked out again at the bank rows and
       the delay-line pair in the grid script.
     - The grid alone (no r06 marker class, 0.38% at the bank rows in
       OpenROAD's solver). Sign-off's ``drc`` and ``ir`` wait for a routed
       database (r10 stopped in detailed routing).
   * - P5
     - Each SRAM clock pin hung one buffer below a leaf buffer's input net,
       which made the SRAMs the latest sinks (334.0 to 401.6 ps in r06)
       where the plan puts them early, and the tree builder moved the freed
       root muxes to the middle of their sinks, leaving about 110 um of
       unbuffered port wire (52 ps) ahead of each mux. The early-leaf step
       only adds delay, and ``clk_cfg`` is padded to ``clk_core``'s mean,
       which lay above 350 ps.
     - high
     - Not closed. A planned tree with port buffers, larger clock gates,
       leaf moves and SRAM group buffers met skew and the ``clk_cfg`` match
       on estimated wires but still reached 345.5 to 413.4 ps, because the
       tree builder pads every gated tree to the matched filter's, whose
       3,920 sinks take 120 to 190 ps below their gate.
     - The clock report on r10's and r11's trees (both late, r11 more so).
   * - P6
     - Shift hold cost 87% of r06's 8,287 hold cells, because the chains were
       stitched by placement alone and a third of their links joined flops
       on different clock leaves.
     - medium
     - Each chain section is ordered by clock leaf after the tree is built,
       ends and lockup latches kept.
     - The tree stage's hold buffers (8,054 to 4,632 on r08's placement),
       the scan shift simulation and ``tests/scan/bad_reorder.sh``.
   * - P7
     - Stitching joined ``scan_in`` and ``scan_out`` after the stock port
       buffering, so 11 scan ports met logic bare (sign-off's
       ``electrical`` in r06).
     - low
     - The placement repair gives each scan port its own buffer.
     - 26 scan ports buffered in r10, and sign-off's ``electrical``.
   * - P8
     - P7's buffer moved each scan output port to a new net and left the
       port's name on the inner net, so the Verilog netlist joined the
       buffer's input to its output. Sign-off on r12's pre-ECO copy found
       loops through ``scan_port_buffer_15`` and ``_19``, two drivers on
       ``scan_out[3]`` and ``scan_out[10]``, 21 registers whose next states
       differ from the RTL and gate-level benches failing. P7's count of
       buffered ports did not show it; ``scan_in[1]`` also lost its buffer
       to a later repair.
     - high
     - The placement hook moves the chain's last flop to the new net and
       leaves the port on its own; the ECO's last step gives every port's
       net the port's name.
     - On a renamed copy of r12's final database sign-off's ``equiv`` and
       ``structure`` passed. Not yet through a full sign-off run, and the
       bare ``scan_in[1]`` is still open.
   * - P9
     - The ECO ran extraction and detailed routing in one session. On the
       platform's small test design the router then found nets open that no
       edit had touched (DRT-0206); on r12 the router stopped on an untouched
       pin without an access point (DRT-1231).
     - medium
     - Four sessions (extraction, repair, routing, fill), and the routing
       step clears the nets of pins without an access point and retries.
     - The test design's ECO to no violation; on r12 not yet finished.
   * - P10
     - The chain reorder after the clock tree gave a chain's new first flop
       the ``scan_in`` port's own net, so the port buffer of P7 lost its
       load and was removed as unloaded (r12's tree step removed 15 buffers,
       r13's with the fix 3). ``scan_in[1]`` then met its flop bare:
       sign-off's ``port_buffers`` item and a shift hold miss of 26.7 ps at
       SS on that link (r12's pre-ECO copy).
     - medium
     - The new first flop takes the net that fed the old first flop, which
       is the port buffer's output.
     - r13's tree database: each of the 32 scan ports drives one buffer
       and nothing else (an odb query read on ``4_cts.odb``).
   * - P11
     - Clock-pin slew at TT read 81.1 ps on 36 register clock pins in r14's
       sign-off (limit 60), the far loads of leaves such as
       ``clkbuf_leaf_4_core_clock_regs`` (30 flops over 78 x 45 um). The
       slew was in the leaf's wire, so a larger leaf buffer did not close
       it, and smaller clusters in the tree builder moved spread or
       insertion.
     - medium
     - The tree step cuts each leaf whose worst register clock pin reads
       over 50 ps at SS on the estimates in two at its median sink, with a
       second buffer of the same master from the leaf's input net.
     - r15's sign-off: 1 pin over, the lone latch of P12.
   * - P12
     - The tree builder hung lockup latch ``scan_lockup_1_476`` alone on
       the level-one ``clk_cfg`` net, about 130 um from that net's buffer.
       r15's sign-off read its clock pin at 78.9 ps at TT. P11's split
       leaves nets of fewer than four register sinks alone.
     - medium
     - Such a sink gets a buffer of the driver's master of its own among
       its sinks, fed from the net.
     - r16's tree step (0 leaves over 50 ps on the estimates); r16's
       sign-off is pending.
   * - P13
     - Data slew read 0.388 ns at SS on 72 pins in r14's sign-off (limit
       0.32 ns), the 94 loads of one placement buffer's net. The routed
       wires of heavily loaded nets carried about a third more capacitance
       than the estimates, and the repair after global routing worked only
       10% inside the limit.
     - medium
     - The repair after global routing works 30% inside the limit. The nets
       into kept cells are kept, since the repair otherwise stopped with
       RSZ-3006 on a root mux's select.
     - r15's sign-off: 0 pins over at every corner, worst 0.269 ns.
   * - P14
     - ``clk_cfg`` was padded to within 15 ps of ``clk_core`` on the
       estimates and ended 15.6 ps above it once routed (r14, own clock
       report). The deeper ``clk_core`` tree loses about 20 ps more of its
       estimated wire delay.
     - low
     - The padding stops 30 ps short of ``clk_core`` on the estimates.
     - r15's clock report: 5.1 ps above, routed and extracted.
   * - P15
     - Shift hold from ``scan_in[0]`` missed by 2.9 ps at FF in r14's
       sign-off. The port's budget counts from a reference register's clock
       arrival, and the estimates misjudged that leaf's skew to the capture
       leaf by about 19 ps, more than the repair's 15 ps margin. r15 passed
       with 0.3 ps to spare, too little to rely on.
     - medium
     - The scan inputs' earliest arrival moves 25 ps early during the
       tree's repair only, and is set back afterwards.
     - r16's tree step (worst ``scan_in`` hold +40.7 ps on the estimates);
       sign-off on r16 and r17 (worst hold from a scan input +9.7 ps and
       +7.7 ps).
   * - P16
     - ``scan_clk``'s spread in shift read 95.1 ps on r15's routed block
       (limit 80; r14 74.8 ps). With ``clk_cfg`` padded to its functional
       match, its sinks' ``scan_clk`` mean lay 34.7 ps below
       ``clk_core``'s, since only the ``adc_dclk`` root mux had a
       ``scan_clk`` delay.
     - low
     - The ``clk_cfg`` root mux's scan input gets the same delay, until the
       two means lie within 15 ps.
     - r17's clock report, routed and extracted: 65.8 ps at SS, 64.6 ps at
       TT and 65.3 ps at FF.
   * - P17
     - ``clk_core``'s insertion lay above the 250 to 350 ps window on 3,589
       of 14,249 sinks in r16, spread over almost every unit. The tree
       builder pads every branch to the deepest gated branch, which was the
       matched filter's gate (3,916 sinks over the upper half of the die)
       and the frame sync's gate (19 sinks 200 um from the rest), and
       balances the ungated register tree to them with three delay buffers
       (69 ps). Eight SRAM clock buffers on one net above the leaves slowed
       the leaves on that net by about 15 ps. Stronger trunk buffers made it
       worse on the estimates.
     - high
     - Split those two gates at their sink clusters before the tree, and
       feed SRAMs that share a tree net from one branch buffer (ae44323).
     - Tree step on r17's placement, SS estimates: 363.7 to 429.9 ps became
       329.1 to 386.4 ps. Routed in r18: 289.6 to 346.3 ps at SS, extracted,
       inside the window (``scripts/clock_report.tcl`` in r18's ``make
       reports``); closed.

Review of the loss-counter ECO plan
-----------------------------------

The plan for the loss-counter ECO on release 1.1 (commit e0d004c) was read
with the same rule before its work began. Rows E1 to E5 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The sign-off bench already has twelve runs, its maximum, and may not
       reach inside the block, so a new saturation run or a preset counter
       fails the design check. 65,535 dropped frames take about 2 x 10^8
       cycles, so neither ``FRAMES_DROPPED`` nor ``MIDAMBLE_MISSES`` reaches
       its top in any run, and a mutant restoring their wrap survives.
     - high
     - ``LOST_WORDS`` reaches 0xFFFF by traffic inside the ``clock_stop``
       run. The frame counters' limits and ``FRAMES_SENT``'s wrap are tested
       at unit level in ``make directed`` and shown failing on the frozen,
       wrapping RTL.
     - ``clock_stop`` with the ``lost_words`` case, which reads 0xFFFF where
       a wrapping counter reads 3 and passes in r19's sign-off; the fault
       ``eco/faults/lost_words_wrap.patch`` fails it (``faults`` 1 of 1).
       ``tests/counters/run_counters.py`` passes on the patched RTL and
       fails on the frozen RTL for the three saturating counters, in
       ``make directed``. The mutation run on the patched RTL left no
       survivor in the frame writer or the frame sync; closed.
   * - E2
     - The patched copy's design description still names ``rtl/``, the
       testbench and ``tests/cases`` from the project's root, and the
       testbench builds its case path from the working directory, so the
       bench, rtl, coverage and mutants checks read the frozen, wrapping RTL
       and the old expected values.
     - high
     - Make writes the ECO's design description with every path inside the
       copy (``eco/write_design.py``), and the testbench takes its case
       folder by the plusarg ``+cases``.
     - The ECO configuration's bench run, which reads
       ``build/eco/src/tests/cases/lost_words``, and its rtl, coverage and
       mutants checks on the patched RTL, all passed in r19; closed.
   * - E3
     - A gap is a 14-bit difference, so one outage of 16,384 words adds
       nothing to ``LOST_WORDS`` and one of about 18,000 adds about 1,600.
       The stated reason, that a stopped counter shows losses past its
       range, is false for a single outage.
     - medium
     - The specification, the interface document and the integration notes
       state the 2^14 limit, and the model and one bench case show it.
     - ``clock_stop``'s last two outages of the ``lost_words`` case (16,384
       words add 0, 18,000 add 1,616), compared with the model; closed.
   * - E4
     - The counters clear on the core reset, whose synchroniser output roots
       a buffer tree across the die. Copying cones by register name ties them
       to that root, which then reroutes it with distant loads, on paths with
       5.6 ps of setup margin.
     - medium
     - Each copied input joins the net that fed the swept cone at that place,
       and the placed patch is timed on estimates before routing.
     - r19's timing on estimates before routing: setup +103.1 ps through the
       new cells and +30.3 ps through the changed nets, +5.6 ps overall.
       Sign-off after routing read +0.04 ps overall, on a matched-filter
       path among the new cells, not on a reset or ``frame_position``
       branch; closed, with the margin listed as a known gap.
   * - E5
     - The reports target reads release 1.1's placed database, sign-off
       activity and the root RTL, so the ECO's figures would be release
       1.1's. A new script matching ``flow/eco*.tcl`` would change release
       1.1's ECO stamp and rerun its stages.
     - medium
     - ``make eco-reports`` runs the own reports on the ECO's database,
       extraction, activity and patched RTL. The ECO's scripts lie in
       ``eco/``, outside release 1.1's hashed inputs.
     - ``make eco-reports`` on r19, every report passing. The seven stage
       stamps computed again at 2957f39 equal r18's (synthesis 61b0509f to
       final 74d9d2fd); closed.
