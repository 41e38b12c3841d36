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

![Routed layout of run r27, M4 to M7](runs/r27_final_routed.png)

**Status: the present tree is signed off on run r27 (SIGNOFF PASS, 29
checks, `runs/r27_route_memory.rst`); no release has been cut from it,
and `signoff run --release` has not been run on it.** Run r27 built the
block from an empty build folder on 8 threads without swap, with detailed
routing in steps (see Tools), in three makes over two sessions, not in one
`make signoff` (`signoff/pending`, row `signoff_command`). Release 1.2
(commit 9eb8221, run r19) is the last release that `signoff run
--release` passed. The targets table below gives r27's figures. The
present tree changes the RTL for four defects of release 1.2, each shown
by a testbench run that fails on release 1.2's RTL and passes now:

- The timing loop's integrator rounds its step to nearest and stays within
  the range that keeps the step between 1.25 and 1.75, so the loop locks on
  weak signals and again after an outage (`timing_lock` run: a 3,000-word
  dropout and a 12 LSB start-up). The pilot loop's integrator rounds the
  same way above a `ki_shift` of 16.
- The back half of the data path moves tokens one stage a `clk_core` cycle
  instead of stepping on beats, so a frame whose samples have entered leaves
  without further words (`drain` run: the header leaves 37 to 49 cycles
  after the bench's last word, where release 1.2 held it until 28 more words
  came; the release notes' 30 cycles are the specification's, from the edge
  on which the frame's last beat enters the delay line to the frame's
  unread flags, so they leave out the sample FIFO's crossing and the up to
  11 words sent after that beat, and end at the flags, not at the header on
  the port; the two figures were not reconciled cycle by cycle).
  The timing loop keeps its 20-beat latency.
- A `PILOT_FREQ` commit reaches the pilot NCO at one beat whatever the word
  rate (`commit_pause` run at two word rates).
- The loss counters' saturation, release 1.2's ECO, is now part of the RTL.

The own clock report now judges the `clk_core` window from an ideal edge at
the clock pin, as the integration notes define insertion. On that basis
release 1.2 misses the window's floor: its timing models give 237.7 to
305.5 ps at SS (registers 244.9 to 298.2 ps), up to 12 ps under 250 ps,
while r27's layout meets it. The earlier report's 290.5
to 347.9 ps counted the ports' driving cell and the 5% late derate.

Run r27 is the signed-off layout. `make grt` built it from an empty build
folder through synthesis, placement (with the scan stitch that keeps a
synchroniser's first stage off the end of every clock domain's part), the
tree step that gives back clock skew after its repair, and global routing
(-26.97 ps on 16 endpoints); `make route` routed it in steps to 0
violations (2:21:51, peak 35.9 GB). In the next session `make eco` read
the routed block at -6.0 ps setup and +2.7 ps hold, with four `clk_core`
registers over the 350 ps ceiling (up to 350.8 ps from the pin); its
clock step moved 33 late registers to earlier leaves of their clock
source (`flow/eco_clock.tcl`), it repaired, and rerouted 334 nets in
steps to 0 violations (1:22:26 for the stage, peak 29.7 GB). `make
signoff RENEW=1` then ran the final stage, the views, sign-off and the
own reports. After the ECO, the clock report reads `clk_core` at 296.7 to
345.7 ps from the pin, and sign-off passed every check that applies:
setup +9.5 ps at SS, hold +5.6 ps at FF in shift, `crossings` 5 of 5, and
the record renewed in `runs/signoff.csv`. Run r26, signed off before it
on the same RTL and flow up to global routing, was routed by the
router's own schedule with swap in use; the present flow no longer
rebuilds it.

## RTL

The RTL was frozen from commit 060f3ef, which split the CIC block sum and
the NCO odd phase after run r06 missed setup there, to release 1.2. A later
RTL change needs a reason from a report, a review row or a failing test
(specification, RTL freeze). The present tree's changes have the failing
runs above as their reasons, and the loop filter's restructuring has r22's
first global route. The frozen outline, from the synthesized area with scan
flops and taps at 54% and 1.61:1, is a 293.922 x 184.680 um die with a
289.602 x 180.360 um core (run r08). The present RTL fills 55.3% of it at
the floorplan (r22).

