=========
shiftgate
=========

Run shiftgate is release 1.2: the shift gate ECO on release 1.1's final
database. The chain shift simulation found all twelve SRAM macros read or
written at random on group 0's shift edges of releases 1.0 and 1.1, because
their enables come from chain flops and nothing held them in ``shift``.
Release 1.2 holds ``ce_in`` and ``we_in`` low while ``scan_mode`` and
``scan_en`` are 1 (``eco/shiftgate/rtl.patch``).

.. image:: shiftgate-route.png
   :width: 280
   :alt: Routed rfc_top, run shiftgate, release 1.2

The fault
=========

The requirements limit the current of each shift edge, and the stagger
gives each edge a quarter of the flops. The macros hang on group 0's branch,
so their accesses all fall on group 0's edges. With the SRAM access check
and the per-edge charge added to the own checks for this release, the
databases of releases 1.0 and 1.1, rebuilt in this checkout, give
(``runs/shiftgate-before.txt``, release 1.1):

::

   FAIL group 0: 12 SRAM clock pulses, 0 to 12 accesses per edge
   FAIL 11253 SRAM accesses in shift (4901 with ce_in 1, 6352 with X or Z), first at edge 0 (u_pixel_store.g_bank[4].u_sram.u_macro, ce_in x, we_in x), 12 of 12 macros accessed
     edge      cells pJ   SRAM pJ  total pJ  SRAMs clocked, accessed
     group 0     19.250    25.514    44.764  12, 12
     group 1     19.250     0.000    19.250  0, 0
     heaviest edge: group 0, 1.75 times the mean edge

Group 0's edge carried 2.3 times the charge of each other edge.

The change
==========

* RTL: ``scan_shift`` (``scan_mode & scan_en``) goes to both SRAM wrappers,
  which AND its inverse into ``macro_ce`` and ``macro_we`` behind the BIST
  select. ``func``, ``mbist`` and ``capture`` are unchanged. The patched copy
  passes the bench (17 of 17), coverage, mutants and the eight faults.
* Layout (``eco/shiftgate/shiftgate.tcl``, ``make shiftgate-eco``): beside
  each macro a NAND2 of ``scan_mode`` and the nearest ``scan_en`` net gives
  the run signal, and an AND2 at ``ce_in`` and at ``we_in`` passes the old
  enable while it is high. Each macro column takes ``scan_mode`` through a
  BUFx4 of its own. The run signal's hold against ``test_clk`` is repaired
  on the AND inputs alone, and register inputs on the rerouted neighbour
  nets are guarded within 2.4 ps of the start's worst hold. Only new cells
  are legalized, and their nets and their neighbours' are routed again.
* The goals were set before the first run, from a trial of the stage to
  global routing on release 1.0's globally routed database (47 cells,
  232 nets).

Three runs of the stage
=======================

.. list-table::
   :header-rows: 1

   * - Run of the stage
     - Cells added
     - Nets routed again
     - Result
   * - first
     - 89 (36 gates, 14 hold buffers, 39 guards)
     - 1,142
     - stopped before detailed routing: both over their goals (80 and 600)
   * - second
     - 50 (36 gates, 14 hold buffers)
     - 219
     - routed clean in 41 min; sign-off found 386 ps of slew at SS (limit
       320 ps) on four NAND inputs, and was stopped
   * - third (the release)
     - 39 (36 gates, 3 scan_mode buffers)
     - 233
     - routed clean; ``SIGNOFF PASS``, 31 checks passed

* The first run guarded every register input within 1.0 ps of the worst
  hold anywhere, as the framing ECO does for its new clock sinks. Release
  1.1's hold repair left many inputs there, so it placed 39 buffers far from
  any change, and their neighbours' nets would have been routed again too.
  This ECO adds no clock sink and moves no start cell, so hold away from its
  cells keeps its value: the stage now guards only inputs on the rerouted
  neighbour nets (none were within 2.4 ps).
