Release 1.1: a spare plan, and the outright-first rule as a metal-only ECO
==========================================================================

Release 1.1 changes the engine's placement and repair (base revision 1.1) and replaces the ECO
stage that placed new cells with one that only rewires spares (ECO revision 1.1). The RTL, the
constraints and the top's flow are those of release 1.0.1; the top changes only by the engine
views that it places. Figures named "flow" are the layout flow's own (its extraction and timer, at
the slow corner); the others are sign-off's.

Spare plan (base 1.1)
---------------------

The specification's floorplan section ("Spare cells") gives the plan and its reasons. In short:
an island at the centre of each level stage's compare gates (levels 0 to 5, bid and ask), an island
at the centre of each flop level's price-bit selections, all spares SLVT, no spare flops, and 80 ps
of margin on the paths through the comparators' lowest-bit pins while setup is repaired.
``scripts/spare_plan.py`` takes the numbers from the cell-adding ECO of release 1.0 (the build
folder of the 1.0.1 release runs) and writes ``flow/engine/spare_plan.tcl``; the placement stage
adds a spare of each kind of a selection's gates for each gate, from the netlist.

Positions, found by the placement stage in the repaired netlist of the final base (its log), and
the spares of each island (``make checks-eco``, check-eco-cells, which lists each island's kinds):

.. list-table::
   :header-rows: 1

   * - Island
     - Centre (um)
     - Found from
     - Spares
   * - bid_level0 / ask_level0
     - (76.6, 56.2) / (88.1, 55.4)
     - 21 / 19 compare gates
     - 66 / 66
   * - bid_level1 / ask_level1
     - (65.8, 40.7) / (98.6, 37.3)
     - 60 / 60
     - 78 / 78
   * - bid_level2 / ask_level2
     - (40.0, 38.5) / (123.0, 35.1)
     - 64 / 57
     - 78 / 78
   * - bid_level3 / ask_level3
     - (24.4, 40.5) / (138.8, 40.2)
     - 53 / 54
     - 92 / 92
   * - bid_level4 / ask_level4
     - (24.6, 57.7) / (140.0, 57.7)
     - 57 / 53
     - 90 / 90
   * - bid_level5 / ask_level5
     - (22.6, 77.5) / (143.1, 77.7)
     - 54 / 51
     - 95 / 95
   * - bid_select0 / ask_select0
     - (73.2, 58.6) / (86.1, 64.6)
     - 7 / 7 selection gates
     - 63 / 63
   * - bid_select1 / ask_select1
     - (69.6, 45.6) / (105.3, 38.1)
     - 16 / 16
     - 87 / 87
   * - bid_select2 / ask_select2
     - (35.0, 48.6) / (127.0, 26.4)
     - 34 / 36
     - 125 / 127

Kinds, in every compare island: AO31x2 and OA31x2 (4 to 7), AO21, OA21, AOI21, OAI21 and INVx1
(2 to 10, from the 1.0 ECO's need with half again), and two each of AO21x1/x2, AO22x1/x2, OA21x2,
AOI21x1, OAI21x1, AOI22x1, NAND2x1/x2, NOR2x1/x2, XNOR2x1/x2, INVx1/x2, AND2x2/x4, OR2x2/x4,
BUFx2/x4, AND3x1, NAND3x1, OR3x1 and NOR3x1; at the memory levels also AO32x2 (5) and INVx2 (7). In
the selection islands: OA332x2 (12 to 33), OA222x2 (4 to 15), AND5x2 (6 to 9), AND4x2 (4 to 7),
OA211x2, OA21x2, AO22x2, INVx2, NAND2x2, OA331x2 at level 2, and the simple and rebuilt kinds. The picture ``doc/engine_spares.png`` shows them on the
routed base (red: compare islands, blue: selection islands).

Area: 1,550 spares, 203.2 um2 of cells. Starting utilization: 61.8% of the 17,438 um2 core for the
synthesized cells and macros (unchanged), 63.0% with the spares, against the 62% target (within 2
points in the floorplan check and check-targets); the outline stays 164.43 x 109.62 um. Placed
utilization rose from 70.3% (1.0.1) to 71.5%, and 74.9% after routing (flow).

How the plan was reached
~~~~~~~~~~~~~~~~~~~~~~~~

The trial before this release (``runs/spare-trial.rst``) missed the compare paths by 24 to 33 ps.
Each change below was judged on the base's global route with ``make eco-judge``, which connects
the spares and routes them globally (flow estimate), before any detailed routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result
   * - j1
     - hold the flags that the compares read to their price bits (a path delay to the flags'
       drivers)
     - dropped: a flag's selection is 150 ps deeper than its price bit's (OA332, AND4, OA211,
       INV, AO32 of the RVT flavour), which repair could not mend (-157 ps at placement), and a
       path delay to an internal pin cuts every other path through it
   * - j2
     - 40 ps of compare margin at the flop levels; selection islands
     - ECO stopped: no compare gates for bid R3 against L3, since repair had rebuilt the bit 1
       selection and the comparator into one AO221
   * - j3, j4
     - repair keeps the logic after placement (global route, then the clock tree's repair too)
     - every compare found; stopped as a copy needed NOR3x1, which no island held
   * - j5
     - OR3 and NOR3 in every island
     - compare paths +29.2 ps before, -35.9 ps after; worst at bid level 5, from the write bypass,
       which the memories' derate does not cover
   * - j6
     - compare margin at every level
     - +58.7 before, +4.6 ps after (bid level 2)
   * - j7
     - 60 ps margin, four of each wide select in the selection islands
     - stopped: a copy needed AOI211x1
   * - j8
     - islands placed after the placement's repair, with a spare of each kind of the selection's
       gates for each gate
     - +82.4 before, +5.5 ps after (bid level 1: a copy and two inverters in series)
   * - j8b
     - the ECO reads an inverter's input in place of adding a second inverter
     - +82.4 before, +16.4 ps after
   * - j9
     - 80 ps margin
     - +95.9 before, +36.1 ps after; worst path of the engine -1.4 ps (estimate), a base
       selection path whose select buffer the copies load

Step j9 is the release's flow. Its detailed route and the ECO at the final stage follow.

Base 1.1 and the metal-only ECO, flow
-------------------------------------

Base (flow, 6_final): setup +20.7 ps, hold +9.0 ps, 13,062.8 um2, 55,504 instances; the compare
paths (all 71 pins that the ECO moves) at least +99.1 ps. Release 1.0.1's base had +31.6 / +8.4 ps
and compare paths at +52.3 ps.

ECO (flow, ``make engine-eco``): the patch has 243 cells, 161 of them copies of price-bit
selections, and moves 71 comparator pins. Every cell took a spare of its kind in its own level's
islands; no cell was added, removed, resized or moved, fill included; the router left no violation.
Setup +18.1 ps, hold +8.7 ps. Spares taken by level (both pipelines, compare and selection
islands): level 0 19, level 1 47, level 2 85, level 3 30, level 4 29, level 5 33; 243 of 1,550.

Compare paths by level stage, flow extraction, ECO (base 1.1):

.. list-table::
   :header-rows: 1

   * - Level
     - Bid
     - Ask
   * - 0
     - +58.5 (+130.5) ps
     - +83.8 (+120.1) ps
   * - 1
     - +37.8 (+116.3)
     - +66.5 (+116.8)
   * - 2
     - +40.4 (+111.8)
     - +55.5 (+99.1)
   * - 3
     - +77.6 (+121.5)
     - +89.7 (+124.9)
   * - 4
     - +71.9 (+127.1)
     - +61.3 (+117.6)
   * - 5
     - +77.6 (+123.1)
     - +75.3 (+112.2)

Every level closed with spares alone; no level is listed as unclosable.

Sign-off of the layouts of 92bfde3
----------------------------------

The flow of 92bfde3 (the design of the release commit; later commits change only checks, pictures
and documents) built all four levels in the working checkout. On those layouts, with --record:

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Verdict
     - Setup / hold
     - Other figures
   * - engine-so11
     - ``signoff/engine.toml``, whole
     - SIGNOFF PASS (28 passed)
     - +27.6 / +9.0 ps
     - drop 0.88%, 100.5 mW, mutants 86.7% and 90% in control
   * - engine-eco-so11
     - ``signoff/engine_eco.toml``, whole
     - SIGNOFF PASS (29 passed)
     - +27.0 / +8.7 ps
     - frozen with base_layers: 7 of 7 items; cells added, removed, resized and moved 0
       (eco_cell_changes 0); drop 0.88%; 100.5 mW
   * - sorter-so11r
     - ``signoff/sorter.toml``: bench, placement, size, routing, power, timing, goals
     - SIGNOFF PARTIAL (14 passed)
     - +39.5 / +9.8 ps
     - 606.5 mW
   * - sorter-eco-so11r
     - ``signoff/sorter_eco.toml``, the same groups
     - SIGNOFF FAIL: goals, alone, since the goal on the ECO top's cells needs frozen's figures,
       which this partial run left out
     - +39.5 / +9.8 ps
     - 606.6 mW

These runs wrote ``runs/signoff.csv`` (the tops' bench figures are unchanged, as the RTL and bench
are). Against release 1.0.1: the base engine's setup fell from +40.8 to +27.6 ps, on a path outside
the compares, while the ECO engine's rose from +12.9 to +27.0 ps; hold is +9.0 and +8.7 ps (at least
5 ps kept); engine power rose from 99.2 to 100.5 mW (the spares' leakage and the margin's stronger
cells), the top's from 598.9 to 606.5 mW.

Loop paths at SS on sign-off's extraction (``make loop-paths`` on each run's database):

.. list-table::
   :header-rows: 1

   * - Run
     - Loop from the node memories' read data
     - Compare paths, memory levels
     - Compare paths from row and token prices, flop levels
     - Whole engine
   * - engine-so6 (base 1.0)
     - at least +75.3 ps
     - at least +75.3 ps
     - at least +187.5 ps
     - +40.8 ps
   * - engine-eco-so4 (ECO 1.0, cells added)
     - at least +42.0 ps
     - at least +44.8 ps
     - at least +147.3 ps
     - +12.9 ps
   * - engine-so11 (base 1.1)
     - at least +74.8 ps
     - at least +74.8 ps
     - at least +175.9 ps
     - +27.6 ps
   * - engine-eco-so11 (ECO 1.1, metal-only)
     - at least +69.4 ps
     - at least +73.9 ps
     - at least +169.2 ps
     - +27.0 ps

The script's flop-level groups start at the rows' and tokens' price bits; the ECO's copied flag
selections start at the flags' registers and the selects, so the flow's per-stage figures above
(at least +37.8 ps, at bid level 1) are the ones for them, and sign-off's whole-engine slack of
+27.0 ps bounds every path. The loop stays in one cycle at SS with OCV and uncertainty, and the
latency stays 13 cycles (bench of both tops).

Release runs
------------

Release 1.1 is commit 49e666a. On a clean clone of it in a folder beside the lock, with ``build/`` a
link to a new, empty folder, ``make signoff SIGNOFF_FLAGS=--release`` ran from 19:10 to 21:22
(2 h 11 min) and exited 0: synthesis and layout of all four levels to GDS, their views and the
hand-off, the engines' sign-off side by side, the tops', then the project's checks on both
revisions. The lock and the record were compared in every run, and every figure lay within the
record. The final DEF of each of the four levels (without its header), the base engine's slow and
the ECO engine's fast Liberty view equal those of the working checkout's build, whose runs wrote
the record; the other views were not compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup / hold
     - Other figures
   * - engine-rel11
     - ``signoff/engine.toml``
     - SIGNOFF PASS (29 passed)
     - +27.6 / +9.0 ps
     - drop 0.88%, 100.5 mW, mutants 86.7% and 90% in control
   * - engine-eco-rel11
     - ``signoff/engine_eco.toml``
     - SIGNOFF PASS (30 passed)
     - +27.0 / +8.7 ps
     - frozen (base layers, placement, ports, pins, pin order, outline, clock tree) 7 of 7;
       0 cells added, removed, resized or moved; drop 0.88%; 100.5 mW; mutants 86.7% and 90%
   * - sorter-rel11
     - ``signoff/sorter.toml``
     - SIGNOFF PASS (30 passed)
     - +39.5 / +9.8 ps
     - drop 1.34%, 606.5 mW, mutants 93.3% and 90%
   * - sorter-eco-rel11
     - ``signoff/sorter_eco.toml``
     - SIGNOFF PASS (31 passed)
     - +39.5 / +9.8 ps
     - 0 cells added, resized or removed at the top; drop 1.34%; 606.6 mW; mutants 93.3% and 80%

The project's checks of the same run (``make checks``, ``make checks-eco``): scan shift through all
65 chains (longest 1,248 flops) on both revisions; the four-state reset simulation; flat timing
across the hierarchy on sign-off's netlists and extraction, setup +25.9 ps (base) and +24.7 ps (ECO)
at SS, hold +21.7, +13.9 and +9.0 ps (base) and +21.7, +13.9 and +8.7 ps (ECO) at SS, TT and FF;
check-targets (SLVT 20.4% of the engine, 20.0% of the sorter with six engines; starting utilization
61.8%, 63.0% with the spares); check-eco-cells (0 cells changed at both levels, 243 spares taken of
at most 300; its two bad inputs failed: one moved cell, 301 spares taken); each check's bad cases
failed as they must.

CI
--

``.ci/run`` on a clean clone of 49e666a with an empty HOME: exit 0 in 3,276 s, run at low priority
beside the release runs.

Open
----

- The plan is proved by one change. A later change whose copies need a kind that an island lacks
  takes the nearest spare anywhere, which the ECO stage reports; none did in 1.1.
- The copies load the selects' buffers: on the global route's estimate of the routed ECO one base
  selection path read -5.4 ps before extraction; extracted, the engine met with +18.1 ps (flow) and
  +27.0 ps (sign-off).
- ``place_spare_island`` counts an island's rows from its cell list as a dictionary, so where the
  selection's kinds add a master that the plan also names, the island's first rows start a row or
  so off its centre before legalization. The islands were legalized where the picture shows them;
  no fix was made, since it would move the released layout.
- The compare margin is the flow's own path delay; it is cleared after each repair and never
  written into a hand-off or sign-off SDC (the written SDCs are made from the constraints alone).

Excerpts
--------

Generated by ``scripts/report_excerpt.py`` from each release run's ``report.json``: the verdict,
the lines of frozen, goals and record, and the key figures.

.. code-block:: text

   engine-rel11: signoff 1.6d, engine, release=True: PASS
     PASS  goals        2 of 2 items passed
     PASS  record       22 of 22 items passed
     figures: setup_slack_ns=0.027603 hold_slack_ns=0.009009 power_mw=100.455 ir_drop_pct=0.876 mutants_percent=86.6667 control_mutants_percent=90 lines_percent=100 branches_percent=100 die_area_um2=18024.8 synth_cells=42612 drc_violations=0 bench_latency_cycles=13 bench_lane_accept_pct=100

   engine-eco-rel11: signoff 1.6d, engine_eco, release=True: PASS
     PASS  frozen       7 of 7 items passed
     PASS  goals        3 of 3 items passed
     PASS  record       23 of 23 items passed
     figures: setup_slack_ns=0.027 hold_slack_ns=0.008716 power_mw=100.473 ir_drop_pct=0.876 mutants_percent=86.6667 control_mutants_percent=90 lines_percent=100 branches_percent=100 eco_cell_changes=0 cells_added=0 cells_resized=0 cells_moved=0 cells_removed=0 die_area_um2=18024.8 synth_cells=43241 drc_violations=0 bench_latency_cycles=13 bench_lane_accept_pct=100

   sorter-rel11: signoff 1.6d, sorter, release=True: PASS
     PASS  goals        5 of 5 items passed
     PASS  record       22 of 22 items passed
     figures: setup_slack_ns=0.039457 hold_slack_ns=0.009827 power_mw=606.516 ir_drop_pct=1.33943 mutants_percent=93.3333 control_mutants_percent=90 lines_percent=100 branches_percent=100 die_area_um2=130607 synth_cells=4553 drc_violations=0 bench_latency_cycles=13 bench_lane_accept_pct=100

   sorter-eco-rel11: signoff 1.6d, sorter_eco, release=True: PASS
     PASS  frozen       4 of 4 items passed
     PASS  goals        6 of 6 items passed
     PASS  record       23 of 23 items passed
     figures: setup_slack_ns=0.039457 hold_slack_ns=0.009827 power_mw=606.633 ir_drop_pct=1.33971 mutants_percent=93.3333 control_mutants_percent=80 lines_percent=100 branches_percent=100 cells_added=0 cells_resized=0 cells_removed=0 eco_top_cells=0 die_area_um2=130607 synth_cells=4553 drc_violations=0 bench_latency_cycles=13 bench_lane_accept_pct=100