Each row of the targets below names its run: r27 for the signed-off
layout, built from an empty build folder. Coverage and mutants run in CI
on every landing.

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`, whose table gives the commit of each run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | at least 0.600 symbols per `clk_core` cycle | 0.600 | sign-off `bench` (`workload` run) on r27 | met |
| Testbench | every run passes on the RTL | 11 runs, 17 of 17 items, on the present RTL, among them `timing_lock`, `drain` and `commit_pause`, which fail on release 1.2's RTL, and `timing_clamp`, which holds the timing loop's integrator on each limit | sign-off `bench` on r27 | met |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.4% of branches | sign-off `coverage` on r27 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 (96.7%), 18 of 20 in control logic (90%), the survivors listed below | sign-off `mutants` on r27 | met |
| Size | bar: 300,000 cells | 162,949 cells, 148,431 logic cells, 15,324 flops; sign-off `size`: 148,431 of the 300,000 cells planned | sign-off `size` on r27 (its synthesis, from an empty build folder) | met |
| Setup at SS, placed | worst slack no worse than -50 ps | -0.08 ps after the placement repair; no failing endpoint on the estimates after the tree step's second repair (-19.6 ps after its first); -26.97 ps at global route (16 endpoints) | r27's placement, tree and global route | met placed |
| Setup, routed, SS/TT/FF | no negative slack | met at SS, TT and FF in both modes, worst +9.5 ps at SS in func (+268.7 ps at TT, +345.2 ps at FF); -6.0 ps routed and extracted before the ECO stage | r27, sign-off on its final database (SIGNOFF PASS), `slack` 36 of 36 items | met |
| Hold, routed, SS/TT/FF | no negative slack | met at SS, TT and FF in both modes; worst +5.6 ps at FF in shift (`adc_data[6]`), +8.9 ps at FF in func, +29.6 ps at SS in func | r27, sign-off on its final database (SIGNOFF PASS), `slack` | met |
| `clk_core` insertion | 250 to 350 ps at every sink, SRAM clock pins included, from an ideal edge at the clock pin | 296.7 to 345.7 ps at SS (SRAM clock pins 310.0 to 340.5 ps); 338.3 to 389.7 ps as constrained, with the 5% late derate and the ports' BUFx4 driving cell; routed before the ECO stage's clock step, 296.8 to 350.8 ps (four registers over). Release 1.2: 237.7 to 305.5 ps on r18's timing models | r27's final database and SPEF, `scripts/clock_report.tcl` in `make reports`; r18's Liberty models | met on r27; missed on release 1.2 |
| Skew | 80 ps within each domain; `clk_cfg` mean within 15 ps of `clk_core`'s | `clk_core` 51.5 ps, `clk_cfg` 14.0 ps, `adc_dclk` 20.0 ps at SS; `clk_cfg` mean 13.7 ps from `clk_core`'s; `scan_clk` in shift 51.5 ps (46.0 at TT, 43.3 at FF) | r27, `scripts/clock_report.tcl` in `make reports` | met |
| Clock-pin slew | 60 ps at TT | 51.1 ps, 0 of 15,326 pins over | r27, sign-off on its final database (SIGNOFF PASS), `clocks` | met |
| Hold buffers | under 10% of standard-cell area | 6,513 cells, 2.13% of the 22,307.8 um2 of standard cells, the area that sign-off reports, which leaves out macros, well taps, fillers and decaps; by origin: scan shift 4,172, SRAM pins 911, one domain 890, `clk_cfg` crossing 338, register ports 104, ADC bus 81, `adc_dclk` crossing 13, `m_axis_tready` 4, other 0 | r27, `scripts/hold_ledger.tcl` | met |
| SLVT share | at most 35% of cells | 8.19% of cells (7.68% of area) | r27, `scripts/cell_mix.tcl` | met |
| Utilization | 54% at global placement, 1.6:1 outline, 52 to 56% of the frozen outline at synthesis | 55.4% at the floorplan; 56.6% placed and routed as sign-off counts it; core 289.6 x 180.4 um (1.61:1); `scripts/check_floorplan.tcl` passed on the placement (0 failed) | r27's floorplan and placement, the latter in its `make reports`; sign-off `placement` on r27 | met |
| Multicycle hold | a hold check beside each multicycle exception | the status snapshot's setup 2 / hold 1 pair: hold +94.2 ps at SS, +62.5 ps at TT, +45.2 ps at FF; setup +1,544.7 ps at SS; the snapshot's own assertion checks that it changes only at coincident edges | r27, `scripts/multicycle_hold.tcl` in `make reports` | met |
| Routing | no overflow, no marker | global route 18.33% of resources, no overflow; detailed route in steps 0 violations in seven iterations; the ECO's 334 nets (314 changed, 20 kept wires off their access points) rerouted to 0 in five; sign-off `routing` 6 of 6 items, 0 opens of 166,146 nets | r27 (global and detailed route, ECO, sign-off on its final database: SIGNOFF PASS) | met |
| Data slew and load | 0.32 ns slew at every corner, the Liberty load limits | 0 pins over; worst slew 0.258 ns at SS (`place17199/A`), 0.269 ns at FF | r27, sign-off on its final database (SIGNOFF PASS), `electrical` | met |
| Static IR drop | 3% per rail | 1.36% on VDD, 0.99% on VSS | r27, sign-off on its final database (SIGNOFF PASS), `ir` | met |
| DRC | no class beyond a stock block's | passed (3 of 3 items; the deck ran on 114 of the die's 570 windows) | r27, sign-off on its final database (SIGNOFF PASS), `drc` | met |
| LVS | every pin on its net | passed (7 of 7 items) | r27, sign-off on its final database (SIGNOFF PASS), `lvs` | met |
| Power | reported | 157.5 mW on the workload at TT (sign-off); the own split reads 157.4 mW: macros 94.4, combinational 30.4, sequential 19.6, clock 13.0, with 2.7 mW of leakage across the groups | r27, sign-off on its final database (SIGNOFF PASS), `power`; `scripts/power_split.tcl` | met |
| Scan | every chain shifts | 16 of 16 chains on the final netlist (957 or 958 flops each); sign-off `crossings` 5 of 5 items | r27, `scripts/scan_shift_sim.sh`; r27, sign-off on its final database (SIGNOFF PASS) | met |
| Reset | no unknown control output after reset | 13 of 13 checks on the present RTL (the status snapshot's phase assertion fired once, as listed below) | the present RTL, `scripts/four_state_sim.sh` in r27's `make reports` | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's own SRAM models in `rtl/macro_models/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact Python reference model and the test-signal generator |
| `tests/` | Model tests (`tests/model/`), the generated test vectors with their generator (`tests/cases/`), the unit benches of the status counters' limits (`tests/counters/`), the memory guard's bad inputs and the stepped route's test (`tests/route/`) and the bad-input tests of the own reports (`tests/scripts/`, `tests/scan/`, `tests/four_state/`) |
| `constraints/` | The SDC for the `func`, `shift` and flow modes |
| `flow/` | The flow's settings and Tcl scripts: synthesis, scan, floorplan, macros, pins, power grid, placement, clock tree |
| `scripts/` | The project's own reports (clock insertion and skew, hold ledger, cell flavours, multicycle hold, floorplan and scan check, scan shift and four-state simulations) and the layout pictures |
| `eco/` | Release 1.2's loss-counter ECO on release 1.1's database: its patch, make files and scripts (synthesis of the patched copy, cone copy, routing, proof and picture). They are outside the build and CI, since the change is now in the RTL, and run at commit 83bc0d5 |
| `signoff/` | The sign-off configuration of the block (`rxfe.toml`), release 1.2's ECO configuration (`rxfe_eco.toml`, with its generated frozen table, used at 83bc0d5 only), the settings they share, the specification's limits and the list of open items |
| `doc/` | Specification, interface, implementation plan, integration notes and design review |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of the project's machine: Yosys 0.69 with its built-in
SystemVerilog front end, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. No check that
`signoff` makes is copied or rewritten here.

