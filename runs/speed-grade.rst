Speed grade 1.25 GHz (release 1.3)
==================================

The chip's faster grade clocks the core at 800 ps, against 853 ps before. At the same 13 cycles the
event-to-update latency falls from 11.09 ns to 10.40 ns. Every other limit stays as it was: 25 ps
of setup and 8 ps of hold uncertainty, 5% OCV, the port budgets in ns (events 340 ps in, updates
430 ps out, the engine's ports 350 ps), the power goals, and every cycle at the ports. This record
gives release 1.2's layouts timed at 800 ps, the cause of each class of miss, the RTL and layout
changes that closed them, and the figures after.

Release 1.2 at 800 ps
---------------------

We timed release 1.2's routed layouts (a clone of 1167e36 with its release build) with the 800 ps
limits and SDC, one ``signoff run --only timing`` a level, each in its own folder, and ran the flat
check (``make check-flat-timing``) on the same extraction. Setup at SS in functional mode:

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Setup WNS (ps)
     - Failing endpoints
     - Hold WNS (ps)
   * - engine (engine-1.2-at-800)
     - -15.9
     - 27 of 26,309
     - not read
   * - ECO engine (engine-eco-1.2-at-800)
     - -15.2
     - 30 of 26,309
     - not read
   * - sorter (sorter-1.2-at-800)
     - -20.5
     - 30 of 2,655
     - +12.6
   * - flat, SS and FF (check-flat-1.2-at-800)
     - -26.4
     - 276 and more
     - +22.9 (SS), +8.6 (FF)

The paths by class come from ``scripts/path_dump.tcl`` (every endpoint under 100 ps of slack at
SS, from each run's layout and extraction) and ``scripts/path_classes.py --rst``, which generated
the tables below. The dumps of these runs round slack to 0.1 ps, so a path at -0.04 ps counts as
met here.

Engine (engine-1.2-at-800):

.. include:: speed-grade/before-engine.rst

Sorter (sorter-1.2-at-800):

.. include:: speed-grade/before-sorter.rst

ECO engine (engine-eco-1.2-at-800):

.. include:: speed-grade/before-engine-eco.rst

Flat (check-flat-1.2-at-800, func at SS):

.. include:: speed-grade/before-flat.rst

Causes:

- Entry lookup (engine): logic depth. The newest move reports were compared with the floor by a
  5-bit sequence subtraction, then ranked among twelve reports, then ranked against the flop
  levels and the tables, some 20 gates into the issued register, which release 1.2 already
  clocked 55 ps late. The next lookup's compares hung on ``issue`` through ``waiting_free``.
- Entry queue (engine): logic depth. The FIFO's head register took its next value through the
  pop decision and the count.
- Lanes (sorter): port budget and hold padding. ``ev*_valid`` reached 130 data registers' enables
  through four gates, and six hold buffers (about 180 ps at SS) stood on the same path, placed
  there for the 25 ps of extra input hold that the flow gave the ports.
- Update lanes (sorter): port budget. ``up*_ready`` reached the east output registers' enables
  through the pop and head-free logic.
- Merge (sorter): wire and fanout. A stage's ready crosses a column into the previous stage's
  load enables.
- Dispatch (sorter): logic depth, 14 gates from a lane head into the credit counters.
- Flat: the entry lookup is about 10 ps worse than in the engine alone, and the update outputs
  60 ps worse than at the top alone, because the flat check takes the port budgets from a register
  inside an engine, whose clock shares little of the top's tree with the east registers.

The loop was not among the misses. From the node memories' read data it kept +47.5 ps in the base
(``make loop-paths`` on engine-1.2-at-800, bid level 4) and +20.3 ps in the ECO revision
(engine-eco-1.2-at-800's path classes).

RTL restructuring
-----------------

Both restructurings leave every register's value the same in every cycle, so every port is as in
release 1.2. ``make grade-compare`` (scripts/grade.mk) checks that: the engine of the current RTL
beside release 1.2's in eight runs of 2,000,000 cycles (mixed, workload, burst and stall traffic,
zero and random start states, fixed and random core resets), and the sorter beside release 1.2's
in twelve runs of 400,000 cycles (workload, burst, stall and random traffic, fixed, random and
dense resets, zero and random starts). Every output is compared in every cycle. Its two bad inputs
(the loop's compare inverted in the engine, a lane buffer's head taking the input while the second
entry is held) fail it.

- Entry lookup (commit bf76d39). The floor is compared by age: a report from level L belongs to the
  operation issued L + 1 cycles earlier, and a delete found in ``issued_deletes[j]`` was issued j
  cycles earlier, so "younger than the floor" is a few match bits that the floor search makes
  anyway. The instrument that each level reports next is known a cycle ahead and is compared then.
  The head and the waiting event each get their floor and older-report matches, and
  ``waiting_free`` selects at the registers. The FIFO's head and a copy for the lookup take their
  next values for both pop outcomes. Assertions hold each fact that the equivalence rests on
  (``report_age``, ``issue_gap``, ``lookup_candidate``, ``lookup_copy``, and the FIFO's copies).
- Late selects (commit ae42bf4). The lane buffers, merge stages and the engine's update register
  find each register's next value for every value of their late valid and ready, and the late
  input selects it beside the registers (the specification's Late selects).

One reviewer with no part in either worked the cases of the design review's rows R13-1 to R13-10
(issue gap of two, a delete meeting a pending table write, reset in mid-traffic, shift mode, the
buffers' push, pop and stall cases). R13-1 found that the late selects' candidates, computed by
continuous assignments of functions that read module signals, would not be evaluated again in a
simulator that follows IEEE 1800; they are now in ``always_comb`` (commit a4a878e), and
``make grade-compare`` passed again. R13-8 strengthened ``report_age``.

Layout runs
-----------

Runs on the working build of main, engine and sorter flow at 8 threads (the layouts repeat
exactly at 4 threads too), sign-off ``--only timing`` in folders of their own. Figures at SS,
functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - engine-13a
     - RTL of 1.2, the flow at 800 ps
     - sign-off slack passed at every corner, with the 55 ps skew on ``issued``
   * - sorter-13a, 13b
     - the flow at 800 ps; then a first lane buffer change
     - stopped at global route at -42 and -45 ps on ``ev*_valid`` and ``up*_ready`` paths; hold
       repair took them from -18 to -45 ps
   * - probes p1 to p4
     - sorter-13b's global route with 25 and 15 ps of extra input hold, 5 ps, or none
     - -41.8, +11.0 and +12.2 ps after repair: the extra hold cost the port paths about 50 ps
   * - sorter-13c, 13d
     - extra input hold 5 ps, outputs 60 ps tighter; then the late selects with kept candidates
     - -64 and -28 ps at global route on ``up*_ready`` paths, with 70 to 130 ps of hold buffers
   * - engine-13f
     - the restructured entry, no useful skew
     - sign-off: setup +20.8 ps, hold +8.8 ps
   * - sorter-13e, 13f
     - detailed routing allowed from -40 ps at global route
     - sorter-13f at sign-off: setup +9.1 ps, hold +8.4 ps (-30.3 ps at global route)
   * - check-flat-13f
     - flat check on engine-13f and sorter-13f
     - setup -18.7 ps at SS, 56 endpoints from ``up1_ready``. The flat check's reference register
       was clocked 40 ps after the top's, because the top's registers were balanced to the middle
       of the engines' earliest and latest arrival (246 ps), while the engines' 12,550 registers
       average 291 ps
   * - sorter-13g, check-flat-13g
     - the top balanced against the engines' own views, whose latest arrival lies at their mean
     - sign-off: setup +30.6 ps, hold +8.1 ps; flat: setup +20.5 ps, hold -14.0 ps (SS), -12.9 ps
       (TT), -11.5 ps (FF) from ``up*_ready``
   * - engine-eco-13h
     - the ECO stage on engine-13f
     - 260 spares, 0 cells added, removed, resized or moved; sign-off: setup +18.8 ps, hold +8.8 ps
   * - sorter-13h
     - 30 ps of extra hold on ``up*_ready``
     - sign-off setup -2.9 ps on ``up0_ready``
   * - sorter-13j, check-flat-13j
     - 15 ps of extra hold on ``up*_ready``
     - sign-off: setup +2.3 ps, hold +10.3 ps; flat: setup +18.2 ps, hold -2.6 ps at FF on one
       endpoint; the flow's own figure after routing -0.6 ps
   * - sorter-13k
     - 15 ps, and the east buffers with ``up*_ready`` selecting last after the valid
     - stopped at global route at -123.5 ps: every path from ``up*_ready`` is then as short, so
       hold repair padded the shared trunk
   * - sorter-14a, check-flat-14a
     - 5 ps of extra hold as in 13g; the top's tree balanced at the engines' register mean
       (next section)
     - sign-off: setup +27.2 ps, hold +11.6 ps; flat: setup +20.5 ps, hold +8.8 ps (inside an
       engine); ``up*_ready`` hold +28.6 ps at SS and +18.4 ps at FF

The candidate takes sorter-13g's settings (commit eab6427).

Where the ready inputs' margin goes. At SS the top's registers sit behind about 745 ps of clock
tree, so the 5% derates on the launch reference and the capturing register take some 75 ps of each
port path, for which sign-off gives no credit for the common tree. The top-alone reference and the
top's registers lie within about 15 ps of each other (probe of sorter-13d after global route). In
flat timing the reference register is inside an engine, and at FF the engines' cell-heavy trees
are faster against the top's wire-heavy tree, so that register is clocked about 40 ps before the
east registers. With the 430 ps budget now 53 ps closer to the capturing edge, the ready inputs
have about 0 ps between setup at the top and hold in flat timing. Closing it needs a shorter top
tree, or a tree whose corners track the engines', which this release did not try.

Flat hold at the ready inputs
-----------------------------

The paragraph above was wrong on one point. We measured the clock arrival of every register in
flat timing (the middle of early and late, as the port budgets take it) on sorter-13g with
engine-13f's parasitics, grouped by level:

.. list-table::
   :header-rows: 1

   * - Registers (sorter-13g)
     - SS (ps)
     - FF (ps)
   * - the top's 1,064
     - 614.8
     - 363.9
   * - the east output buffers (130)
     - 622.0
     - 369.4
   * - the engines' 74,916 (mean of the six)
     - 587.3
     - 344.9

The top's registers were 28 ps after the engines' mean at SS and 19 ps at FF, not at it. The tree
builder balances the top's registers against the latest arrival that the engine's views state, and
that is the engine's latest register, 26 ps after its mean: the registers behind the engine's clock
pin span 41 ps at SS, with the mean 245 ps and the latest 271 ps behind the pin. The top alone times
the ready inputs from its own registers' mean, and flat timing from the engines', so the ready
inputs met hold at the top and missed it flat by 11.5 to 14.0 ps. Run sorter-13f had balanced against the middle of the
engine's earliest and latest arrival and landed 22 ps before the engines' mean, which failed setup
flat on the same inputs.

The fix is in the top's clock tree stage (commit 6c321a9). The engine's view step now also writes
its registers' mean clock arrival at each corner (241.0 ps at SS, 136.4 ps at FF behind an ideal
edge), and the stage reads copies of the engine's views whose latest-arrival tables are moved so
that their zero-slew entry is that mean plus 18 ps. The tree builder's landing does not follow the
target one for one, since the padding it adds comes in whole buffers of about 20 ps at SS, so the
offset was set by measuring where the top's registers came to lie after the tree: with the engine's
own views 38 ps after the engines' mean at SS and 23 ps at FF, with +10 ps 16.5 and 13.2 ps, with
+18 ps 8.9 and 0.3 ps (trial trees on sorter-13g's placement). The stage reports the figure in
``4_clock.balance.txt``, from placement parasitics and the engine's mean behind an ideal edge. In
sorter-14a it gives::

   corner     top_ps    pins_ps  blocks_ps top_minus_ps
   slow        579.9      330.4      571.5        8.5
   fast        331.7      195.2      331.7        0.0

Flat timing on sorter-14a with engine-13f's parasitics then puts the top's registers at 573.6 ps
against 573.7 ps for all registers at SS, and 326.6 against 330.0 ps at FF, so the stage's figure
reads 8.6 ps late at SS and 3.4 ps at FF. The top and flat timing now take the port budgets from
nearly the same place.

.. list-table::
   :header-rows: 1

   * - Run
     - Top alone, setup / hold (ps)
     - Flat, ``up*_ready`` hold SS / FF (ps)
     - Flat, ``up*_ready`` setup SS (ps)
     - Flat check, setup / hold (ps)
   * - sorter-13g, check-flat-13g
     - +30.6 / +8.1
     - -14.0 / -11.5
     - over +20
     - +20.5 / -14.0
   * - sorter-14a, check-flat-14a
     - +27.2 / +11.6
     - +28.6 / +18.4
     - +23.7
     - +20.5 / +8.8

Sign-off ``--only timing`` of sorter-14a::

   figures: period_ns=0.8 setup_slack_ns=0.027169 hold_slack_ns=0.011603 timed_endpoints=5627 exceptions=12 excepted_endpoints=176 max_delays_ns=5.3
   SIGNOFF PARTIAL sorter (not signed off): 8 passed; not run: lock, design, bench, ...

The flat check (``make check-flat-timing`` on engine-13f and sorter-14a, and on engine-eco-13h
and sorter-14a for the ECO revision)::

   PASS func   SS  setup_wns_ps      20.5 setup_tns_ps         0.0 hold_wns_ps      21.3 hold_tns_ps         0.0
   PASS func   TT  setup_wns_ps     115.7 setup_tns_ps         0.0 hold_wns_ps      14.7 hold_tns_ps         0.0
   PASS func   FF  setup_wns_ps     158.9 setup_tns_ps         0.0 hold_wns_ps       8.8 hold_tns_ps         0.0
   ECO revision, func SS: setup 14.5, hold 21.3; FF: setup 159.6, hold 8.8; shift passes in both

The worst flat hold (+8.8 ps at FF) is now inside an engine, from ``u_entry.presence[750]`` to
``presence[946]``, as in the engine alone. The other port classes keep their margin flat: the event
inputs +63.6 / +34.3 ps of hold (SS / FF) and +30.2 ps of setup, the update outputs +83.6 / +33.4 ps
of hold and +71.5 ps of setup.

After
-----

Sign-off ``--only timing`` on the candidate's layouts (working build of main, runs engine-13f,
engine-eco-13h, sorter-13g) and the flat check (check-flat-13g):

Engine (engine-13f):

.. include:: speed-grade/after-engine.rst

ECO engine (engine-eco-13h):

.. include:: speed-grade/after-engine-eco.rst

Sorter (sorter-13g):

.. include:: speed-grade/after-sorter.rst

Flat (check-flat-13g, func at SS; every endpoint under 60 ps):

.. include:: speed-grade/after-flat.rst

Useful skew: none. Release 1.2 clocked the entry's ``issued`` register 55 ps late; with the
shorter lookup no register is skewed (commit a1ea4d9).

Loop
----

``make loop-paths`` on sign-off's extraction, worst group of each kind (ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock
     - From read data
     - Compares
   * - engine-rel12 (base, release 1.2)
     - 853 ps
     - +100.5
     - +100.5
   * - engine-eco-rel12 (ECO, release 1.2)
     - 853 ps
     - +73.3
     - +80.9
   * - engine-1.2-at-800 (base)
     - 800 ps
     - +47.5 (bid level 4)
     - +47.5
   * - engine-eco-1.2-at-800 (ECO)
     - 800 ps
     - +20.3 (bid level 3)
     - +27.9 (bid level 4)
   * - engine-13f (base, candidate)
     - 800 ps
     - +83.8 (ask level 5)
     - +83.8
   * - engine-eco-13h (ECO, candidate)
     - 800 ps
     - +53.4 (bid level 3)
     - +58.4 (bid level 3)

No stage of the loop is near zero. The flop levels' compares, which ``make loop-paths`` gives only
for the rows and tokens, are the engine's worst class at +20.8 ps (engine-13f, level 2's row
register) and +18.8 ps in the ECO revision.

Mutants
-------

The engine's mutant draw comes from each expression's text, so the restructured entry brought new
mutants. On the candidate's RTL the bench catches 25 of 30 (83.3%, at least 85%; run
engine-13-mut2), where release 1.2 caught 26. Three survivors are release 1.2's. Two are in the new
lookup: mutant 0 (the waiting event's slot compare against the older reports, bit 2 inverted) and
mutant 22 (a level's instrument match stuck at 1). Both change the ports. Close copies of them in
the RTL (the slot bit inverted in both of the waiting event's older-report compares; the instrument
match forced to 1 at every level and for both candidates, a wider change than the mutant's one
bit) fail the engine comparison with release 1.2 (``make grade-compare``'s engine bench): the first
at cycles 15,271 and 1,773 of mixed and workload traffic, the second at 23,010 and 1,353. The bench, the model and the case files are locked for this
release, so no better test can be added, and the design is not changed to remove a survivor. The
equivalence proofs with four times the time-out (``patience = 4``, engine-13-mut-p4) decided none.
The sorter (90% and 90% in control logic, run sorter-13-rtl) and the ECO engine (86.7% and 90%,
run engine-eco-13-mut) pass their draws.

The rule for a survivor is a better test, so we added one beside the locked bench: the engine bench
(the verification notes, section Engine bench), which drives one engine alone with traffic aimed at
the lookup's matches by slot and instrument. With it the draw catches 27 of 30 (90%) and 18 of 20
in control logic (run engine-14-mut), survivor 0 in ``+test=probe +seed=3`` and survivor 22 in
``+test=lookup +seed=2``. It is an extra bench of the engine's sign-off configuration, which a
``--release`` run does not count. At a release the engine's draw stays at the sorter bench's 25 of
30, so the grade misses that bar, and release 1.2 stays the released design.

Candidate run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 48e55fa, beside the lock, with an empty
build folder (runs engine-c14, engine-eco-c14, sorter-c14, sorter-eco-c14). The layouts equal the
working build's: engine-13f's engine and sorter-14a's top. Verdicts::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sorter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sorter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - Power (mW)
     - Static drop
     - Mutants, all / control
   * - engine
     - +20.8 / +8.8
     - 42.6
     - 0.29%
     - 90% / 90% (with the engine bench)
   * - engine_eco
     - +18.8 / +8.8
     - 42.6
     - 0.29%
     - 86.7% / 90%
   * - sorter
     - +27.2 / +11.6
     - 259.7
     - 0.62%
     - 90% / 90%
   * - sorter_eco
     - +27.2 / +11.6
     - 259.8
     - 0.62%
     - 90% / 80%

The ECO engine took 260 spares with 0 cells added, removed, resized or moved. The project's checks
ran after the sign-off in the same run, on both revisions, and passed:

- scan shift: 11 engine chains and 65 top chains shift, longest 1,247 flops (limit 1,300);
- four-state: 0 unknown samples at RTL and in the synthesized netlists;
- targets: SLVT 23.1% of the engine and 22.7% of the sorter with its engines (at most 32%),
  starting utilization 62.3% (63.4% with spares), channels 11.88 um;
- gate-compare against release 1.1 and grade-compare against release 1.2: every run equal, the
  bad inputs fail; the other checks' bad inputs fail;
- ECO cells: 0 added, removed, resized or moved at both levels, 260 spares taken;
- flat timing, base: setup +20.5 ps (SS), hold +21.3 ps (SS), +14.7 ps (TT), +8.8 ps (FF); ECO
  revision: setup +14.5 ps, hold +21.3, +14.7 and +8.8 ps. Shift mode passes in both.

``make signoff`` exited 0 after 9,477 s, and the record runs renewed runs/signoff.csv. The run was
not a ``--release`` run: a release run counts no extra bench, so the engine's draw would stand at
the sorter bench's 25 of 30 and fail its bar. ``signoff`` refuses ``--release`` with ``--only``, so
no partial release run was made.

CI (.ci/run on a clean clone of b80c06f with an empty HOME) exited 0 in 2,440 s.

The first candidate, a2a1e23 (runs engine-c13 to sorter-eco-c13, 9,720 s), gave the same engine
layouts and figures. Its top had the tree of sorter-13g (setup +30.6 ps, hold +8.1 ps), its engine
was open on mutants (25 of 30, before the engine bench) and the top on the level check that reads
the engine's run, and its flat check failed hold from ``up*_ready`` (-14.0 ps at SS in the base,
-15.6 ps in the ECO revision).

What stays open
---------------

- The release bar on the engine's mutants: at ``--release`` only the sorter bench counts, and it
  catches 25 of 30 of the restructured engine's mutants (83.3%, at least 85%). A release of the
  grade needs directed cases for the lookup's two mutants in the sorter bench's case files, which
  stay as in release 1.2 for this grade, or the engine bench accepted in the release's bench.
- Survivors 6, 10 and 24 of the engine's draw are reasoned unreachable, not proved.
- The top's tree lands its registers at the engines' mean through a calibrated offset (18 ps). A
  change of the top's placement or of the engine can move the landing by 10 ps or more; the clock
  stage reports it (``4_clock.balance.txt``) and the flat check judges it.
- R13-5 (shift mode) and the engine's update register rest on reasoning and the comparison, not on
  a netlist scan run of the new copy registers beyond ``make checks``' scan check.
