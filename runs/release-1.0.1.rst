Release 1.0.1
=============

Release 1.0.1 changes two things against release 1.0 (commit c7933e2), and nothing in the RTL, the
constraints, the flow's stages or the ECO stage:

- The ECO top's goal. Release 1.0 held the ECO top to ``cells_added + cells_resized + cells_moved``
  at most 300, and sign-off measures no moved cells from the base's netlist, the only start that it
  can compare with a top whose layout files are the base's own (sorter-eco-rel1 failed on that goal
  alone). The ECO is made in the engine, where the limit of 300 is measured. At the top the goal is
  now ``cells_added + cells_resized + cells_removed`` at most 0, beside the frozen ports, logic,
  netlist and clock tree. The partial run sorter-eco-so3r (bench, size, placement, frozen and goals,
  with --record, on the layout of the 1.0 release runs) measured 0 and passed every goal; it added
  the row ``sorter_eco,eco_top_cells,0`` to runs/signoff.csv. The 'tool:' row is gone, and
  signoff/pending is empty.
- The hand-off SDC. ``make handoff`` copied the source constraints, which source a sign-off helper
  by its installed path, and an as-built SDC of the functional mode only. Each hand-off folder now
  holds ``NAME_func.sdc`` and ``NAME_shift.sdc``, written by the timer from the routed level
  (``flow/lib/mode_sdc.tcl``).

The release runs are ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit whose build folder starts empty. Their verdicts and figures follow below once made.
