Engine: first clock tree
========================

Run engine-c1 built the clock tree on the placement of run engine-p4 (netlist engine-s3), read the constraints again
so that the port budgets follow the tree, and repaired setup at the slow corner and hold at the
slow and fast corners with a 10 ps margin. Both corners were loaded in one session. The
memories' figures rest on their typical views with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - engine-p4
     - 30.9
     - -10.5 (ideal clocks)
     - 58,664
     - 70.5%
     - 16.8%
   * - engine-c1
     - 7.0
     - 10.0
     - 62,195
     - 72.6%
     - 11.2%

Runs engine-p3 and engine-p4 gave 41.1 and 30.9 ps because the RTL changed between them (netlists
engine-s2 and engine-s3, 51,435 and 52,241 cells). A clean rebuild of engine-s3 after the RTL was
frozen (engine-p5 and engine-c2) gave the same figures to the last digit, so the flow repeats
exactly on 8 threads.

The tree has 902 buffers on ``clk`` (14,696 sinks), with insertion delays from 150 to 278 ps.
Hold repair added 2,667 buffers, most of them on the scan chains' short SI paths at the fast
corner.

The memories are clocked about 50 ps after the flops that capture their read data::

   3.2  272.9 ^ u_bid.u_level5.u_nodes.g_256x64.u_macro/clk (fakeram_256x64)
   0.2 1075.1 ^ u_bid.u_level4.u_control.write_pair_q[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

so the loop paths out of the node memories lost about 50 ps against placement, to 29 to 48 ps.
The plan keeps 40 ps on the loop's compare paths for the ECO, which four of the eight node
memories now miss (bid level 3 left 31.6, bid level 5 29.1, bid level 4 36.3, ask level 3 right
36.9 ps). The tree's balancing of the memories against the flops is the next step; the worst
paths at this stage are level 5's write address into level 4's write-pair register, at 7 ps.

Not done at this stage: routing, extraction and sign-off timing.
