=======
framing
=======

Run framing is the database of release 1.1: release 1.0's final database
with one functional ECO, framing each fill line by its beat count and
reporting a misplaced ``m_axi_rlast`` in STATUS bit 3 (*Vailima-RFC
interface*, sections AXI4 bursts and Registers). ``rtl/``, ``tb/``,
``model/``, the flow scripts and ``signoff/rfc_top.toml`` are those of
release 1.0. The RTL, bench and model changes are the patches in ``eco/``,
which ``make framing-src`` applies to a copy in ``build/framing/src``.

.. image:: framing-route.png
   :width: 280
   :alt: Routed rfc_top, run framing, release 1.1

The start database
==================

Release 1.0 was built again from synthesis in this checkout (``make eco``,
8 threads), with its RTL and flow files as at 75e5105. Its text views (LEF, Liberty,
the eight integration SDCs) equal the committed ``handoff/`` files byte for
byte, its chain description equals ``handoff/rfc_top.scan.json``, the ECO
reported the same repair as run release (267 endpoints, 285 hold and 3 slew
buffers, 4,930 nets rerouted), and its own checks pass with run release's
figures (66,657 cells, SLVT 10.68%, hold buffers 4.47%). The SHA-1 of its
final database is ``fd439bed09cf6523a26070e219f8c5367439e323``.

The change
==========

``rfc_fill`` counts the beats it accepts. ``row_next`` is the row that the
beat in the input register leaves behind, and ``beat_last`` is set on the
beat that takes row 3, so ``beat_last`` stays a register and the line write
keeps its timing. ``framing_error`` pulses in the accept cycle of a beat
whose ``m_axi_rlast`` disagrees with the count. ``rfc_config`` stretches the
pulse over two ``clk`` cycles (``framing_delay``, ``framing_level``) and
holds it in ``status_framing``, STATUS bit 3, like bit 0.

At gate level two registers change their next state, the line framing
register (named ``u_fill.fill_done`` in the netlist) and STATUS read data
bit 3, and three are new. Synthesis of the patched RTL at release 1.0's
settings keeps every other register's name.

The ECO stage
=============

``make framing-eco`` synthesizes the patched RTL (variant
``base_framing_synth``), writes the cones with ``eco/cones.py`` and runs
``eco/framing.tcl`` on release 1.0's final database with its extraction,
then the stock final report and GDS. The stage:

* copies the fan-in cones of the five registers from the patched netlist,
  105 gates with buffers taken out, and connects their inputs to the
  registers and ports of the database, each at the nearest buffer of the
  same signal;
* sweeps the gates that no longer reach a pin, 53 of them, keeping
  registers, macros and the ports' input buffers;
* places each new cell at the mean of what it connects to, the two framing
  flops beside the fill unit's input registers and the STATUS flop beside
  STATUS bit 0;
* puts the three flops on chains of groups 1 to 3, one each, on chains of
  611 flops, with a lockup latch for the ``lite_clk`` flop at the start of
  chain 6, and clocks each from the nearest leaf of its group and tree;
* repairs hold on the new paths to 12.4 ps, the flow's 10 ps margin plus the
  2.4 ps that routing took in release 1.0's hold ECO, with buffers at the
  pin, and guards the paths it touches (below);
* lifts fill around the new cells, legalizes them with every start cell
  locked, and puts back every fill cell that no new cell covers;
* destroys the wires of changed nets and of the cells beside each new cell,
  routes them again and writes its chain description with
  ``eco/chains.py``.

The stage's lines, from its log:

::

   Framing: release 1.0 database, worst setup 16.92 ps, worst hold 7.78 ps
   Framing: 108 cells added, 53 dead cells removed
   Framing: u_config.framing_delay$_SDFF_PP0_ on clk of group 2, clock clknet_leaf_112_u_scan_ctrl.g_group[2].u_clk_gate.gated_clk, chain 10 after u_tag_lookup.u_line_state.count[1][228]$_SDFF_PP0_ (16.6 um more scan wire)
   Framing: u_config.framing_level$_SDFF_PP0_ on clk of group 3, clock clknet_leaf_109_u_scan_ctrl.g_group[3].u_clk_gate.gated_clk, chain 14 after u_tag_lookup.u_line_state.count[1][226]$_SDFF_PP0_ (14.6 um more scan wire)
   Framing: u_config.status_framing$_SDFF_PP0_ on lite of group 1, clock clknet_1_1__leaf_u_scan_ctrl.g_group[1].u_lite_gate.gated_clk, chain 6 after - (1.0 um more scan wire)
   Framing: 0 port registers moved to another leaf
   Framing: 1 hold buffers on 12 register and latch inputs, repaired to 12.4 ps
   Framing: 0 repair buffers
   Framing: u_fill.beat_data[16]$_DFF_P_/D held 8.15 ps, now 18.92 ps
   Framing: u_config.w_data[2]$_DFFE_PP_/D held 7.78 ps, now 18.26 ps
   Framing: 2 buffers on touched paths under 10.2 ps of hold
   Framing: 2616 fill cells lifted around the new cells
   Framing: 2460 fill cells back in place, 156 under new cells removed
   Framing: 112 new, resized or moved cells, 247 of their nets and 1351 neighbours' nets to route again
   chains: 9788 flops, chains 611 to 612 long, groups 2447 2447 2447 2447, a quarter rounded up is 2447

