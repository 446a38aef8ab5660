=======
release
=======

Run release is the database of release 1.0: one ``make signoff`` at commit
75e5105 in a fresh clone with an empty build folder, synthesis to the own
checks, at 8 threads. It differs from run closure by one flow change, in the
ECO stage (commit 6600d07): hold now counts as clean only with the flow's
hold margin left.

.. image:: release-route.png
   :width: 280
   :alt: Routed rfc_top, run release, after the ECO

Hold margin in the ECO
======================

*Cause.* Run closure ended with +1.4 ps of hold at FF
(``u_rob.read_addr[58]`` to the address pins of pixel bank 7). The repair
after global routing had left 10 ps (``HOLD_SLACK_MARGIN``), and detailed
routing took most of it. The ECO stage then tested hold against 0 ps, found
no violation and passed the database unchanged. Timed flat at the SoC, hold
inside a block can read a few ps worse than in the block alone, so 1.4 ps is
too little to hand over.

*Fix* (``flow/scripts/eco.tcl``). The ECO's clean test compares the worst
hold with ``HOLD_SLACK_MARGIN`` (10 ps) instead of 0, so a routed database
with less than that goes through the ECO's repair and its incremental
routing.

*Result.* First tried on closure's routed database (a copy of variant
``pass5`` as ``pass6``, ``make eco macro-libs views FLOW_VARIANT=pass6``):

* repair_design found 3 slew violations and inserted 3 buffers; repair_timing
  found 267 endpoints below the 10 ps margin, at both corners and in the
  merged constraints of every mode, and inserted 285 hold buffers (33 s);
* legalization moved only the 288 new cells, and 4,930 nets lost their wires
  (562 with changed pins or moved cells, and 4,368 of neighbouring cells);
* detailed routing ended with 0 violations after 7 passes (8,587 markers
  after the first), with no DRT-1231 retry; wire length 450,201 to
  450,373 um;
* the ECO stage took 50 minutes, most of it detailed routing.

Its sign-off run (``--record``) passed every check but ``rebuilt``, because
it started before the new views were committed. With the views committed, a
sign-off run of ``rebuilt`` alone passed 11 of 11 items. Closure and the
ECO's result, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Item
     - closure
     - after the hold ECO
   * - Setup, ``func`` and ``mbist``, SS / TT / FF
     - +17.7 / +128.3 / +187.1 ps
     - +18.3 / +127.9 / +187.0 ps
   * - Setup, ``shift`` and ``capture``, SS
     - +4,688 ps
     - +4,687 ps
   * - Hold, ``func`` and ``mbist``, SS / TT / FF
     - +10.2 / +8.5 / +1.4 ps
     - +14.9 / +16.9 / +9.2 ps
   * - Hold, ``shift`` and ``capture``, SS / TT / FF
     - +6.9 / +8.0 / +1.4 ps
     - +11.3 / +14.1 / +7.6 ps
   * - Data slew, worst at SS (limit 320 ps)
     - 289 ps
     - 273 ps
   * - Clock slew at register pins, TT (limit 60 ps)
     - 25.4 ps
     - 25.5 ps
   * - Port skew, worst at SS (limit 46.9 ps for ``clk``)
     - 21.7 ps
     - 21.5 ps
   * - IR drop, functional workload, VDD / VSS (limit 2.4%)
     - 1.32% / 1.30%
     - 1.32% / 1.30%
   * - Placed standard cells
     - 66,369
     - 66,657
   * - Cell area
     - 9,187 um2
     - 9,208 um2
   * - Power, functional workload at TT
     - 62.6 mW
     - 62.7 mW
   * - SLVT share / hold-buffer area (own script)
     - 10.73% / 4.25%
     - 10.68% / 4.47%

The worst hold is now a test-mode input path at FF, +7.6 ps. The ECO
repaired to 10 ps with the new cells' wires estimated from global routing;
once detailed routing had rerouted them and their neighbours, the final
extraction read +7.6 ps in OpenSTA on the flow's parasitics and in sign-off
alike. The ECO added no clock cell; the rerouted wires moved the mean
register arrivals at SS by under 0.6 ps (``clk`` 364.0 to 364.3 ps,
``lite_clk`` 361.1 to 361.6 ps), and the roots stay 2.7 ps apart. These
arrivals, here and below, are the mean over all registers of the clock with
the flow SDC's driving cell (BUFx4) on the clock pin, so they include that
cell's delay. *Vailima-RFC integration notes* give the insertion from the
pin with an ideal edge there, without the driving cell (``clk`` at SS
334 ps).

