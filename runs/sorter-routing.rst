Sorter: clock tree, routing and first sign-off
==============================================

Runs sorter-r1 to sorter-r5 took the top from placement to GDS with the routed engine's views, and
sorter-so1 ran the whole sign-off on sorter-r5.

The tree reaches the six engines' clock pins and the top's registers, and takes the insertion delay
that the engine's views state (195 to 285 ps behind the pin at the slow corner) as part of each
engine pin's latency. The builder reports a tree skew of 18.6 ps with the engines' internal delay
counted.

Sorter-r1 stopped at the global-route gate (-35.1 ps, up0_ready into the east output buffer). Its
path carried four hold buffers that the shift-mode hold repair had added at ends that met hold
narrowly, where shift mode's 10 ns period hides functional setup. With only missing ends repaired
there, sorter-r2 routed with +38.8 ps. After the engine's refit the die is 559.872 x 233.28 um
(sorter-r4), and the bump list was regenerated for it: sites on a 50 um grid, VDD and VSS
alternating, so each rail's bumps stand 100 um apart along a row.

Sorter-so1 (66 minutes, 8 cores, most of it in drc) passed lock, size, design, placement, grid,
routing, drc, lvs, macros, slack (setup +18.0 ps, hold +5.4 ps), clocks, sdc, constrained,
exceptions, corners, parasitics, power (3.81 mW), ir and goals (latency 13 cycles, spread 0, lane
acceptance 100%, 50 operations a 100 cycles). It failed structure, crossings, equiv, rtl,
electrical, bench, coverage, mutants, gatesim, levels and record; each row of signoff/pending gives
the figure and cause.
