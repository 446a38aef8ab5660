==========
trial-scan
==========

This run took commit ef3e7ef through placement at 8 threads with the chains
stitched after the first global placement, so the second global placement
and the detailed placement saw the scan wiring. Synthesis to the placed
database took 15 minutes.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - trial-keep (no chains)
     - trial-scan
   * - Placed cells (without taps)
     - 58,390
     - 59,056
   * - Cell area without macros
     - 8,336 um2
     - 8,418 um2
   * - Utilization after placement
     - 54.3%
     - 54.4%
   * - SLVT share
     - 13.4%
     - 11.6%
   * - HPWL after detailed placement
     - not read
     - 353.1 mm
   * - Setup, ``func`` and ``mbist``
     - +21.6 ps
     - +3.1 ps
   * - Hold, ``func`` and ``mbist``
     - +10.2 ps
     - +24.8 ps

``make check-scan`` on the placed database::

   NOTE chains 611 to 612 flops, groups 2447 2447 2446 2446, 4 lockup latches
   PASS scan check, 0 failures

The worst ``func`` path is still the one from ``m_axi_arready`` into the miss
queue's sent count. A stitched run of the previous commit had it at +0.7 ps,
and the miss queue then took the next sent count through one select on
arready. Synthesis merged that select with the count's increment again, so
the change gained 2.4 ps only::

   515.0  515.0 ^ input external delay
    46.4  561.4 ^ m_axi_arready (in)
   ...
    30.5  883.8 v _106580_/Y (AND2x2_ASAP7_75t_R)
     0.0  883.8 v u_miss_queue.sent_count[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
           3.1   slack (MET)

Shift and capture
=================

``signoff run --early`` on this database first failed ``constrained`` in
``shift`` and ``capture``: the 16 ``scan_out`` pins were unconstrained
endpoints. The chain flops had no clock at all in those modes. With
``scan_mode`` held at 1 by case analysis, every functional gate's enable is
held at 0, and OpenSTA passes no clock through such a gate::

   u_scan_ctrl.g_group[0].u_clk_gate.u_icg/CLK clocks=test_clk
   u_scan_ctrl.g_group[0].u_clk_gate.u_icg/GCLK clocks=

So the earlier shift and capture figures of this record and of trial-rob16
(+7,671 ps and +47.3 ps) covered port paths only. The ``shift`` and
``capture`` SDCs now leave ``scan_mode`` free, which adds only paths from the
pin itself. The early run then passed every check, with 83,030 timed
endpoints against 41,495 before, and placed timing reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - ``shift``
     - +4,849.9 ps
     - +24.8 ps
   * - ``capture``
     - +4,849.9 ps
     - +24.8 ps

What failed or went unchecked
=============================

* The path above has no margin for the clock tree; the run after the tree
  repairs it or shows the miss.
* The 12 SRAM clock pins stay on group 0's ``clk`` gate, so in ``shift`` they
  are clocked on group 0's edges. They are not flops and are not counted in
  the quarter limit.
* No shift simulation was run on this netlist yet.
