Topminnow-RXFE release notes
============================

Release 1.0
-----------

**State: not released.** Release 1.0 is the block signed off by
``signoff run signoff/rxfe.toml --release`` with the verdict SIGNOFF PASS.
That verdict has not been reached, so nothing here is released as signed
off, and the ``--release`` run was not made (sign-off's release bars allow
no open item, and the pending list has open items).

Candidate of record
~~~~~~~~~~~~~~~~~~~

The latest run through sign-off is r16 (``runs/r16_lone_sink.rst``): the
placement that a clean clone repeats exactly, through the tree, routing and
threshold-swap ECO of 4388ca9. Sign-off's first run on it passed every item
(setup +5.3 ps, hold +5.9 ps, clock-pin slew 47.0 ps at TT, no data slew
pin over, IR drop 1.36%, DRC, LVS, routing, equivalence and gate-level
checks) and failed only on three pending rows that its build still carried.
A second full run with the head's pending list said SIGNOFF PASS (29 checks
passed; ``lock`` not applicable in that build folder).
Its figures are in ``runs/signoff.csv``. r16 is not a complete run from a
clean checkout of one commit, which release 1.0 needs. Run r17
(``runs/r17_clean_to_grt.rst``), a clean clone of e08bb56, has reached
global route.

What the candidate contains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The frozen RTL (from 060f3ef) with its bit-exact model, the top-level
  bench, the directed tests and proofs.
- The constraints of the ``func`` and ``shift`` modes and the flow mode.
- The flow from RTL to a filled, routed GDS (``make final``), its scripted
  ECO stage (``make eco``) and the hand-off views (``make views``): the
  layout, a LEF abstract, Liberty models at SS, TT and FF, the netlists with
  and without supplies, the SPEF, the constraints of each mode and the scan
  description. The LEF, the Liberty models, the mode constraints and the
  scan description are committed under ``views/`` (``make views-commit``),
  where sign-off's ``rebuilt`` check compares each with the view rebuilt
  from the routed database. The committed ones come from r16 after its
  threshold-swap ECO, on which ``rebuilt`` passed 7 of 7 items.
- The project's own reports (``make reports``): clock insertion and skew,
  hold ledger, cell flavours, multicycle hold, power split, floorplan and
  scan, scan shift and the four-state reset run.

What is open
~~~~~~~~~~~~

Every open item is a row of ``signoff/pending``; none is a sign-off check.
On r16 the project's clock report read ``clk_core`` at 316.9 to 384.7 ps at
SS against the 250 to 350 ps window, measured with the constraints' 5% late
derate and the ports' driving cell (the hand-off Liberty model of the same
database gives 263.0 to 341.1 ps), and ``scan_clk``'s spread in shift at
88.9 ps (limit 80). b302413 addresses the spread and has reached global
route in r17. The window has no fix after three attempts. No ``--release``
run and no complete run from a clean checkout have been made.

Changes since the first routed pass (run r06)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: the CIC block sum and the NCO's odd phase are split over earlier
  beats (060f3ef), with no change in the timing of any output; the RTL is
  frozen from there. Register names and state encodings are kept through
  synthesis (a71fdea), so that sign-off's ``rtl`` check matches every
  register.
- Constraints: ``clk_cfg`` and ``clk_core`` paths take 60 ps of setup
  uncertainty both ways (3cd417d); the SRAM checks are derated with their
  delays; the scan ports' func paths are bounded per clock pair (d082244).
- Floorplan: the frozen outline as fixed numbers (8a189e4); the north bank
  row mirrored and both bank rows 6.48 um inside the core edge (bfb2e20),
  so that global route's repair finds rows beyond the banks; the wrapper
  that widened that step's legalization window is gone (42ee8d9).
- Power grid: M7 straps, M8 and M9 rebuilt, and no M5 to M8 via stacks
  (12a3754), to remove the deck's M6 width and V7 enclosure markers.
- Clock trees: SLVT root muxes and clock gates, the SRAM clock pins on
  buffers of their own, ``clk_cfg`` padded to ``clk_core``, ``scan_clk``
  delayed ahead of the ``adc_dclk`` mux (1ac451b, 89a3a5c).
- Scan: chains ordered by clock-tree leaf after the tree (bb60c76), with the
  scan ports' buffers kept through the reorder (3c1b872) and every port's
  net named after its port (b803c47).
- Closure: a scripted ECO stage on the routed, extracted block (99fe0db,
  59b0917), which repairs slew, setup and hold, legalizes only what it
  changed and routes the changed nets (50ac3e8 for its access check). Its
  router stopped with DRT-1231 on every run of this block, so by default it
  makes threshold swaps only and keeps every wire (bbb3d80).
- Clock-pin and data slew: slow clock leaves split in two and lone sinks
  given a buffer (0d9864f, 4388ca9); slew repaired 30% inside the limit
  after global routing (0d9864f); the ``clk_cfg`` pad stops 30 ps short of
  ``clk_core`` on the estimates (0d9864f).
- Hold: the scan inputs get 25 ps of margin in the tree's repair (4388ca9).
- Hand-off: the view scripts (0ae1aeb) and the ``[[rebuilt]]`` entries
  (bec965e).
