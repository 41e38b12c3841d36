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

![Routed layout, M4 to M7](runs/r06_routed.png)

**Status: not signed off.** The RTL, reference model and testbench are
complete and pass. The block has been taken once from a clean clone to a
routed GDS and a full `signoff run` (run r06, commit 724ab0e, with the
sign-off configuration and constraints of a25d08d). That run routed with no
overflow and no router markers and passed placement, macros, routing,
antenna, equivalence, LVS, corners, parasitics, power, gate-level simulation,
sdc and exceptions. It missed setup by 66.8 ps on the CIC block sum, hold in
shift mode by 32.7 ps on two input ports, the clock-pin slew on 44 pins, and
DRC at the power grid's via stacks, and the `rtl` proof did not match
1,206 registers. Every open item is listed in `signoff/pending` with its
figure. Later commits fix some of them (see the rows) and have not been
routed yet.

## RTL freeze

The RTL is frozen from commit 060f3ef, which split the CIC block sum and the
NCO odd phase after run r06 missed setup there. A later RTL change needs a
reason from a report, a review row or a failing test (specification, RTL
freeze). The frozen outline, from the synthesized area with scan flops and
taps at 54% and 1.61:1, is a 293.922 x 184.680 um die with a
289.602 x 180.360 um core (run r08). The frozen RTL met setup after
placement, missed it by 17.0 ps after the clock tree and by 43.6 ps at global
route with no overflow and hold repaired (run r08), and has not been routed
in detail yet.
The routed figures below come from run r06, which is older than the freeze. Coverage and mutants run in CI on every landing.

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at least 0.600 symbols per `clk_core` cycle | 0.600 | sign-off `bench` (`workload` run) at 060f3ef | met |
| Testbench | 12 runs pass on the RTL | 12 of 12 | sign-off `bench` at 060f3ef | met |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.0% of branches | sign-off `coverage` at 060f3ef | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 93.3%, 100% in control logic, survivors listed below | sign-off `mutants` at 060f3ef | met |
| Size | about 50,000 instances (bar: 150,000 logic cells) | 157,185 cells, 143,083 logic cells | r08 synthesis (060f3ef) | over the plan, within the bar |
| Setup at SS, placed | worst slack no worse than -50 ps | +0.3 ps after the placement repair (-148.4 before); -37.5 ps before the freeze | r08 (060f3ef); r02 | met |
| Setup, routed, SS/TT/FF | no negative slack | -66.8 ps at SS in func (31 endpoints), +227.2 at TT, +372.9 at FF; shift met | r06, sign-off `slack` | open |
| Hold, routed, SS/TT/FF | no negative slack | func met (+4.3 ps at FF); shift -21.7, -27.6, -32.7 ps at SS, TT, FF on two input ports | r06, sign-off `slack` | open |
| `clk_core` insertion | 250 to 350 ps at every sink | 324.2 to 401.6 ps at SS, extracted (SRAM pins 334.0 to 401.6) | r06, `scripts/clock_report.tcl` | open |
| Skew | 80 ps within each domain | `clk_core` 77.4 ps, `clk_cfg` mean 15.2 ps from `clk_core`'s (limit 15), `scan_clk` in shift 260.9 ps | r06, `scripts/clock_report.tcl` | open |
| Clock-pin slew | 60 ps at TT | 120.9 ps on 44 of 14,367 pins | r06, sign-off `clocks` | open |
| Hold buffers | under 10% of standard-cell area | 8,287 cells, 2.83% of cell area | r06, `scripts/hold_ledger.tcl` | met |
| SLVT share | at most 35% of cells | 7.74% of cells | r06, `scripts/cell_mix.tcl` | met |
| Utilization | 54% at global placement, 1.6:1 outline | 53.3% at global placement, core 289.6 x 180.4 um (1.61:1) | `scripts/check_floorplan.tcl` in a CI run of 139c241 (frozen RTL) | met |
| Routing | no overflow, no marker | no overflow, 0 router markers | r06 | met |
| Static IR drop | 3% per rail | not computed (root muxes' supplies unconnected); the flow's own estimate 4.64% | r06 | open |
| DRC | no class beyond a stock block's | 390 M6.W.2 and 91 V7.M7.EN.1 at the grid's via stacks | r06, sign-off `drc` | open |
| LVS | every pin on its net | passed | r06, sign-off `lvs` | met |
| Power | reported | 159.1 mW on the workload, SRAMs estimated | r06, sign-off `power` | reported |
| Scan | every chain shifts | 16 of 16 chains on the final netlist | r06, `scripts/scan_shift_sim.sh` | met |
| Reset | no unknown control output after reset | 13 of 13 checks | `scripts/four_state_sim.sh`, r06 | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's own SRAM models in `rtl/macro_models/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact Python reference model and the test-signal generator |
| `tests/` | Model tests (`tests/model/`), the generated test vectors with their generator (`tests/cases/`), and the bad-input tests of the own reports (`tests/scripts/`, `tests/scan/`, `tests/four_state/`) |
| `constraints/` | The SDC for the `func`, `shift` and flow modes |
| `flow/` | The flow's settings and Tcl scripts: synthesis, scan, floorplan, macros, pins, power grid, placement, clock tree |
| `scripts/` | The project's own reports (clock insertion and skew, hold ledger, cell flavours, multicycle hold, floorplan and scan check, scan shift and four-state simulations) and the layout pictures |
| `signoff/` | The sign-off configuration, the specification's limits and the list of open items |
| `doc/` | Specification, interface, implementation plan, integration notes and design review |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of the project's machine: Yosys 0.69 with its built-in
SystemVerilog front end, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. No check that
`signoff` makes is copied or rewritten here.

A routed run needs about 48 GB of memory. Detailed routing on 8 threads
peaked at 47.5 GB in run r06, so give the machine a swap file or run
`make route` with fewer threads.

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
| `make grt` | the flow to global routing, to read overflow and slack before detailed routing |
| `make signoff` | every stage from a clean checkout to GDS, then the full `signoff run` and `make reports` |
| `make reports` | the project's own reports on the final database, into `build/reports` |
| `make reports-bad-inputs` | shows each own report failing on a bad input |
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
- The pilot path's CIC block sum was the worst setup path after routing
  (-66.8 ps, run r06, 30 cell levels). It is split over earlier beats from
  commit 060f3ef, which has not been routed yet.
- The frozen RTL has reached global route only (run r08). Its first try
  stopped there on 8 slew-repair buffers over an SRAM bank (DPL-0036), which
  a wider legalization window cleared. `make signoff` has not been run to GDS
  at the head of the repository, and the pending rows carry run r06's
  figures.
- `tests/equiv/run_equiv.py` proves the restructured NCO equal to the one of
  run r06 (commit 724ab0e). For the CIC 2 of 25 induction steps, the relation
  of the running sum `partial`, stayed undecided after an hour each, so the
  script fails for the CIC. The CIC's equivalence rests on the 12 bit-exact
  bench runs. The CIC proof also replaces the clock gate by a stand-in that
  clocks every cycle, which holds because every CIC flop sits behind that one
  gate.
- Sign-off's `rtl` check could not match 1,206 registers of the r06 netlist
  to the RTL, after Yosys recoded the frame sync's state and merged register
  bits. `equiv` and `gatesim` passed on the same netlist.
- A `DELAY` of 1,022 is accepted and works, although the specification states
  2 to 1,020.
- The placement trial's own static drop estimate reached 8.8% at the
  delay-line macros, against 3%. It rests on an unrouted grid with a made-up
  activity and has not been repeated on the real design.
- The own reports judge every corner with the one SPEF that the flow's final
  report extracts, so their TT and FF insertion figures carry nominal RC.
  Sign-off's own timing uses its own extraction per corner.
- The clock report judges the 250 to 350 ps window at SS only and prints
  TT and FF for information.
- The hold ledger counts hold cells by where they sit in the netlist. Many of
  the 'scan shift' cells were added for scan_clk paths that the flow mode
  times and sign-off's shift mode does not, so the share overstates what
  shift mode alone needs.
- The four-state run compiles a copy of the CORDIC in which its angle table
  is a variable, since Icarus 13 rejects unpacked array parameters. The status
  snapshot's phase assertion fires once in that run, before the `clk_cfg`
  reset reaches its toggle register (the known gap above).
- The scan shift simulation uses the kit's RVT cell models for every
  flavour, with no timing, and compares 128 or 129 bits of each chain.
