==========
first-pass
==========

This run took commit 525af3b from synthesis to the ECO stage at 8 threads
and ran the whole sign-off on the result (``signoff run signoff/rfc_top.toml
-j 8 --record`` with the ECO's database) and ``make own-checks``. It is the
first run of the current RTL, in which the handshake inputs are no longer
gated by the raw reset pins (commit 96a5de0).

.. image:: first-pass-route.png
   :width: 280
   :alt: Routed rfc_top, run first-pass

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis to placement
     - about 12 min
     - 58,693 cells and 4,407 taps; placed ``func`` setup +49.9 ps and hold
       +33.2 ps with ideal clocks
   * - Clock tree and repair
     - 5:35
     - 6 root buffers on ``lite_clk`` left the two roots 6.6 ps apart; 5,546
       hold buffers; setup +1.6 ps, hold +8.6 ps
   * - Global route and repair
     - 6:36
     - overflow 0 with M2 at 44.8% and M3 at 51.8%; setup +1.7 ps, hold
       +10.0 ps; 386 more hold buffers
   * - Detailed route
     - 52:59
     - 16,327 violations after the first pass, 1,557 after the second, then
       0
   * - Final report
     - 4 min
     - extracted, in the flow's view: setup +12.1 ps, hold +0.03 ps
   * - ECO
     - 3 min
     - no violation in the flow's view, database unchanged

Detailed routing took half the time of run trial-route (1:49:54) after global
routing kept 55% of M2 and 45% of M3 free. The placed setup slack rose from
+3.1 ps in trial-scan to +49.9 ps, because the ANDs on the handshake inputs
were gone from the ``m_axi_arready`` path.

Sign-off
========

The run took 20.5 minutes. 26 checks passed, four had nothing to judge, and
three failed (``runs/first-pass-signoff.txt``; worst paths of each mode and
corner in ``runs/first-pass-paths.txt``)::

   FAIL  slack        66 of 72 items passed, 589 s
           fail hold/shift/SS: -0.03378 ns (at least 0), lite_rst_n to u_lite_reset_sync.u_sync.stage[0]$_DFF_P_/D
           fail hold/shift/FF: -0.023477 ns (at least 0), rst_n to u_reset_sync.u_sync.stage[0]$_DFF_P_/D; 16 of 20443 endpoints miss
   FAIL  ir           1 of 2 items passed, 906 s
           fail drop/VDD: 2.5789 % (at most 2.4), 18.1 mV at clkbuf_0_u_scan_ctrl.g_group[3].u_clk_gate.gated_clk (56.322, 104.49)
   FAIL  clocks       24 of 26 items passed, 1230 s
           fail port_skew/func/SS/clk: 0.048944 ns (at most 0.0469), u_window_xbar.win_data[135]$_DFFE_PP_/CLK at 0.4065, mean 0.3576

The own checks passed, apart from the first attempt at shift IR
(``runs/first-pass-own-checks.txt``): 11 control outputs known after reset,
16 chains shifted with at most 2,447 flops on one ``test_clk`` edge, SLVT
10.65% of cells, hold buffers 4.69% of cell area, and shift IR 0.09% on
each rail at 2.56 mW.

Causes and fixes
================

* **Test-mode hold.** The flow SDC gave the functional ports budgets against
  ``clk`` and ``lite_clk`` only, and took every hold path from the two reset
  pins as false. In shift and capture the tester drives every pin against
  ``test_clk``, so nothing had repaired hold from the reset pins into their
  synchronizers, whose flops sit 37 ps after the tree's mean. The flow SDC
  now adds ``test_clk`` budgets on the functional ports and keeps the hold
  false path only to the functional clocks. Read on this database it shows
  the same misses as sign-off (-23.48 ps at the ``rst_n`` synchronizer at
  FF).
* **IR drop.** The drop concentrates where the group clock buffers sit in the
  middle of the core, between bumps. We solved sign-off's own analysis again
  with one layer group's resistance lowered at a time:

  .. list-table::
     :header-rows: 1

     * - Change
       - VDD drop
     * - none (this run)
       - 2.58%
     * - M7 at 0.16 ohm a square (2.5 times less)
       - 2.41%
     * - V5, V6 and V7 four times less
       - 2.48%
     * - M8 and M9 at 0.2 ohm a square (2 times less)
       - 2.08%
     * - M8 and M9 at 0.16 ohm a square (2.5 times less)
       - 1.96%

  M8 and M9 carry power only, so each net now repeats every 5.4 um there
  instead of 10.8 um, with the same 1.6 um straps. The bumps then feed 126
  points instead of 66.
* **Port skew.** Two ``win_data`` registers on one leaf of group 0's tree
  arrived 48.9 ps after the mean of ``clk`` at SS, against 46.9 ps (5% of the
  period). The ECO stage now moves a port register more than 80% of that from
  the mean to another leaf of its own branch within 35 um. On this database
  it picks 7 registers and sends both failing ones to a leaf at +0.8 ps.

What failed or went unchecked
=============================

* The ECO stage made no change, so its routing path (the new DRT-1231 retry)
  was not exercised in this run.
* Hold at FF is +0.13 ps in ``func`` (``m_axi_rdata[127]`` to
  ``u_fill.beat_data[127]``), within the limit but with no margin.
* ``make signoff`` was not run as one command: the stages ran one after the
  other with the same make targets, and the sign-off command was given the
  same arguments.