Views that name the flow variant
================================

The first clean clone, at 6600d07, was stopped two minutes in: the
integration SDC files named the flow variant in their header (``pass6_eco``),
and the clean run builds variant ``base``, so ``rebuilt``, which compares the
files whole, would have failed on all eight. A sign-off run of ``rebuilt`` on
a copy whose one SDC differed only in that header line failed on it. Commit
75e5105 takes the variant out of the header, and the clean clone was made
again from that commit.

The clean-checkout run
======================

``git clone`` of 75e5105 into a new folder beside the locked limits, an
empty build folder, then ``time make signoff`` (8 threads). It took 2 h 39 min
and ended ``SIGNOFF PASS`` with 30 checks passed (frozen, antenna, levels and
record not applicable, the last because the run records its figures),
``runs/release-signoff.txt``. ``rebuilt`` passed 11 of 11 items on the
committed views, and ``lock`` passed. The own checks all passed
(``runs/release-own-checks.txt``). The figures that the run recorded in
``runs/signoff.csv`` equal those of the hold ECO on closure's database above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis
     - 1:57
     - 60,804 cells
   * - Floorplan
     - 1:02
     - 
   * - Placement, scan stitching
     - 5:19
     - 
   * - Clock tree and repair
     - 6:49
     - 
   * - Global route and repair
     - 6:08
     - overflow 0
   * - Detailed route
     - 54:25
     - 0 violations
   * - Fill, GDS, final report
     - 3:30
     - 
   * - ECO
     - 46:26
     - 285 hold and 3 slew buffers, routed clean
   * - Final report and GDS of the ECO
     - 3:00
     - 
   * - Views
     - about 8 min
     - GDS, SPEF, both netlists, LEF, Liberty at SS and FF, eight SDCs
   * - Sign-off
     - about 17 min
     - ``SIGNOFF PASS``
   * - Own checks
     - about 6 min
     - all pass

The databases equal the ones built before, compared by SHA-1:
``1_synth.odb`` to ``5_1_grt.odb``, ``5_route.odb`` and ``6_final.odb`` are
bit-identical to run closure's (variant ``pass5``), and the ECO's
``6_final.odb`` to the hold ECO's on closure's database (variant ``pass6``).
The SPEF files differ only in their ``*DATE`` line and the GDS files only in
their write dates; the Verilog netlist and every committed view are equal.

``signoff run signoff/rfc_top.toml --release`` on the run's databases then
ended ``SIGNOFF PASS`` with 31 checks passed, frozen, antenna and levels
not applicable (``runs/release-release.txt``). Because ``make signoff``
records its figures rather than comparing them, one more sign-off run on
the same databases, without ``--record`` and with ``runs/signoff.csv`` as
committed at 75e5105 (run closure's figures), checked the release's figures
against that file: ``record`` passed 23 of 23 items and the run ended
``SIGNOFF PASS`` with 31 checks passed (``runs/release-record.txt``).

Worst paths of every mode and corner are in ``runs/release-paths.txt`` and
the IR reports of both workloads in ``runs/release-ir-func.txt`` and
``runs/release-ir-shift.txt``. The worst hold paths at FF are
``s_axil_wdata[2]`` to ``u_config.w_data[2]`` in ``shift`` and ``capture``
(+7.6 ps) and ``u_fill.beat_data[43]`` to ``u_fill.fill_data[171]`` in
``func`` and ``mbist`` (+9.2 ps).

The clock report (``flow/scripts/clock_report.tcl`` on the release database
with its extraction) gives the worst clock net at 53.4 ps at TT and 58.9 ps
at SS (``clknet_4_15_0`` of group 3), and the mean register arrival of
``clk`` at SS 364.3 ps with a spread of 41.6 ps (with the BUFx4 driving
cell on the pin, as above).

What failed or went unchecked
=============================

* The worst hold is +7.6 ps at FF against the ECO's 10 ps aim: the repair
  reads the flow's extraction before the rerouting, and sign-off extracts
  the rerouted database.
* The ECO stage now takes 50 minutes when it repairs, against 2 when it
  passes the database through: every repair reroutes the neighbours' nets
  as well, and detailed routing then works over most of the die.
* The mean insertion delay of ``clk`` at SS stays 364 ps with the driving
  cell on the pin, 334 ps from the pin without it (finding 3 of the closure
  work, open after three attempts; see ``runs/closure.rst``).
* The fill rows' gates differ by up to 37 ps in mean arrival, as in closure.
  No limit applies between them.
