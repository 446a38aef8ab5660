=======
closure
=======

This run takes fourth-pass's placement, whose inputs did not change, and
builds the clock tree, routing, ECO, views and sign-off again with the clock
tree work of commits 1a2a18d and d36370a (flow variant ``pass5``, 8 threads).
The steps are those of ``make signoff`` after placement: ``make eco
macro-libs views``, ``signoff run`` with every check (``--record``) and
``make own-checks``. The run's views were then copied to ``handoff/`` and
sign-off was run again on the same databases, as in fourth-pass. The RTL is
unchanged (96a5de0).

.. image:: closure-route.png
   :width: 280
   :alt: Routed rfc_top, run closure, after the ECO

The clock figures below come from ``flow/scripts/clock_report.tcl`` on each
run's final database with its extraction, one corner a session, with the
functional constraints. A level counts the cells between the root mux and
the net. The timing figures come from sign-off's reports.

Findings
========

Clock trunk edges
-----------------

*Cause.* The tree builder places its H-tree branch points over the whole
sink region of each group, and a point that falls on a macro is moved to the
macro's nearer edge, whatever side its loads are on. In fourth-pass the
four last-level buffers below ``clknet_2_1_0`` of group 0, whose leaves lie
mostly east of pixel column A, all stood at or west of the column's west edge
(x = 45 to 56 um, the edge at 53.4 um), and ``clknet_4_4_0`` ran from there to leaves 45 to 60 um
east, across the macros. Setting the tree builder's options did not move
them: with ``-no_obstruction_aware`` the worst such net still had 118 ps at
SS, with 20 um clusters 154 ps, with ``-sink_clustering_levels 2`` nothing
changed, and with 30 um between buffers 108 ps (all on the clock tree
database, placement parasitics). No slew bound applies to clock nets in
repair, since the Liberty limit is 320 ps.

*Fix* (``flow/scripts/cts_repair.tcl``). After the tree is built:

* every tree buffer below a clock gate moves to the centre of its loads, from
  the leaves up, and each leaf buffer then hangs on the nearest last-level
  buffer of its own tree, twice round (113 leaf buffers moved);
* each SRAM clock buffer is fed from the last-level net whose buffer stands
  nearest its clock pin, no longer from a higher trunk net;
* every tree buffer whose net has more than 40 ps at SS takes the next size
  up, BUFx16f and then BUFx24 (80 and 50 buffers).

The buffer driven by a clock gate keeps its place. Moved as well, it left the
ICGx1 driving a long wire and added 41 ps of insertion delay.

