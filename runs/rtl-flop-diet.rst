Engine flop count against the scan budget
=========================================

The first placed engine (run engine-p2) held 14,740 flops, so its ten ``clk`` chains held 1,467 or
1,468 flops each against the 1,300 that design review DR-11 allows. Synthesis keeps every register
that something reads, constant and duplicate ones included, so the cut had to be made in the RTL
without changing any cycle.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Flops (synthesis with the project script)
   * - Report history from six cycles to three
     - -1,800
   * - Report register without the bits fixed or shared by a level's two reports
     - -156
   * - One-cycle-old history copy stored the same way
     - -156
   * - Two-cycle-old copy keeps the position bits only
     - -48
   * - Parent index with one bit for each level above
     - -30
   * - Sequence counter merged into the issued-operation register
     - -10

Three cycles of history suffice because a table write lands at the latest at the edge that ends
the second cycle after the reported move (``macro_level_control``: clear at the end of ``v + 1``,
place or swap set at the end of ``v + 2``, pull-up set one cycle after its report), and a lookup
does not see a write of the edge at which it reads. A two-cycle history fails the entry's
assertion that every issued delete is resolved, so the third copy is needed.

Flop-level holes now hold slot 63 until their pull-up fills them, so a lookup never matches a
hole. The old design corrected such a match at level 0 through tracking; the new one does not
need to.

Cycle-exact check
-----------------

- The top-level bench (runs workload, burst, cases, random seeds 1 to 3, stall seed 4) passed
  before and after with identical FIGURE lines (workload: 100% lane accept, latency 13; burst: 50
  operations in 100 cycles).
- A comparison bench drove the old and new ``heap_pipeline``, bid and ask, with the same random
  traffic, mid-traffic resets included, and compared every port in every cycle: seeds 1 to 3 at
  100,000 cycles and seeds 4 to 8 at 200,000, with no difference. It failed, as it should, on a
  two-cycle history and on a changed publisher output. The comparison bench was a one-off and is
  not kept; no formal equivalence proof was run.

Result: 14,740 to 12,540 flops (synthesis with the project script, which matched the placed
netlist's count before the change).