* In the second run the NANDs of the two east columns took ``scan_mode``
  from one BUFx3 at (72.6, 78.0) um, up to 150 um from the top macros, with
  13 loads on its net. The stage had not checked slew on the new nets. Its
  sign-off, up to the point where it was stopped, passed ``frozen`` 6 of 6,
  ``slack`` 72 of 72, ``lvs``, ``parasitics`` and ``corners``, and ``equiv``
  passed in a run of its own on that database. The third run gives each
  macro column its own BUFx4 at the centroid of its NANDs, which also added
  enough delay that no hold buffer was needed, and prints the slew and
  capacitance violators before routing (none).

The stage's lines, from its log (third run):

::

   Shift gate: release 1.1 database, worst setup 14.46 ps, worst hold 8.75 ps
   Shift gate: 4 scan_mode and 272 scan_en nets to tap
   Shift gate: 36 gates on 24 macro enable pins
   Shift gate: 3 scan_mode buffers, one a macro column
   Shift gate: gates in, macro enable pins: worst setup 30.476843 ps, worst hold 23.147928 ps
   Shift gate: 0 hold buffers on the run inputs, repaired to 12.4 ps
   Shift gate: hold repaired, macro enable pins: worst setup 30.476843 ps, worst hold 23.147928 ps
   Shift gate: 0 repair buffers
   Shift gate: shift-mode hold of the start database 9.17 ps at its worst, 6038 inputs listed
   Shift gate: 0 buffers on touched paths
   Shift gate: 1157 fill cells lifted around the new cells
   Shift gate: 1105 fill cells back in place, 52 under new cells removed
   Shift gate: placed, macro enable pins: worst setup 30.478287 ps, worst hold 23.295698 ps
   Shift gate: 39 new, resized or moved cells, 71 of their nets and 162 neighbours' nets to route again