The stage ran from 20:56 to 21:48 at 8 threads: 5 minutes to the routing,
46 minutes of detailed routing (3,316 violations after the first pass, then
353, 305, 6 and 0), then fill. The final report and GDS took 4 minutes more.
The hold figures above are the flow's OpenSTA on release 1.0's extraction
with each new or changed net's wire estimated at 0.2 fF/um of its half
perimeter. The database is variant ``base_framing2``: the commands that ``make -n
framing-eco FRAMING_VARIANT=base_framing2`` prints after the synthesis step,
run on the first run's synthesis (variant ``base_framing_synth``), so that
the first run's variant stayed readable beside it.

First runs and their fixes
==========================

The first run on this database routed clean and its sign-off failed four
checks. Each was traced, and the stage or the configuration changed, before
the run recorded here; the hold change did not reach its goal (see
Sign-off).

* ``frozen``: the ``except`` list was still empty. It now names the swept
  cells and the four new clock sinks, each group with its reason.
* ``electrical`` (``port_buffers``): the sweep had removed ``m_axi_rlast``'s
  input buffer, which fed only the old framing gate, and the new gates took
  the pin's net. Ports' input buffers now stay, and new logic takes their
  output.
* ``goals`` (``hold_slack_ns`` 6.68 ps against at least 7.5 ps): the worst
  endpoint of release 1.0, ``s_axil_wdata[2]`` to ``u_config.w_data[2]`` in
  the test modes, lost 0.9 ps. Its capture edge came 0.6 ps later, because
  the new ``lite_clk`` flop loaded its branch of the tree, and one of its
  nets was routed again. Register inputs within 1 ps of the start's worst
  hold, and those on touched nets within 2.4 ps, now get a buffer at the pin
  before routing.
* ``faults``: the configuration was edited while the run read it, and every
  planted fault's run stopped on the changed variables.

Three later attempts were stopped in detailed routing. In each, the log
showed that no guard buffer had been placed; the guard's pin set was widened
twice, and a session that printed the guard's slacks then showed the cause:
the hold loops converted the slacks that ``get_property`` gives, already in
ps, from seconds a second time, so only negative slacks had been repaired,
in the first run too. Since
the fix, the stage's hold lines above give the slack before and after each
buffer.

Sign-off
========

``make framing-views-commit FRAMING_VARIANT=base_framing2`` built the views
and copied them to ``handoff/1.1/``, then ``signoff run
signoff/rfc_top_framing.toml -j 8 --record`` with ``release``, ``synth`` and
``framing`` set to the databases above (the command of ``make signoff``) ran
for about 24 minutes and ended ``SIGNOFF FAIL`` with 30 checks passed and one
failed (``runs/framing-signoff.txt``):

* ``frozen`` 7 of 7: ports, pins, pin order and outline unchanged; placement
  and clock tree unchanged but for the names in ``except``. Figures:
  cells_added 112, cells_removed 53, cells_resized 0, cells_moved 0,
  nets_rerouted 1,516.
* ``equiv`` proved the ECO's netlist equal to the patched RTL's synthesis,
  register by register, and ``rtl`` matched it to the patched RTL.
* ``rebuilt`` 12 of 12: the committed ``handoff/1.1/`` files, the chain
  description included, equal the ones just built.
* ``faults`` 8 of 8: each of the five framing faults and the three memory
  faults fails its bench run.
* ``goals`` 9 of 10: cells added, removed, resized and moved and nets
  rerouted are within the bounds set before the run, and
  ``hold_slack_ns`` is 6.97 ps against at least 7.5 ps.

The failing goal is the ECO's own: every hold limit is met. The worst path
is ``s_axil_awaddr[5]`` to ``u_config.aw_addr[5]`` in ``shift`` and
``capture`` at FF. That register shares its ``lite_clk`` leaf
(``clknet_1_1__leaf_u_scan_ctrl.g_group[1].u_lite_gate.gated_clk``, 18
sinks) with the new ``status_framing`` flop and the new lockup latch. The ECO
places the latch midway between the flop that it follows and the first flop
of chain 6, here 51 um from the flop, so the leaf gained that much wire and
its capture edge came later; the latch's clock pin is also the worst clock
pin at TT (34.9 ps). In the flow's view before routing, with the leaf's old
extraction, the register still held over 10.2 ps, so neither hold guard took
it. The row stood in ``signoff/pending`` until run framing-b
(``runs/framing-b.rst``), which places the latch beside the flop whose clock
it takes, so that the long wire is the latch's output, a shift path, and
guards that leaf's registers by their shift-mode hold.

The own checks on the ECO's database with its chain description all pass
(``runs/framing-own-checks.txt``): four-state reset simulation 11 of 11,
chain shift simulation on all 16 chains with at most 2,447 flops an edge
against a limit of 2,447, the scan structure check, SLVT share and hold-buffer
area, and shift IR drop. Worst paths of every mode and corner are in
``runs/framing-paths.txt`` and the IR reports in ``runs/framing-ir-func.txt``
and ``runs/framing-ir-shift.txt``.

