===========
trial-rob16
===========

This run took commit 89c2fa5 (clamp input register, ``ROB_ENTRIES`` = 16)
through synthesis, floorplan, scan flop swap and placement at 8 threads, in 25
minutes. Timing is from ``make place-timing`` at the slow corner with ideal
clocks.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - trial-rob32
     - trial-rob16
   * - Cells after synthesis
     - 67,447
     - 59,883
   * - Placed cells (without taps)
     - 65,407
     - 57,965
   * - Taps and macros
     - 4,524 and 12
     - 4,162 and 12
   * - Scan flops
     - 11,383
     - 9,786
   * - SLVT share of placed cells
     - 12.1%
     - 12.3%
   * - Utilization after placement
     - 55.2%
     - 54.4%
   * - Setup, ``func``
     - -152.6 ps
     - +14.0 ps
   * - Hold, ``func``
     - not read
     - +10.3 ps
   * - Setup and hold, ``shift`` and ``capture``
     - not read
     - +7,671 ps and +47.3 ps

The worst ``func`` path now runs from ``m_axi_arready`` through the miss
queue's sent count to its register. ``m_axi_arready`` acts on its channel
directly, so this path has 395 ps inside the block by design::

   515.0  515.0 ^ input external delay
    29.4  544.4 ^ m_axi_arready (in)
   ...
     0.0  866.9 ^ u_miss_queue.sent_count[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
          880.9   data required time
           14.0   slack (MET)

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions, constrained and sdc in every mode.

What failed or went unchecked
=============================

* The floorplan check failed one rule, a row ending exactly on a macro
  keep-out edge, because its comparison had no rounding tolerance. The check
  now shrinks the keep-out by its tolerance, and the run passes it.
* The synthesized netlist had lost the group clock gates of groups 1 to 3,
  which drive nothing until the flow moves flops onto them. The next run keeps
  them.
* OpenSTA passes no edge through an ICG whose enable is held at 1, so with
  ``scan_mode`` held at 0 the flops behind the group gates are untimed. The
  placed-timing report holds the root mux inputs instead, and drops the paths
  from ``scan_mode``, ``scan_en`` and the sequencer, which are constant in
  these modes.
* No clock tree, no routing: the figures are placement estimates.
