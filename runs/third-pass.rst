==========
third-pass
==========

This run is one ``make signoff FLOW_VARIANT=pass3`` at commit e411961 (flow
at 8 threads, RTL frozen at 96a5de0): synthesis to GDS, the ECO stage, the
hand-off views, ``signoff run`` with every check (``--record``), and
``make own-checks``. It carries the fixes that run second-pass called for:

* each SRAM clock pin gets a BUFx12 of its own, fed from the net above its
  nearest leaf, instead of hanging its 25 fF on a leaf or trunk net;
* after the tree, port registers past half the skew limit move to a
  nearer-mean leaf or up to two nets above their own;
* the SRAM power-grid halo is 1.0 um instead of 2.0, so that rails in the
  channels between stacked banks get their M2-M5 vias;
* ``SLEW_MARGIN`` 25 and ``CAP_MARGIN`` 10, and ``repair_design`` in the ECO.

.. image:: third-pass-route.png
   :width: 280
   :alt: Routed rfc_top, run third-pass, after the ECO

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis to placement
     - about 8 min
     - chain order and bump points equal to the committed ones
   * - Clock tree and repair
     - 8:10
     - 12 SRAM clock buffers; 7 root buffers on ``lite_clk`` left it 15.5 ps
       after ``clk`` (overshoot again); 38 port registers moved (6 of them
       onto trunk nets); hold left at -40.7 ps on a shift path
       (RSZ-0064)
   * - Global route and repair
     - 8:31
     - overflow 0; setup +1.06 ps, hold +10.0 ps after 460 hold buffers
   * - Detailed route
     - 1:23:36 wall, of which about 30 min held stopped
     - 16,067 violations after the first pass, then 0. The stage was held
       with SIGSTOP until the ECO of second-pass (25 GB) had ended, since
       both would not fit in 47 GB.
   * - Final report
     - 2:54
     - flow's view, extracted: setup +15.3 ps, hold -2.5 ps
   * - ECO
     - about 60 min
     - 2 slew nets buffered, 299 hold buffers, no port register moved;
       5,733 nets routed again; detailed routing 51 min, 0 violations, no
       DRT-1231 retry needed
   * - Sign-off
     - 15 min at 8 cores
     - ``runs/third-pass-signoff.txt``, worst paths in
       ``runs/third-pass-paths.txt``
   * - Own checks
     - about 10 min
     - all pass, ``runs/third-pass-own-checks.txt``

Sign-off
========

``SIGNOFF FAIL``: 24 checks passed, five had nothing to judge, and these did
not pass::

   FAIL  rebuilt      0 of 3 items passed
           the committed hand-off views were still those of first-pass
   OPEN  electrical   21 of 25 items passed
           fail slew/func/SS: 3 pins over; worst u_fill.fill_data[109]$_DFF_P_/D 0.3391 ns (at most 0.32)
   FAIL  slack        72 of 74 items passed
           fail pending/hold/shift/FF, pending/hold/capture/FF: nothing fails under the pending row: remove the row
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD, pending/drop/VSS: nothing fails under the pending row: remove the row
   FAIL  clocks       22 of 27 items passed
           fail slew/func/TT: 151.49 ps (at most 60), u_window_xbar.win_data[153]$_DFFE_PP_/CLK; 6 of 9793 pins over
           fail pending/port_skew/*: nothing fails under the pending row: remove the row

.. list-table::
   :header-rows: 1

   * - Item
     - second-pass (before its ECO)
     - third-pass (after the ECO)
   * - Setup, ``func`` SS
     - +0.8 ps
     - +15.2 ps
   * - Hold, worst of every mode and corner
     - -1.4 ps (``shift`` FF)
     - +4.4 ps (``shift`` FF)
   * - IR drop, functional workload, VDD / VSS
     - 3.42% / 2.85%
     - 1.42% / 1.25%
   * - Port skew, ``clk`` at SS
     - 64.5 ps, 20 registers over
     - 33.4 ps, none over
   * - Data slew over 320 ps at SS
     - 75 pins, up to 360 ps
     - 3 pins, up to 339 ps
   * - Clock slew over 60 ps at TT
     - none
     - 6 pins, up to 151 ps
   * - Cell area
     - 9,224 um2
     - 9,229 um2
   * - Power, functional workload
     - 62.6 mW
     - 62.7 mW

After the run, the views that ``make signoff`` had built from this run's
ECO database were copied to ``handoff/`` (the second step of
``make views-commit``), and the rows that no longer fail were taken out of
``signoff/pending``. A partial run of sign-off on the same database
(``--only rebuilt,electrical,clocks,slack,ir``, ``runs/third-pass-after.txt``,
not a sign-off) then passed ``rebuilt``, ``slack`` and ``ir``, and left
``clocks`` and ``electrical`` open on the two pending rows alone.

Causes
======

* **Port skew and IR drop are closed** by the two fixes aimed at them: the
  late branch of group 0's tree was the SRAM clock load, and the channel
  drop was the grid halo.
* **Clock slew, 6 pins.** Six port registers were moved at the tree stage
  onto trunk nets (``clknet_4_4_0`` and ``clknet_4_5_0`` of group 0), whose
  far ends have slow edges. Six clock pins are over the limit, and the
  worst, ``win_data[153]``, is one of the six moved registers; the other
  five pins were not matched one by one. With the SRAM buffers in place, the moves up the tree are no longer
  needed for skew (the largest offset at the tree stage was +37 ps before
  any move). Next fix: leaf moves only, or a trunk net only when its slew at
  the register stays within the limit.
* **Data slew, 3 pins.** The flow's own view after the final report gave a
  slew slack of +45.6 ps, so the ECO's ``repair_design`` did not act on
  these nets; the difference between the flow's and sign-off's slew on
  ``u_fill.fill_data[109]`` has not been traced.
* The root balancing overshot by one buffer again (15.5 ps).

Also seen: the ECO of second-pass
=================================

The ECO stage finished on second-pass's database during this run (its
retry after DRT-1231 routed clean in 41 minutes). A timing-only sign-off run
on it (``--only slack,electrical,clocks``, not a sign-off) gave slew: none
over; port skew 50.7 ps with 9 registers over; hold -0.97 ps at one shift and
capture endpoint at SS (``m_axi_rdata[56]``); setup +11.4 ps. That run's
ECO wrote its SDC under a truncated name (``6_1_fi``) for a reason not
found; the file was renamed by hand before the final report step. The
third-pass ECO wrote its files normally.