Targets against release 1.0
===========================

Release 1.0's figures are run release's (``runs/release.rst``). Release
1.1's come from the sign-off run above and the own checks on the ECO's
database with its own chain description.

.. list-table::
   :header-rows: 1

   * - Target
     - release (1.0)
     - framing (1.1)
   * - Setup, ``func`` and ``mbist``, SS / TT / FF
     - +18.3 / +127.9 / +187.0 ps
     - +15.3 / +128.8 / +187.6 ps
   * - Setup, ``shift`` and ``capture``, SS
     - +4,687 ps
     - +4,666 ps
   * - Hold, ``func`` and ``mbist``, SS / TT / FF
     - +14.9 / +16.9 / +9.2 ps
     - +13.6 / +15.5 / +8.2 ps
   * - Hold, ``shift`` and ``capture``, SS / TT / FF
     - +11.3 / +14.1 / +7.6 ps
     - +12.2 / +14.6 / +7.0 ps
   * - Data slew, worst at SS (limit 320 ps)
     - 273 ps
     - 273 ps
   * - Clock slew at register pins, TT (limit 60 ps)
     - 25.5 ps
     - 34.9 ps (the new lockup latch)
   * - Worst clock net at TT (own report)
     - 53.4 ps
     - 53.4 ps
   * - Port skew, worst at SS
     - 21.5 ps
     - 22.7 ps
   * - IR drop, functional workload, VDD / VSS (limit 2.4%)
     - 1.32% / 1.30%
     - 1.32% / 1.30%
   * - IR drop, shift workload, VDD / VSS
     - 0.06% / 0.06%
     - 0.06% / 0.06%
   * - Standard cells (own count)
     - 66,657
     - 66,716
   * - Cell area
     - 9,208 um2
     - 9,213 um2
   * - Power, functional workload at TT
     - 62.7 mW
     - 62.7 mW
   * - SLVT share / hold-buffer area (own script)
     - 10.68% / 4.47%
     - 10.69% / 4.46%
   * - Chain flops per group, chain lengths
     - 2,447 / 2,446 / 2,446 / 2,446; 611 to 612
     - 2,447 each; 611 to 612
   * - Lockup latches
     - 4
     - 5
   * - Bench, hit windows per 1000 cycles / hit latency
     - 1000 / 7 cycles
     - 1000 / 7 cycles

The worst setup path at SS is now ``u_rob.retire_slot[19]`` to
``u_tag_lookup.u_line_state.count[0][464]`` (+15.3 ps), a path that the ECO
did not change logically; release 1.0's worst was ``m_axi_arready`` to
``u_miss_queue.address_line[25]`` (+18.3 ps). It was read and not traced
further.

Insertion delay
===============

Two definitions are in use, and each figure below names its own.

* From the pin, ideal edge, no driving cell (the integration notes' figure,
  from ``make framing-views``): ``clk`` 333.3 ps at SS and 203.5 ps at FF,
  ``lite_clk`` 341.6 and 200.5 ps. Release 1.0: 333.6 / 203.6 ps and
  340.8 / 200.0 ps (the same views rebuilt in this checkout; the notes round
  ``clk`` at SS to 334 ps).
* With the flow SDC's BUFx4 driving cell on the pin (the run records' figure,
  ``flow/scripts/clock_report.tcl`` at SS on the final extraction): ``clk``
  mean 364.3 ps over 8,458 registers, spread 41.8 ps; ``lite_clk`` 362.2 ps
  over 1,347, spread 29.6 ps. Release 1.0: ``clk`` 364.3 ps, spread 41.6 ps,
  ``lite_clk`` 361.6 ps.

``lite_clk`` arrives 0.6 to 0.8 ps later than in release 1.0: the new
``status_framing`` flop and the lockup latch load the leaf of group 1's
``lite_clk`` gate, whose worst pin transition at TT rose to 34.7 ps (the
latch's clock pin; release 1.0's worst clock pin was 25.5 ps, limit 60). The
worst clock net at TT is 53.4 ps, as in release 1.0.

What failed or went unchecked
=============================

* One ``make signoff`` from a clean checkout, building both releases and
  signing off both configurations, has not run, so release 1.1 is not
  declared. Neither has ``signoff run --release`` on the ECO configuration,
  which would fail on the open goal.
* ``hold_slack_ns`` misses the ECO's goal (above); it is the one row in
  ``signoff/pending``.
* The database was built from the commands of ``make framing-eco`` after its
  synthesis step, not by the make target itself, which the first run used.
* The integration SDC files of release 1.1 say in their header that they
  come from the database of ``make eco``; ``flow/scripts/integration_sdc.tcl``
  is release 1.0's and was left unchanged.
* The hazard build (``make hazards``) runs release 1.0's bench only.
* The ID register reads 0x5246_4301 in both releases.
* The LEF differs from release 1.0's in its obstructions only, where wires
  were routed again; pins and outline are equal.
* The setup loss of 3 ps at SS was read, not traced or repaired.