Detailed routing is the flow's largest use of memory. The router routes
square regions in four checkerboard groups and keeps each finished region
until its batch is written back, so its memory follows the regions that it
holds at once, not its thread count. With its own regions of 7 gcells it
held a quarter of the die's regions at once and peaked at 47.8 to 48.97 GB
(runs r12 to r26), more than this
machine's 49.5 GB allow beside the system without swap. The flow therefore
routes in steps (`flow/route_steps.tcl`): the passes that rip up every net
use regions of `ROUTE_ALL_SIZE` gcells (14), the others keep the router's
table. Run r27 routed the block so to 0 violations on 8 threads without
swap, at a peak of 35.9 GB, and its ECO stage rerouted 334 nets so at a
peak of 29.7 GB (`runs/r27_route_memory.rst`). `make route`
and `make eco` stop before the router starts when memory and swap together
are under that peak and 4 GB of headroom (`make route-memory`), and
nothing else should run beside detailed routing. `make route` and the
flow's ECO stage route on `ROUTE_CORES` threads, pinned at 8.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three lanes at once, each with its own output folders and threads.
The flow lane takes the design through global and detailed placement on
`NUM_CORES` threads. Three checks then read the placed database side by
side: `signoff run --early`, `scripts/check_floorplan.tcl`, which holds it
to the floorplan and scan targets, and `tests/floorplan/bad_grid.sh`, which
shows that check's supply-layer item failing on three bad copies of the
database. The function lane runs the model tests, checks that the committed
vectors regenerate unchanged, runs `signoff run signoff/rxfe.toml --only
lock,design,bench,coverage,mutants` on `FUNCTION_JOBS` threads (default 4),
and shows `make route` stopping on bad memory figures
(`tests/route/memory_guard.sh`). The third lane is `make directed`. Every
step writes its output to `build/checks/STEP.log` and prints its time when
it ends. A failing lane leaves the others running, and `make ci` ends with
a table of the step times and its verdict.

