# Topminnow-RXFE

Topminnow-RXFE is the pilot-tone receive front end of one optical channel of
a CV-QKD receiver. It takes two complex 8-bit samples per `adc_dclk` cycle
(1.8 GS/s), locks an NCO to the pilot tone, removes the pilot phase from
delayed copies of the samples, resamples them to two samples per symbol with
cubic Farrow interpolators steered by a Gardner loop, applies a programmable
root-raised-cosine matched filter, finds each 2,048-symbol frame by its
midamble and sends the frames east on AXI4-Stream behind a header. The block
is one flat level, `rxfe`, implemented in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C), with 19 SRAM macros and four clocks in two modes (`func`,
`shift`).

![Placed layout](runs/r02_placement.png)

**Status: not signed off.** The RTL, reference model and testbench are
complete and pass, and the block is synthesized and placed on its floorplan
within the placement goal. Clock trees were built (runs r03 and r05) and still miss
the `clk_core` insertion window and the skew limit. Routing, GDS and the full sign-off run have
not been done yet, and every open item is listed in `signoff/pending`.
The figures below come from commit 2a49b43 and later, as each run names. The CI run of
commit e65c1ec reproduced the placed setup slack of -37.5 ps after the placement repair.

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at least 0.600 symbols per `clk_core` cycle | 0.600 | testbench `workload`, sign-off `bench` | met |
| Testbench | 12 runs pass on the RTL | 12 of 12 | sign-off `bench` | met |
| Coverage | 90% of lines and branches | passed | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control logic | passed, survivors listed below | sign-off `mutants` | met |
| Size | about 50,000 instances (bar: 150,000 logic cells) | 154,139 cells, 140,364 logic cells | r02 synthesis | over the plan, within the bar |
| Setup at SS, placed | worst slack no worse than -50 ps | -37.5 ps after the placement repair (-94.9 before) | r02, r03 | met |
| Setup and hold, routed, SS/TT/FF, both modes | no negative slack | not run | | open |
| `clk_core` insertion | 250 to 350 ps at every sink | 373 to 457 ps, estimated wires | r05 | open |
| Skew | 80 ps within each domain | `clk_core` sinks spread 84 ps, `clk_cfg` mean 0.2 ps from `clk_core`'s, estimated wires | r05 | open |
| Hold buffers | under 10% of standard-cell area | 7,749 buffers, +2.0% of area, before routing, one shift path left | r05 | open |
| SLVT share | at most 35% of cells | not run | | open |
| Utilization | 54% at global placement, 1.6:1 outline | 53.4%, core 286.0 x 180.4 um (1.59:1) | r02 | met |
| Static IR drop | 3% per rail | not run | | open |
| DRC and LVS | clean | not run | | open |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's own SRAM models in `rtl/macro_models/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact Python reference model and the test-signal generator |
| `tests/` | Model tests (`tests/model/`) and the generated test vectors with their generator (`tests/cases/`) |
| `constraints/` | The SDC for the `func`, `shift` and flow modes |
| `flow/` | The flow's settings and Tcl scripts: synthesis, scan, floorplan, macros, pins, power grid, placement, clock tree |
| `scripts/` | The floorplan and scan check, and the layout pictures |
| `signoff/` | The sign-off configuration, the specification's limits and the list of open items |
| `doc/` | Specification, interface, implementation plan, integration notes and design review |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of the project's machine: Yosys 0.69 with its built-in
SystemVerilog front end, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Verilator 5, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. No check that
`signoff` makes is copied or rewritten here.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, checks that the committed vectors regenerate
unchanged, runs `signoff run signoff/rxfe.toml --only lock,design,bench,coverage,mutants`,
takes the design through global and detailed placement, runs
`signoff run --early` on the placed database and holds it to the floorplan
and scan targets with `scripts/check_floorplan.tcl`.

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | one stage each, redone only when its inputs' content changes |
| `make signoff` | every stage from a clean checkout to GDS, then the full `signoff run` (the project's own sign-off scripts listed below are not written yet) |
| `python3 tests/cases/gen_vectors.py` | regenerates the test vectors |
| `python3 tests/model/test_model.py` | the model tests |

`NUM_CORES` sets the thread count of every flow stage (default 8).

## Known gaps

These were found by the sign-off command, the unit benches or by reading, and
are not closed:

- Two mutants of the last sign-off mutation run survive. The shadow registers'
  load during the first cycle of a core reset is redundant with the load in
  the following cycles, and the delay line's chip enable stuck on only changes
  idle reads. A third survivor, a run of midamble misses not cleared by a good
  frame, is caught by the `impaired` run since it has two misses separated by
  a good frame (seen on a mutated copy of the frame sync).
- The timing loop's cycle bound is an assertion on the span of the last 20
  beats in steady traffic. The 20-beat latency itself is checked by the
  bit-exact comparison with the model, not by the assertion.
- `TIMING_STEP` is compared against the last 16 back-half steps, since the
  de-rotation pipeline holds a few beats.
- With random power-up state the snapshot's phase assertion can fire once
  before the `clk_cfg` reset reaches its toggle register (seen in 1 of 5 seeds
  of a unit bench). The sign-off benches start from a reset.
- The FIFO's 4-cycle hold on the Gray pointer during a write-side reset is
  argued from the design and was not shown by a test.
- The write-mask polarity of the register-file macro is not given by its views.
  The wrapper ties the mask to all ones, and the model writes bits whose mask
  bit is 1.
- The pilot path's CIC block output has no setup margin after placement. A
  change elsewhere that only moved synthesis and placement cost 98 ps there
  (run r04), so that sum should be pipelined before the next RTL change.
- A `DELAY` of 1,022 is accepted and works, although the specification states
  2 to 1,020.
- The placement trial's own static drop estimate reached 8.8% at the
  delay-line macros, against 3%. It rests on an unrouted grid with a made-up
  activity and has not been repeated on the real design.
- The project's own sign-off scripts (scan shift simulation, four-state
  simulation, hold ledger, SLVT share, clock insertion and skew) are not
  written yet. No check of theirs stands in for a `signoff` check.