The run paths' hold after placement was 23.3 ps at the least. The stage
ran from 17:55 to 18:53 at 8 threads (detailed routing: 679 violations
after the first pass, then 197, 182 and 0, in 47 minutes beside a sign-off
run of the second run's database), and the final report and GDS to 18:56.
The database is variant ``base_shiftgate`` of ``make shiftgate-eco``
(SHA-1 ``0662c4cfa6f20d76f2b25f7dbe5261448d63e3c5``).

Sign-off
========

``make shiftgate-views-commit`` built the views and copied them to
``handoff/1.2/`` (commit 0c6674c). ``signoff run
signoff/rfc_top_shiftgate.toml -j 8 --record`` with ``release``, ``synth``
and ``shiftgate`` set to the databases above then ran for 30 minutes and
ended ``SIGNOFF PASS rfc_top_shiftgate: 31 passed``
(``runs/shiftgate-signoff.txt``). The goals:

* cells_added 39 (at most 80), cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 271 (at most 600);
* hold_slack_ns 0.008664 ns, 8.66 ps (at least 7.5 ps).

``frozen`` 6 of 6, ``equiv``, ``rtl``, ``rebuilt`` 12 of 12, ``faults`` 8 of
8, ``gatesim`` 24 of 24 and ``mutants`` (29 of 30 over all modules, the
known equivalent survivor in the clamp, and 20 of 20 in control logic)
passed. Worst paths of every mode and corner are in
``runs/shiftgate-paths.txt``.

.. list-table::
   :header-rows: 1

   * - Target
     - framing-b (1.1)
     - shiftgate (1.2)
   * - Setup, ``func`` and ``mbist``, SS / TT / FF
     - +14.5 / +128.4 / +187.5 ps
     - +15.3 / +127.9 / +186.9 ps
   * - Setup, ``shift`` and ``capture``, SS
     - +4,652 ps
     - +4,652 ps
   * - Hold, ``func`` and ``mbist``, SS / TT / FF
     - +13.4 / +16.6 / +9.3 ps
     - +14.9 / +16.0 / +9.3 ps
   * - Hold, ``shift`` and ``capture``, SS / TT / FF
     - +12.2 / +14.3 / +9.2 ps
     - +11.4 / +13.0 / +8.7 ps
   * - Data slew, worst at SS (limit 320 ps)
     - 273 ps
     - 273 ps
   * - Clock slew at register pins, TT (limit 60 ps)
     - 25.3 ps
     - 25.3 ps
   * - Port skew, worst at SS
     - 22.7 ps
     - 22.3 ps (``test_clk``; ``clk`` 15.4, ``lite_clk`` 17.9 ps)
   * - IR drop, functional workload, VDD / VSS (limit 2.4%)
     - 1.32% / 1.30%
     - 1.32% / 1.30%
   * - Standard cells (own count) / cell area
     - 66,720 / 9,213 um2
     - 66,759 / 9,217 um2
   * - Power, functional workload at TT
     - 62.7 mW
     - 62.7 mW

The worst hold is now ``s_axil_wdata[12]`` to ``u_config.w_data[12]`` in
``shift`` and ``capture`` at FF (+8.66 ps; 9.54 ps in release 1.1's
shift-mode list). The ECO did not touch that register's nets, and it was on
no rerouted neighbour net that the stage listed. The 0.9 ps loss was read
and not traced.

Own checks
==========

The own checks on the ECO's database with its chain description all pass
(``runs/shiftgate-own-checks.txt``): four-state reset simulation 11 of 11,
the chain shift simulation on all 16 chains with at most 2,447 flops an edge
(limit 2,447) and no SRAM access, the scan structure check with 5 lockup
latches, SLVT share 10.68%, hold-buffer area 4.46%, and shift IR drop.

::

   PASS group 0: 12 SRAM clock pulses, 0 accesses per edge
   PASS no SRAM access in shift: 12 macros, 14688 clock pulses, ce_in 0 at every one
   shift power 1.925 mW: cells 1.925 mW, SRAM accesses 0.000 mW
     group 0     19.247     0.000    19.247  12, 0
     heaviest edge: group 0, 1.00 times the mean edge
     ce_in held low in shift on 12 of 12 SRAMs, taken as idle; an access takes 2.814 pJ (fakeram_256x64), 0.750 pJ (fakeram_32x46)
   PASS shift IR: VDD 0.05%, VSS 0.06% within 2.4% at 1.92 mW

.. list-table::
   :header-rows: 1

   * - Shift charge per ``test_clk`` edge (own model, TT)
     - release 1.1
     - release 1.2
   * - group 0's edge
     - 44.8 pJ (19.3 cells, 25.5 SRAM)
     - 19.2 pJ
   * - each other edge
     - 19.3 pJ
     - 19.2 pJ
   * - heaviest edge against the mean
     - 1.75
     - 1.00
   * - shift power at 100 MHz
     - 2.563 mW
     - 1.925 mW

What failed or went unchecked
=============================

* ``equiv`` compares the netlists with ``scan_mode`` and ``scan_en`` at 0, so
  it does not see the hold itself. The chain shift simulation on the final
  netlist does: it fails on releases 1.0 and 1.1 and passes here.
* The RTL bench can't show an SRAM access in ``shift``: the RTL has no
  chains, and ``rst_n`` holds the pipeline idle there. Sign-off's mutants
  check set the mutant that drops the hold of ``we_in`` aside by its rule for
  a RAM's idle pins and scan mode.
* The trial that set the goals used a one-line stand-in for the shift-mode
  hold list, so it did not show how many inputs the "anywhere" guard would
  take on release 1.1's database.
* The own hold-buffer share counts the buffers that ``repair_timing`` names
  (``holdN``); the ECOs' own hold and guard buffers are not in it.
* This is not a literal clean-checkout ``make signoff``: the make targets
  that it runs ran in order in this checkout from an empty build folder.
* The worst hold fell 0.5 ps against release 1.1 (9.17 to 8.66 ps at FF in
  ``shift``) on a path that the ECO did not touch; not traced.
* Nothing else failed. ``signoff run --release`` on the same databases then
  ended ``SIGNOFF PASS`` with 32 checks passed, ``record`` 23 of 23 among
  them (``runs/shiftgate-release.txt``).
