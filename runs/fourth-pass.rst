===========
fourth-pass
===========

This run is one ``make signoff FLOW_VARIANT=pass4`` at commit 8c0a2a0 (flow
at 8 threads, RTL frozen at 96a5de0): synthesis to GDS, the ECO stage, the
hand-off views, ``signoff run`` with every check (``--record``), and
``make own-checks``. The sign-off configuration it read also had the three
memory faults of commit 19345bc, which change no input of the flow. It
carries the two fixes that run third-pass called for:

* port registers move only to other leaf nets, never to the trunk nets above
  their leaf;
* the ECO applies the project's dont-use list, which ``read_db`` had left
  out.

.. image:: fourth-pass-route.png
   :width: 280
   :alt: Routed rfc_top, run fourth-pass, after the ECO

Causes found in third-pass
==========================

Both were read from third-pass's database and sign-off parasitics.

* **Clock slew.** ``clknet_4_4_0`` runs from one BUFx12 at (52, 65) um to ten
  leaf buffers up to 60 um east, with 150 um of wire (47 um of it M2 and M3
  stubs, 4.7 kOhm in all). Its far end has 130 to 151 ps edges at TT, on the
  leaf buffers' inputs as well as on the three registers moved there. Only
  register pins count against the 60 ps limit, so the six moved registers
  were the whole miss. Left on their leaves, such registers had ended within
  34 ps of the mean.
* **Data slew.** The 339 ps pins all sat on one net, driven by
  ``wire14812``, a HB1xp67 delay cell that the ECO's ``repair_design`` had
  inserted on a 43 um wire. ``eco.tcl`` loads the database with ``read_db``
  and had never called ``set_dont_use``, so the delay cells were free. The
  ECO's hold buffers were HB4xp67 for the same reason. The +45.6 ps that the
  flow reported was the slack before the ECO, not after it.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis to placement
     - about 10 min
     - same netlist and placement as third-pass
   * - Clock tree and repair
     - 7:42
     - 12 SRAM clock buffers; 7 root buffers on ``lite_clk``, 15.5 ps after
       ``clk`` (the overshoot is unchanged); 35 port registers moved, all to
       leaf nets
   * - Global route and repair
     - 7:45
     - overflow 0; 10 slew buffers, 330 hold buffers
   * - Detailed route
     - 54:30
     - 0 violations
   * - Final report
     - 3:27
     - flow's view, extracted: setup +7.9 ps, hold -1.4 ps
   * - ECO
     - about 65 min
     - 4 slew nets buffered (BUFx cells only), 309 hold buffers (BUFx2), no
       port register moved; 5,557 nets routed again, 0 violations, no
       DRT-1231 retry
   * - Sign-off
     - 21 min at 8 cores
     - ``runs/fourth-pass-signoff.txt``, worst paths in
       ``runs/fourth-pass-paths.txt``
   * - Own checks
     - about 10 min
     - all pass, ``runs/fourth-pass-own-checks.txt``

Sign-off
========

``make signoff`` ended ``SIGNOFF FAIL`` with 27 checks passed and three
failed, none of them on the design::

   FAIL  rebuilt      0 of 3 items passed
           fail handoff/rfc_top_fast.lib: 1640 entries differ from build/views/rfc_top_fast.lib
   FAIL  electrical   25 of 26 items passed
           fail pending/slew/*: nothing fails under the pending row rfc_top:electrical:slew/*: remove the row
   FAIL  clocks       26 of 27 items passed
           fail pending/slew/*: nothing fails under the pending row rfc_top:clocks:slew/*: remove the row

The committed views were third-pass's, and the two pending rows were the
misses that this run closed. Both were put right after the run: the views
that ``make signoff`` had built were copied to ``handoff/`` (the second step
of ``make views-commit``), and ``signoff/pending`` was emptied. Sign-off was
then run again, with every check, on the same databases
(``signoff run signoff/rfc_top.toml -j 8 -D flow=.../pass4
-D final=.../pass4_eco/6_final``, ``runs/fourth-pass-final.txt``). That run
ended ``SIGNOFF PASS``: 31 checks passed, and three had nothing to judge
(``frozen``, ``antenna``, ``levels``).

.. list-table::
   :header-rows: 1

   * - Item
     - third-pass
     - fourth-pass
   * - Setup, ``func`` SS
     - +15.2 ps
     - +11.0 ps
   * - Hold, worst of every mode and corner
     - +4.4 ps (``shift`` FF)
     - +9.3 ps (every mode, FF)
   * - Data slew, worst at SS (limit 320 ps)
     - 339 ps, 3 pins over
     - 264 ps, none over
   * - Clock slew, worst at TT (limit 60 ps)
     - 151 ps, 6 pins over
     - 30.5 ps, none over
   * - Port skew, ``clk`` at SS (limit 46.9 ps)
     - 33.4 ps
     - 28.5 ps
   * - IR drop, functional workload, VDD / VSS (limit 2.4%)
     - 1.42% / 1.25%
     - 1.42% / 1.25%
   * - IR drop, shift workload, VDD / VSS (own script)
     - 0.05% / 0.05%
     - 0.05% / 0.06%
   * - Placed cells
     - 66,998
     - 66,722
   * - Cell area
     - 9,229 um2
     - 9,201 um2
   * - Power, functional workload at TT
     - 62.7 mW
     - 62.6 mW
   * - SLVT share / hold-buffer area (own script)
     - 10.63% / 4.83%
     - 10.69% / 4.52%

Left open
=========

* The root balancing still overshoots by one buffer (15.5 ps). Timing and
  port skew pass with it.
* The trunk nets of group 0 keep 130 to 150 ps edges on the leaf buffers'
  inputs. No limit applies to those pins, but they add insertion delay to
  that branch, which is why its registers sit 27 to 37 ps after the mean.
* The verdict after the views were committed came from a second sign-off
  run on this run's databases. A ``make signoff`` from a clean checkout of
  commit 140b0ac, with those views committed, then rebuilt the block with
  the same cell count, figures and views, and ended ``SIGNOFF PASS``
  (``rebuilt`` 3 of 3, ``lock`` not applicable because that clone did not
  stand beside the locked limits; ``runs/fourth-pass-rebuild.txt``).