CI aims at 20 minutes. One `.ci/run` from a clean clone of b0f2a21, with an
empty HOME and a bare PATH, at `NUM_CORES=8` on the otherwise idle project's
machine, took 1,223 seconds (20 minutes and 23 seconds for the whole script).
When the checks ran one after another they took 2,340 seconds (landing of
a15c31a). The flow lane sets the time:

| Lane | Steps, in seconds | Lane, in seconds |
|---|---|---|
| Flow | placement 1,084 (synthesis, floorplan and placement), then side by side the early sign-off run 139, the floorplan and scan check 120 and its bad copies 126 | about 1,223 |
| Function | model tests 9, vectors 10, the function checks about 530 on 4 threads (bench 94, coverage 98 and mutants 527 side by side, at 3c4d8c0 beside a flow run, not in a CI run), route memory guard under 1 | about 550 |
| Directed | timing loop 419, delay-line enables 229, CIC and NCO proofs 48, `DELAY` bounds 20, counters 6, FIFO reset 3, threshold families 1 (at 3c4d8c0's loop filter beside a flow run, not in a CI run); the stepped route's test 334 (in a `.ci/run` of 074e333 beside a flow run) | about 1,060 |

Other targets:

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | one stage each, redone only when its inputs' content changes |
| `make directed` | the directed tests and proofs (FIFO write-side reset, the status counters' limits, `DELAY` bounds, CIC and NCO proofs, timing loop with an extra stage, delay-line enables, threshold families, the stepped route), each with its bad inputs, logged into `build/checks` |
| `make route-memory` | the check that `make route` and `make eco` make before the router starts: memory and swap together (`MemTotal` plus `SwapTotal` in `/proc/meminfo`) must reach the router's 35.9 GB peak of run r27 (`ROUTE_PEAK_GB`, in kB over 10^6 as the run records count) and 4 GB of headroom (`ROUTE_HEADROOM_GB`) |
| `tests/route/memory_guard.sh` | shows `make route` reaching the router with this machine's 49.5 GB without swap and with 83.0 GB of memory and swap, and stopping before it on seven bad memory inputs (16.0 and 24.0 GB without swap among them), in a scratch copy whose flow is replaced by `echo`; `make ci` runs it |
| `tests/route/route_steps.sh` | routes the platform's gcd from its global route by the router's own loop and in steps with `ROUTE_ALL_SIZE=7` (equal DEFs) and 14 (no violation), reroutes every fifth net of it both ways as the ECO stage does (equal DEFs), and shows seven bad settings refused; `make directed` runs it |
| `make views`, `make views-commit` | the hand-off views from the routed database into `build/views`, and the committed ones into `views/` |
| `make grt` | the flow to global routing, to read overflow and slack before detailed routing |
| `make signoff` | the block from a clean checkout to GDS, then its views, `signoff run signoff/rxfe.toml` and the own reports, logged to `build/signoff/signoff.log`; with `RENEW=1`, the committed views and `runs/signoff.csv` are written from the run |
| `make reports` | the project's own reports on the final database, into `build/reports` |
| `make reports-bad-inputs` | shows each own report failing on a bad input |
| `tests/floorplan/bad_grid.sh` | shows the floorplan check's supply-layer item failing on three bad copies of the placed database (a 1.0 um M7 strap, M7 straps over a quarter of the core, a supply pin on M8); `make ci` runs it |
| `python3 tests/cases/gen_vectors.py` | regenerates the test vectors |
| `python3 tests/model/test_model.py` | the model tests |

`make signoff` from a clean checkout runs as one command at the default 8
threads. It builds the block to its final
stage, then writes the views, runs the sign-off command on 8 threads and
runs the own reports, each step logged to `build/signoff/signoff.log` with
its verdict and time. After a change that moves the layout, `make signoff
RENEW=1` also copies the views into `views/` before sign-off and runs it
with `--record`, which rewrites `runs/signoff.csv` from that run; both are
then committed with the change. The sign-off command writes the file even
when other checks fail, so a failing run's file is not committed. A sign-off run needs up to 20 GB, so it cannot go
beside a detailed route.

Release 1.2's loss-counter ECO (`eco/`) stays in the tree but is outside the
build and CI, since its change is now part of the RTL. Its make files and
scripts run at commit 83bc0d5, where `make signoff` rebuilds release 1.1 and
then the ECO on its database (about 4 h 50 min, runs r20 and r21). The
present `make signoff` signs off `rxfe` only, so `runs/signoff.csv` holds
only `rxfe`'s figures; release 1.2's figures for `rxfe-eco` stand in that
file at commit 9eb8221.

`NUM_CORES` sets the thread count of every flow stage (default 8), and
`ROUTE_CORES` that of detailed routing and the ECO (default 8).

## Known gaps

These were found by the sign-off command, the unit benches or by reading, and
are not closed:

- Detailed routing in steps (`flow/route_steps.tcl`) keeps the router's
  table but not two parts of its loop: the widening of later regions after
  an iteration in which a region was congested, a state that the router
  does not report, and routing every pass incrementally when a net is
  marked fixed, which the flow never does. On the platform's gcd the steps
  with the router's own size equal its loop (`tests/route/route_steps.sh`);
  on this block, r27's route in steps left 29,071, 5,500, 5,267, 106, 2,
  2 and 0 violations in seven iterations (r26's own loop: 45,611, 5,237,
  3,279, 68, 2, 2 and 0), and its memory peaked in the fourth, a pass over
  the violations' regions at the router's own size, not in the passes over
  every region; why that pass holds more was not read, so a layout that
  leaves more violations after those passes may need more than the 35.9 GB
  that the memory guard asks for. r27's ECO stage rerouted 334 nets in
  steps to 0 violations in five iterations at a peak of 29.7 GB (r26's ECO
  route of 655 nets with the router's own schedule: 47.8 GB).
- The flow's ECO stage (`flow/eco_*.tcl`) repairs with new wires unless
  `ECO_ROUTE_REPAIR=0`, and its routing step routes every kept wire that
  meets a pin off its access points with the changed nets, the step that
  `eco/eco_route.tcl` made for the loss-counter ECO. Those lines are written
  twice, in `flow/eco_route.tcl` and `eco/eco_route.tcl`, since `eco/` runs
  only at commit 83bc0d5.
- The tree step leaves SRAM clock pins ahead of its early-leaf delay, so on
  r23's tree banks 9, 10 and 11 sat 36 ps before the earliest register on
  the estimates (`runs/r23_release_1_3.rst`); on r24's tree no SRAM pin
  came before the earliest register. The ECO stage now delays any
  `clk_core` SRAM clock pin that arrives before the earliest register on the
  extracted block. A tree step that delays those pins with the leaves has
  not been written; it needs a new tree.
- Release 1.1's ECO printed a setup figure of about -4,000 ps after its
  threshold swaps, before it read the SPEF again (r15, r16 and r18). A replay
  of its sequence on r18's database gave -4,032.4 ps again, while
  `report_worst_slack`, `report_tns` and every register's `slack_max` read
  +5.62 ps and 0 at the same point, and no net lost its parasitics. The
  figure is a stale incremental worst-slack and total-slack result in the
  timer after `replace_cell` amid path queries, and the second reading of
  the SPEF forces a full update. The ECO judges only the figure after that
  reading, which equalled sign-off's.
- Release 1.2's `clk_core` tree reaches its earliest sinks up to 12 ps
  before the 250 ps floor, counted from an ideal edge at the clock pin
  (237.7 ps at SS on r18's timing models, registers from 244.9 ps). The
  earlier clock report counted the ports' `BUFx4_ASAP7_75t_R` driving cell
  and the 5% late derate into each sink and read 290.5 to 347.9 ps, which
  hid the miss. Run r27's layout meets the window (296.7 to
  345.7 ps at SS from the pin) with 4.3 ps to spare at the ceiling, and
  only because the ECO stage's clock step moved 33 registers off late
  leaves: routed, before the ECO, four registers stood over it (up to
  350.8 ps; r26: nine, up to 351.9 ps). The step moves a register only to
  an earlier leaf of its own clock source within 30 um; it cannot move a
  clock gate, an SRAM pin or a register whose whole gated branch is late,
  and r27 kept 16 registers that read 346.0 to 347.9 ps before the ECO,
  whose nearest leaf with the gain lay 32 to 93 um away. The tree step
  itself still builds a tree whose latest sinks land near the ceiling. `CTS_GATE_CLONES` in `flow/config.mk` still
  splits the matched filter's and frame sync's `u_clock_gate`, which since
  the back-half change clock only those units' first stages.
- Margins on release 1.2 (r19) are narrow. Setup is +0.04 ps at SS in func, on a
  matched-filter multiplier path whose launching register lies among the
  ECO's new cells (r18: +5.6 ps on the same path). Every stage of that path
  is 0.1 to 0.6 ps slower than in r18, because its nets and the `clk_core`
  trunk kept their wires and gained coupling capacitance from new or
  rerouted neighbours (up to 1.0 fF a net, `runs/r19_eco.rst`). Clock-pin slew is 58.7 ps of its 60 ps limit at TT, on a
  leaf net of the derotator whose name, driver and sinks are those of r17,
  where the worst pin read 47.9 ps elsewhere; the cause of the rise was not
  read. Hold is +4.4 ps at FF in shift. A new cell's input
  (`eco_sat_midamble_misses_cell23/B2`) has the worst data slew, 0.304 ns
  of 0.32 at SS.
- In release 1.2, the ECO's new cells for `FRAMES_DROPPED` and `MIDAMBLE_MISSES` lie along a
  line from x = 40 to 246 um (`runs/r19_eco_patch.png`), between the
  counters' registers and the sources of their enables, because each cell
  is aimed at the pins that it connects. Four repair buffers and two branch
  taps mend the slews that this gives on the estimates.
- `make signoff` has not been run from an empty build folder in one piece
  (`signoff/pending`, row `signoff_command`). The signed-off layout r27 was
  built from an empty build folder, in one checkout, by three makes over
  two sessions, each resuming from the stamps of the stages before it: `make grt` and `make route`, then `make eco` and `make
  signoff RENEW=1`. By r27's stage times the whole command takes about 7
  hours 10 minutes on this machine on 8 threads (to global route 1:45,
  detailed route 2:22, the ECO stage 1:22, then final stage, views,
  sign-off and own reports 1:42); it has not been timed in one piece.
- Margins on r27 are narrow. Hold is +5.6 ps at FF in shift, from the ADC
  bus input `adc_data[6]` to its capture register, and +8.9 ps at FF in
  func into an SRAM address pin; setup is +9.5 ps at SS in func, on a
  matched-filter multiplier path. Before the ECO stage the routed block
  missed setup by 6.0 ps on the CIC's `comb1[30]`, and the stage's 15
  threshold swaps and repair made up the difference.
- The ECO's last step gives every port net its port's name (r14: 9 nets),
  a safety net for databases placed before the placement hook's fix of the
  scan output buffering. r14's full sign-off ran on a database that went
  through both, and its `equiv`, `structure`, `rtl` and `gatesim` checks
  passed; no database placed before the fix has been through it since.
- CI takes 20 minutes and 23 seconds on an idle machine (see Use), just over
  the 20 minutes it aims at. Synthesis and placement alone take 18 of them
  on 8 threads, and every other check already runs beside them or reads
  their database side by side.

- Three mutants of the sign-off mutation runs survive on the present RTL
  (29 of 30 in all, 18 of 20 in control logic). The first is the shadow
  registers' load in the first cycle of a core reset (also at 6f3125d and
  in r19).
  It is not equivalent, since a `TIMING_STEP` read early in a core reset
  after an uncommitted `TIMING_RATE` write returns the old rate one cycle
  longer, but the specification leaves that read undefined (Resets), so no
  test judges it. The RTL shows an uncommitted `TIMING_RATE` in
  `TIMING_STEP` during a core reset, while the interface document says that
  configuration takes effect only on commit or as the core leaves reset.
  The other two hold a back-half register's `if (valid)` at 1, in the
  matched filter's interpolant history (`rxfe_matched_filter.sv`) and the
  Gardner detector's held midpoint (`rxfe_gardner.sv`). Each of those
  registers is clocked through a gate enabled by that same valid (or the
  clear, which takes the branch before it), so the condition can differ
  only while `scan_en` holds the gates open, which never happens in
  functional mode and which no test drives on the RTL. They are equivalent
  in every specified operation, and no test can catch them.
- The delay line's enable check sees only an edge on which both macros are
  enabled. A stray enable of one macro while the other is idle is not seen.
- The timing loop's latency is checked by an assertion inside timing
  recovery, which requires every update exactly 19 cycles after its pair's
  token, and by the bench's count of 20 beats a step. Both reach inside the
  block, so they run only in the RTL build of `tests/timing_loop/run.sh`
  (with `--assert`) and not in sign-off's benches. A copy with one extra
  loop stage fails the assertion.
- With random power-up state the snapshot's phase assertion can fire once
  before the `clk_cfg` reset reaches its toggle register (seen in 1 of 5 seeds
  of a unit bench). The sign-off benches start from a reset.
- The FIFO's write-side reset test (`tests/fifo`) drives the FIFO's
  synchronised reset, not `adc_rst_n` through its pin synchroniser, and runs
  without delays, so it checks the stated hold but cannot show the hazard
  that the hold protects against. Its checks for a word that was never
  written and its watchdog have not been seen to fail.
- The write-mask polarity of the register-file macro is not given by its views.
  The wrapper ties the mask to all ones, and the model writes bits whose mask
  bit is 1.
- The pilot path's CIC is still the worst setup path at global route
  (-26.7 ps, r10, `u_cic/g_component[0].partial[30]`), after its block sum
  was split at the freeze.
- `tests/equiv/run_equiv.py` proves the restructured NCO and CIC equal to
  those of run r06 (commit 724ab0e). The CIC's induction step runs on z3
  through the script's own flattening of Yosys's SMT-LIB output, in 17 cases
  (459 of 459 step problems proven), and rests on that flattening being
  right; it stops on any item it does not recognise, and the mutant still
  fails. The CIC proof also replaces the clock gate by a stand-in that clocks
  every cycle, which holds because every CIC flop sits behind that one gate.
- Sign-off's `rtl` check matches every register of the synthesized netlist
  since a71fdea, with 110 points left undecided after 64 random runs of
  20,000 cycles and 54 RTL product bits without a partner, whose only loads
  were dropped low product bits. On r12's routed netlist it found 21
  registers differing, caused by the scan output naming fault; on r14's it
  passed every item.
- The grid was sized with OpenROAD's solver on a placed database and r06's
  cell powers; the figure in the targets is sign-off's `ir` check on r14's
  routed block.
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
  is a variable, since Icarus 13 rejects unpacked array parameters, and a
  copy of the timing NCO that copies its held steps one slot at a time,
  since Icarus 13 rejects the assignment of a whole unpacked array. The status
  snapshot's phase assertion fires once in that run, before the `clk_cfg`
  reset reaches its toggle register (the known gap above).
- The scan shift simulation uses the kit's RVT cell models for every
  flavour, with no timing, and compares 128 or 129 bits of each chain.