*Result.* Worst transition on any net of either tree, by level, fourth-pass
and closure (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - TT before
     - TT after
     - SS before
     - SS after
   * - 0 to 2, root mux and the ``clk_root`` tree
     - 4
     - 19.5
     - 17.4
     - 25.5
     - 23.5
   * - 3 and 4, clock gate outputs and the buffers after them
     - 12
     - 20.1
     - 27.6
     - 28.7
     - 38.5
   * - 5 and 6, group trunks
     - 33
     - 39.1
     - 46.8
     - 44.4
     - 57.5
   * - 7, last level of the group trees
     - 71 to 73
     - 132.5
     - 53.6
     - 138.1
     - 59.2
   * - 8, group leaves and the crossbar entry trunks
     - 842 to 844
     - 81.1
     - 49.8
     - 89.3
     - 57.5
   * - 9 to 11, crossbar and fill-row leaves
     - 164
     - 19.6
     - 21.0
     - 26.2
     - 26.9
   * - ``lite_clk``, every level
     - all
     - 29.4
     - 34.7
     - 37.7
     - 44.6

Every clock net now has edges within 60 ps at TT (worst 53.6 ps,
``clknet_4_15_0`` of group 3). The trunks above the last level got slower,
because their loads moved apart, but stay within 47 ps at TT. Sign-off's
clock slew at the register pins went from 30.5 to 25.4 ps.

Root balance
------------

*Cause.* The root balancing inserted BUFx12 cells after the earlier root mux
and rounded the count to the nearest whole buffer, 12 to 20 ps a step. The
last step overshot, and routing then moved the two means apart further.

*Fix.* The count is now rounded down, and what remains is taken up by the
Vt of the root buffers: each in turn tries RVT and SLVT and keeps whichever
brings the two mean arrivals nearest (``rfc_trim_roots`` in
``flow/scripts/clock.tcl``). The flavors share one layout, so the ECO runs the
same trim on the routed database with its extraction without touching a
wire. In this run the tree step ended 1.9 ps apart with six root buffers and
needed no trim, and the ECO read 2.9 ps and left it.

*Result.* Mean register arrival of each root, with the spread (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` before
     - ``lite_clk`` before
     - offset before
     - ``clk`` after
     - ``lite_clk`` after
     - offset after
   * - SS
     - 353.0 (91.5)
     - 375.2 (23.4)
     - +22.2
     - 364.0 (41.7)
     - 361.0 (30.6)
     - -3.0
   * - TT
     - 256.2 (75.7)
     - 272.7 (18.1)
     - +16.5
     - 266.0 (32.1)
     - 262.0 (24.4)
     - -4.0
   * - FF
     - 201.6 (67.0)
     - 215.5 (15.8)
     - +13.9
     - 211.0 (26.9)
     - 206.7 (21.2)
     - -4.3

The roots are within 5 ps of each other at all three corners. These means
take the clock pins driven as the constraints drive every input (a
BUFx4), which loads the ``clk`` pin more (16.9 fF against 7.7 fF). With ideal
edges at the pins, as the Liberty views and the integration SDC take them,
``lite_clk`` arrives 7.1 ps after ``clk`` at SS and 3.5 ps before it at FF. The 15.5 ps
named in fourth-pass's record was the tree step's own figure; on its final
database the offset was 22.2 ps at SS.

Insertion delay and skew
------------------------

Mean arrival at SS with minimum, maximum and spread, per clock gate (ps):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Before
     - After
   * - group 0
     - 1,730
     - 354.0 (306.9 to 398.4, 91.5)
     - 364.1 (354.1 to 389.6, 35.5)
   * - group 1
     - 1,732
     - 350.8 (338.1 to 364.5, 26.4)
     - 364.2 (353.0 to 374.5, 21.5)
   * - group 2
     - 1,739
     - 353.4 (339.2 to 367.8, 28.6)
     - 361.8 (348.3 to 374.0, 25.7)
   * - group 3
     - 1,847
     - 348.5 (332.5 to 357.9, 25.4)
     - 363.1 (355.3 to 377.0, 21.6)
   * - crossbar entries 0 to 3
     - 4 x 256
     - 360.6 to 366.2, spread up to 26.1
     - 367.8 to 371.0, spread up to 17.5
   * - fill rows 0 to 2
     - 3 x 128
     - 339.3 to 372.7, spread up to 4.7
     - 349.9 to 386.6, spread up to 7.4
   * - ``lite_clk`` references 0 to 15
     - 16 x 76 or 77
     - 376.2 on average, spread up to 9.0
     - 362.3 on average, spread up to 13.5
   * - ``lite_clk`` groups 0 to 3
     - 125
     - 361.7 to 365.7
     - 345.5 to 350.9

The late end came in by 9 ps (398.4 to 389.6) and the spread of ``clk``
halved, but the mean insertion of ``clk`` rose by 11 ps. The worst ``func``
path at SS gained 6.7 ps, from +11.0 to +17.7 ps. It is no longer a
register path between a late leaf of one group and an early leaf of another,
but the listed ``m_axi_arready`` input path. ``lite_clk``, balanced to
``clk``, lost 14 ps of insertion with one root buffer fewer.

Three attempts to bring the mean insertion itself down did not work, and this
item stays open with the figures above:

* Taking out the two buffer levels of the ``clk_root`` tree left the root
  mux (AO22x2) driving the eleven gates: 141 ps edges at the gates and a mean
  8 ps later.
* Clusters of 40 registers in 60 um, for one level less, gave leaf nets of
  104 ps at SS.
* Moving the buffers after the clock gates as well left each ICGx1 driving a
  long wire, 41 ps later on average.

What limits it is the floorplan. Every group's registers cover the whole
core, on both sides of pixel column A, so each group needs a full-die tree
of five buffer levels below its gate.

Test-mode input hold, flow against sign-off
-------------------------------------------

*Cause.* The merged flow SDC and the mode SDCs give the same figure when they
are read the same way. What moves the figure is the time at which
``at_mean_arrival`` picks its reference register. Read before the
parasitics, it picks on ideal wires a register whose arrival is off the mean
once the wires count, and every budget of that clock moves with it. The
worst test-mode input path of this run (``m_axi_rdata[101]`` to
``u_fill.beat_data[101]``, ``shift``, SS), timed in OpenSTA on the closure
database:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Extraction read first
     - SDC read first
   * - ``flow/sdc/flow.sdc`` (the flow's merged SDC)
     - +6.90 ps
     - -9.60 ps
   * - ``flow/sdc/shift.sdc`` (the sign-off mode)
     - +6.90 ps
     - -9.60 ps
   * - sign-off's own run
     - +6.9 ps
     -

On fourth-pass's database the same comparison gave +14.50 ps and +3.95 ps
(``m_axi_rdata[73]``) for both SDCs, with sign-off at +14.5 ps.

*Fix.* The flow's last timing session, the ECO, reads the extraction of every
corner before it sources the flow SDC, so its reference registers are picked
as sign-off picks them. The other differences named in fourth-pass (the
``-add_delay`` budgets, case analysis) change nothing on these paths. The
ECO's figure and sign-off's agree in this run: worst hold +1.38 ps in the
ECO, +1.4 ps in sign-off (``func`` and test modes, FF), and worst setup
+16.5 ps against +17.7 ps. The 11 ps that fourth-pass's notes carried over
from second-pass was not reproduced, and second-pass's ECO session no longer
exists to read it from.

Hazard reach
------------

The bench now counts replay kills, replayed lookups, walk restarts, both
credit stalls and the drain wait in a second build with a probe bound into
the design (``make hazards``, part of ``make bench``). Every directed case
fails when a hazard that it is built for stays at zero, as shown once with
``+hazard_hold=replay_kill``. Every hazard is reached; the counts are in
*Vailima-RFC design review*, section Hazard counts.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Placement
     - none
     - fourth-pass's, copied
   * - Clock tree and repair
     - 8:34
     - 113 leaf buffers moved, 130 tree buffers made larger, 12 SRAM clock
       buffers, 6 root buffers on ``lite_clk`` 1.9 ps from ``clk``, no port
       register moved, 5,125 hold buffers
   * - Global route and repair
     - 7:17
     - overflow 0; 12 setup buffers (+2.0 ps), 233 hold buffers
   * - Detailed route
     - 1:04:31
     - 0 violations, 450,200 um
   * - ECO
     - about 2 min
     - roots 2.9 ps apart, no trim; setup +16.5 ps, hold +1.4 ps, slew
       slack 25.8 ps in the flow's view, so the database passed unchanged
   * - Views
     - about 7 min
     - GDS, SPEF, both netlists, LEF, Liberty at SS and FF, eight SDCs
   * - Sign-off
     - 23 min at 8 cores
     - ``runs/closure-signoff.txt``, worst paths in ``runs/closure-paths.txt``
   * - Own checks
     - about 10 min
     - all pass, ``runs/closure-own-checks.txt``

Sign-off
========

The first sign-off run ended ``SIGNOFF FAIL`` with 29 checks passed and one
failed, ``rebuilt``, because the committed views were fourth-pass's and no
SDC view was committed yet::

   FAIL  rebuilt      0 of 4 items passed, 1 s
           fail handoff/rfc_top_fast.lib: 2040 entries differ from build/views/rfc_top_fast.lib
           fail handoff/rfc_top_slow.lib: 2085 entries differ from build/views/rfc_top_slow.lib
           fail handoff/rfc_top.lef: differs from build/views/rfc_top.lef
           error run: rebuilt.committed: there is no file handoff/*.sdc

The run's text views were copied to ``handoff/`` and sign-off was run again
on the same databases (``runs/closure-final.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - fourth-pass
     - closure
   * - Setup, ``func`` and ``mbist``, SS / TT / FF
     - +11.0 / +127.7 / +184.9 ps
     - +17.7 / +128.3 / +187.1 ps
   * - Setup, ``shift`` and ``capture``, SS
     - +4,671 ps
     - +4,688 ps
   * - Hold, ``func`` and ``mbist``, SS / TT / FF
     - +16.7 / +13.2 / +9.3 ps
     - +10.2 / +8.5 / +1.4 ps
   * - Hold, ``shift`` and ``capture``, SS / TT / FF
     - +14.5 / +13.2 / +9.3 ps
     - +6.9 / +8.0 / +1.4 ps
   * - Data slew, worst at SS (limit 320 ps)
     - 264 ps
     - 289 ps
   * - Clock slew at register pins, TT (limit 60 ps)
     - 30.5 ps
     - 25.4 ps
   * - Worst clock net, TT (own report)
     - 132.5 ps
     - 53.6 ps
   * - Port skew, worst at SS (limit 46.9 ps for ``clk``)
     - 28.5 ps
     - 21.7 ps
   * - Root offset, SS
     - +22.2 ps
     - -3.0 ps
   * - IR drop, functional workload, VDD / VSS (limit 2.4%)
     - 1.42% / 1.25%
     - 1.32% / 1.30%
   * - IR drop, shift workload, VDD / VSS (own script)
     - 0.05% / 0.06%
     - 0.06% / 0.06%
   * - Placed standard cells
     - 66,722
     - 66,369
   * - Cell area
     - 9,201 um2
     - 9,187 um2
   * - Power, functional workload at TT
     - 62.6 mW
     - 62.6 mW
   * - SLVT share / hold-buffer area (own script)
     - 10.69% / 4.52%
     - 10.73% / 4.25%

The IR reports of both workloads, with a drop map of each rail, are
``runs/closure-ir-func.txt`` and ``runs/closure-ir-shift.txt``. A third
sign-off run with ``--release`` on the same databases also ended ``SIGNOFF
PASS`` with 31 checks passed (``runs/closure-release.txt``).

What failed or went unchecked
=============================

* Hold margin. The worst hold fell from +9.3 to +1.4 ps
  (``u_rob.read_addr[58]`` to pixel bank 7, FF). The global-route repair left
  10 ps, detailed routing took most of it, and the ECO repairs only below
  0 ps, so it passed the database unchanged. Flat timing at the SoC may read
  hold inside a block a few ps worse than the block alone.
* The mean insertion delay of ``clk`` is 11 ps higher (above).
* The ECO's root trim had nothing to do in this run, so it was exercised only
  on a copy of the tree database (aimed 9 ps, reached 6.4 ps with one RVT
  root buffer).
* The run is not one ``make signoff`` command: it copied fourth-pass's
  placement and ran the later targets of ``make signoff`` in order, so
  synthesis and placement were not rebuilt here.
* The fill rows' gates differ by up to 37 ps in mean arrival (33 ps before).
  No limit applies between them.
