===========
trial-rob32
===========

The first run took the full RTL with ``ROB_ENTRIES`` at 32 through synthesis,
floorplan, scan flop swap and placement at 4 threads. The RTL was not yet
committed, so the run cannot be repeated from the repository. Its figures
decided two changes.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 67,447
   * - Placed cells (without taps) and taps
     - 65,407 and 4,524
   * - Utilization after placement
     - 55.2%
   * - Scan flops swapped
     - 11,383
   * - Setup, ``func`` and ``mbist``
     - -152.6 ps, TNS -16.19 ns

Diagnosis
=========

Every failing path started at a request pin (``req_ref``, ``req_x``,
``req_y``) and ended in the clamp's result register. The clamp computed its
picture select, comparisons and tile footprint from the pins in the accept
cycle, after the 375 ps that the motion-compensation unit takes outside the
block. This also broke the rule that every input goes straight into a
register.

The cell count was 35% above the planned 50,000 instances.

Fixes
=====

* The clamp now has an input register that holds the request as it came from
  the pins, and computes from it in the next cycle. Hit latency rose from 6
  to 7 cycles (limit 9).
* ``ROB_ENTRIES`` went from 32 to 16, the accepted value nearest the planned
  count.

The run ``trial-rob16`` shows both.
