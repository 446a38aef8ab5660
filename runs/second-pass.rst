===========
second-pass
===========

This run took commit d748010 from synthesis to the final report at 8 threads
(variant folder ``pass2``), with the three fixes that run first-pass called
for: test-mode budgets on the functional ports in the flow SDC, M8 and M9 at
twice the strap density, and the port-register move in the ECO stage. The
RTL is that of first-pass. The sign-off run ``second`` judged the final
database before the ECO; the ECO stage ran after it.

.. image:: second-pass-route.png
   :width: 280
   :alt: Routed rfc_top, run second-pass

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis to placement
     - about 6 min
     - placed ``func`` setup +40.9 ps and hold +33.4 ps with ideal clocks
   * - Clock tree and repair
     - 6:09
     - 7 root buffers on ``lite_clk`` left it 14.5 ps after ``clk`` (the
       last buffer overshot); 5,698 hold buffers; setup +4.7 ps, hold
       +8.3 ps
   * - Global route and repair
     - 6:45
     - overflow 0; setup +0.02 ps, hold +10.0 ps; 432 more hold buffers
   * - Detailed route
     - 51:40
     - 15,465 violations after the first pass, then 0
   * - Final report
     - 2:50
     - extracted, in the flow's view: setup +0.9 ps, hold -1.3 ps
   * - ECO, first attempt
     - 40 min
     - 15 port registers moved, 34 hold buffers; detailed routing stopped
       with DRT-1231 on ``u_clamp.lookup_tile[42]/SE``, a pin that the
       error message does not name, so the retry found no net to reroute

The ECO stage now reads the pin from the router's log line and also reroutes
the nets of cells in the rows above and below a changed cell (4,158 nets
instead of 1,176). The second attempt was killed with signal 9 ten minutes
into detailed routing, at 24.6 GB, while the sign-off run and the own checks
ran beside it on the 47 GB machine; we take it as out of memory. Neither the
retry nor the wider neighbourhood has therefore been seen to route.

Sign-off before the ECO
=======================

The run (``runs/second-pass-signoff.txt``, worst paths in
``runs/second-pass-paths.txt``) took 18 minutes. 25 checks passed, four had
nothing to judge, and four failed::

   FAIL  electrical   13 of 25 items passed, 477 s
           fail slew/func/SS: 75 pins over; worst _096034_/A 0.3603 ns (at most 0.32)
   FAIL  slack        70 of 72 items passed, 480 s
           fail hold/shift/FF: -0.001372 ns (at least 0), m_axi_rdata[16] to u_fill.beat_data[16]$_DFF_P_/D
   FAIL  ir           0 of 2 items passed, 1071 s
           fail drop/VDD: 3.4167 % (at most 2.4), 23.9 mV at place8661 (62.667, 104.49)
           fail drop/VSS: 2.8546 % (at most 2.4), 20 mV at clkbuf_4_7_0_u_clamp.clk (62.64, 104.76)
   FAIL  clocks       20 of 26 items passed, 1076 s
           fail port_skew/func/SS/clk: 0.06451 ns (at most 0.0469), u_fill.beat_data[122]$_DFF_P_/CLK at 0.413, mean 0.3485; 20 of 516 port registers over

.. list-table::
   :header-rows: 1

   * - Item
     - first-pass
     - second-pass
   * - Setup, ``func`` SS
     - +12.1 ps
     - +0.8 ps
   * - Hold, ``func`` FF
     - +0.13 ps
     - +0.7 ps
   * - Hold, ``shift`` and ``capture``
     - -33.8 ps (SS)
     - -1.4 ps (FF)
   * - VDD drop (average / worst)
     - 8.8 / 18.1 mV
     - 4.7 / 23.9 mV
   * - Port skew, ``clk`` at SS
     - 48.9 ps, 2 registers over
     - 64.5 ps, 20 registers over
   * - Slew over 320 ps
     - none
     - 75 pins
   * - Cell area
     - 9,213 um2
     - 9,224 um2

The slew misses sit on a few nets with many loads; first-pass had none, and
the ECO stage has no ``repair_design`` yet.

Causes
======

* **Test-mode hold.** The SDC change worked: the reset synchronizers now pass
  in shift and capture. One endpoint (``m_axi_rdata[16]``) misses by 1.4 ps
  at FF, which the ECO's hold repair covers.
* **IR drop.** The denser M8 and M9 halved the average drop (8.8 to 4.7 mV on
  VDD), but the worst point moved and grew, to 23.9 mV (3.42%). It lies in
  the 3.4 um channel between pixel banks 1 and 2 (y = 102.5 to 105.8 um,
  x = 53.4 to 70.1 um), where rows run under the macros' supply grid with no
  M5 strap to tap them, and a clock buffer of group 0 sits in the middle.
  Solving again with M1 and M2 at half resistance gave 2.35%, with V1 to V4
  at a quarter 2.77%, with M5 and M6 at half 3.29%. The next fix is to keep
  the channels between macros free of cells (placement blockages), which
  needs another run from the floorplan.
* **Port skew.** The move found a nearer-mean leaf within 35 um for 15 port
  registers, but the ``win_data`` registers at +51 ps and ``beat_data[122]``
  at +64.5 ps had none: their whole neighbourhood hangs on late leaves of
  group 0's tree. A fix has to act in the tree itself, by building the port
  registers' leaves first or by moving them one level up the tree.

What failed or went unchecked
=============================

* The root balancing overshot by one buffer (14.5 ps).
* The ECO stage has no finished run on this database, so there are no
  second-pass views and no sign-off after the ECO.
* ``make signoff`` was not run as one command; the stages ran one after the
  other with the same make targets.

Later: the ECO stage on this database
=====================================

Run alone later, the ECO's detailed routing stopped once more with DRT-1231
on the same pin, and the retry, with that net's wires destroyed, routed with
no violation in 41 minutes. A timing-only run of sign-off on the result is
summarized in ``runs/third-pass.rst``: slew and the FF hold miss were gone,
port skew was 50.7 ps with 9 registers over, and one shift and capture hold
endpoint missed by 0.97 ps at SS.
