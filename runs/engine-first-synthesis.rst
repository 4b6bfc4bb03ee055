Engine: first synthesis and placement
=====================================

The engine's RTL was synthesized flat for the slow corner (runs engine-s1 and engine-s2) and
placed at full size on its designed floorplan (engine-p1 to engine-p3). All times are at the slow
corner with 5% OCV and 10% on the memories' typical views, with ideal clocks, so the figures of
the memories' paths are estimates.

Outline
-------

Run engine-s1 gave 52,405 cells, 14,950 of them registers, and 12,032 um2 with the 14 memories
(3,924 um2). That area over the 62% starting utilization gives 19,406 um2 of core, and the outline
was fixed at 173.34 x 115.56 um (core 171.18 x 113.40 um on the site and row grid), in place of
the first estimate of 178 x 119 um. Run engine-p1 had used the first estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Synthesized area over the core
     - After scan swap and taps
     - Placed
     - WNS (ps)
   * - engine-p1
     - 178.2 x 118.8
     - 58.6%
     - 65%
     - 66.0%
     - -0.8
   * - engine-p2
     - 173.34 x 115.56
     - 62.0%
     - 69%
     - 70.2%
     - 8.4
   * - engine-p3
     - 173.34 x 115.56
     - 62.0%
     - 69%
     - 70.4%
     - 41.1

Run engine-p3 adds setup repair before detailed placement. Its SLVT share is 13.8% of the cells.
On the frozen RTL (engine-s3: 52,241 cells, 12,069 um2) the outline gives 62.2% starting
utilization, and the placement (engine-p5) 70.5% with 16.8% SLVT and 30.9 ps of setup slack.

Scan
----

The flow swaps every DFFHQN flop for its SDFH twin after the floorplan (14,676 in engine-p2), and
stitches ten clk chains and one ring_clk chain by place after global placement. The ten
synchronizer flops with an asynchronous reset have no scan twin in the kit and stay out of the
chains.

In functional mode the first placement showed every scan_in to SI path at -3.8 ns, with 4.5 ns
of input delay on an 853 ps clock, because the kit's scan flops time SI whatever SE holds. Both
ends of every chain now pass an AND gate with scan_en, so that the functional mode's case
analysis holds them at 0, and no exception is needed.

The chains hold 1,467 or 1,468 flops (engine-p2 and engine-p5), over the 1,300 that the plan
allows: the engine has 14,730 scan flops on the frozen RTL, where the plan counted about 10,000.
Ten chains of at most 1,300 hold 13,000. The floorplan check fails on this and lists it.

Loop paths
----------

Worst setup slack from and into the node memories at engine-p3, in ps:

.. list-table::
   :header-rows: 1

   * - Memory
     - From (bid, ask)
     - Into (bid, ask)
   * - level 3 left
     - 92.7, 81.5
     - 63.8, 91.9
   * - level 3 right
     - 94.6, 85.5
     - 64.8, 91.1
   * - level 4
     - 96.6, 79.8
     - 73.2, 57.0
   * - level 5
     - 79.1, 85.3
     - 104.6, 71.2

At engine-p5, on the frozen RTL, the node memories' worst slacks lie between 69.5 and 105.4 ps
out of them and between 84.3 and 119.0 ps into them. The worst path of engine-p5 (30.9 ps) runs
inside the bid entry, from the move history's match register to the issue register.

The memories' clock-to-output is 240 ps with its 10% derate, as the plan assumed. The clocks are
still ideal: the memories' clock arrival against the flops' will move these figures.
