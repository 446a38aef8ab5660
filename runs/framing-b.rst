=========
framing-b
=========

Run framing-b is the framing ECO of release 1.1 (``runs/framing.rst``) run
again on release 1.0's database with two changes to ``eco/framing.tcl``,
made for the one item that run framing missed: its own hold goal, 6.97 ps
against at least 7.5 ps. The RTL, bench and model patches, the synthesis of
the patched RTL (variant ``base_framing_synth``) and the start database are
run framing's.

.. image:: framing-b-route.png
   :width: 280
   :alt: Routed rfc_top, run framing-b, release 1.1

The cause in run framing
========================

The worst hold path of run framing was ``s_axil_awaddr[5]`` to
``u_config.aw_addr[5]`` in ``shift`` and ``capture`` at FF. Its register
shares a ``lite_clk`` leaf of group 1
(``clknet_1_1__leaf_u_scan_ctrl.g_group[1].u_lite_gate.gated_clk``) with the
new ``status_framing`` flop and the new lockup latch of chain 6, which the
stage had placed midway between that flop and chain 6's first ``clk`` flop,
51 um from the flop. The flow's OpenSTA with release 1.0's and run
framing's extractions, the fast corner's libraries and the shift SDC, read
once with the clock tree propagated (as sign-off reads it), gives the same
worst as sign-off (7.59 and 6.97 ps) and, for the registers of that leaf:

.. list-table::
   :header-rows: 1

   * - Register input, shift FF hold
     - release 1.0
     - framing
     - framing-b
   * - ``u_config.aw_addr[5]/D``
     - 11.87 ps
     - 6.97 ps
     - 21.28 ps (guarded)
   * - ``u_config.status_mbist_fail[10]/D``
     - 12.44 ps
     - 7.47 ps
     - 21.82 ps (guarded)
   * - ``u_config.status_mbist_fail[4]/D``
     - 15.83 ps
     - 10.82 ps
     - 13.38 ps
   * - ``u_config.w_data[13]/D``
     - 15.89 ps
     - 10.30 ps
     - 14.27 ps

So the leaf lost about 5 ps in run framing and 1.6 to 2.5 ps in run
framing-b. The stage had not seen the loss: it times the flow's SDC, in
which the ``s_axil`` inputs are timed against ``lite_clk`` itself. In shift
mode every input is timed against ``test_clk`` at the mean arrival of the
``clk`` tree's flops, so a later ``lite_clk`` capture edge shows there, and
there only. In func mode ``aw_addr[5]`` held 14.74 ps before the ECO, over
every guard.

The changes
===========

* The lockup latch is placed beside the flop whose clock it takes (the new
  ``lite_clk`` flop at a chain's start, or the last ``clk`` flop before one
  at a chain's end), so its clock pin adds no wire to that leaf. The long
  wire is then the latch's output, a shift path.
* ``eco/shift_hold.tcl`` (a step of ``make framing-eco``) reads release
  1.0's final database with its extraction, the fast corner's libraries and
  the shift SDC, and lists the hold of every register and latch input under
  20 ps (6,065 inputs, worst 7.59 ps at ``u_config.w_data[2]``). It fails on
  an empty list, which was seen once with a limit of 0 ps.
* The stage guards a register input with a buffer at the pin when its hold,
  in func mode (the stage's session) or in shift mode (that list), is under
  the start's worst plus 5.0 ps on a leaf that gained a sink (the loss
  measured above bounds it), plus 2.4 ps on a sibling leaf or on a rerouted
  neighbour's net, and plus 1.0 ps anywhere.

The stage's lines, from its log:

::

   Framing: release 1.0 database, worst setup 16.92 ps, worst hold 7.78 ps
   Framing: 108 cells added, 53 dead cells removed
   Framing: u_config.framing_delay$_SDFF_PP0_ on clk of group 2, clock clknet_leaf_112_u_scan_ctrl.g_group[2].u_clk_gate.gated_clk, chain 10 after u_tag_lookup.u_line_state.count[1][228]$_SDFF_PP0_ (16.6 um more scan wire)
   Framing: u_config.framing_level$_SDFF_PP0_ on clk of group 3, clock clknet_leaf_109_u_scan_ctrl.g_group[3].u_clk_gate.gated_clk, chain 14 after u_tag_lookup.u_line_state.count[1][226]$_SDFF_PP0_ (14.6 um more scan wire)
   Framing: u_config.status_framing$_SDFF_PP0_ on lite of group 1, clock clknet_1_1__leaf_u_scan_ctrl.g_group[1].u_lite_gate.gated_clk, chain 6 after - (1.0 um more scan wire)
   Framing: 0 port registers moved to another leaf
   Framing: 0 hold buffers on 12 register and latch inputs, repaired to 12.4 ps
   Framing: 0 repair buffers
   Framing: shift-mode hold of the start database 7.59 ps at its worst, 6065 inputs listed
   Framing: u_config.w_data[2]$_DFFE_PP_/D held 7.775058 ps in func mode and 7.588 ps in shift mode (guard 1.0 ps over the worst), now 18.26 ps in func mode
   Framing: u_fill.beat_data[16]$_DFF_P_/D held 8.151507 ps in func mode and 7.964 ps in shift mode (guard 1.0 ps over the worst), now 18.92 ps in func mode
   Framing: u_config.status_mbist_fail[10]$_DFF_P_/SI held 14.901705 ps in func mode and 12.387 ps in shift mode (guard 5.0 ps over the worst), now 26.90 ps in func mode
   Framing: u_miss_queue.free_count[3]$_SDFF_PP0_/SI held 12.066598 ps in func mode and 11.146 ps in shift mode (guard 5.0 ps over the worst), now 23.63 ps in func mode
   Framing: u_config.aw_addr[5]$_DFFE_PP_/D held 14.739155 ps in func mode and 11.867 ps in shift mode (guard 5.0 ps over the worst), now 24.47 ps in func mode
   Framing: u_config.status_idle$_DFF_P_/SI held 13.454988 ps in func mode and 11.606 ps in shift mode (guard 5.0 ps over the worst), now 24.54 ps in func mode
   Framing: u_config.status_mbist_fail[10]$_DFF_P_/D held 14.961449 ps in func mode and 12.435 ps in shift mode (guard 5.0 ps over the worst), now 25.55 ps in func mode
   Framing: 7 buffers on touched paths
   Framing: 2609 fill cells lifted around the new cells
   Framing: 2444 fill cells back in place, 165 under new cells removed
   Framing: 116 new, resized or moved cells, 256 of their nets and 1359 neighbours' nets to route again
   chains: 9788 flops, chains 611 to 612 long, groups 2447 2447 2447 2447, a quarter rounded up is 2447

The stage ran from 23:17 to 00:07 at 8 threads (detailed routing: 3,203
violations after the first pass, then 355, 280, 7 and 0), and the final
report and GDS to 00:10. The database is variant ``base_framing``, built by
the commands that ``make -n framing-eco`` prints after the synthesis step,
on run framing's synthesis, whose inputs are unchanged.

Sign-off
========

``make framing-views-commit`` built the views and copied them to
``handoff/1.1/`` (commit 3e1a8b8; the chain description is unchanged), then
``signoff run signoff/rfc_top_framing.toml -j 6 --record`` with ``release``,
``synth`` and ``framing`` set to the databases above ran for 25 minutes
(``runs/framing-b-signoff.txt``). It passed 30 checks and failed ``goals``
on one item alone: the pending row of run framing's hold goal, which the
run had read at its start, "nothing fails under the pending row: remove the
row". The goal itself passed, and the row was removed (581c9ed). The goals:

* cells_added 116 (at most 130), cells_removed 53 (at most 70),
  cells_resized 0, cells_moved 0, nets_rerouted 1,481 (at most 3,000);
* hold_slack_ns 0.009166 ns, 9.17 ps (at least 7.5 ps).

``frozen`` 7 of 7, ``equiv``, ``rtl``, ``rebuilt`` 12 of 12, ``faults`` 8
of 8 and ``mutants`` (the known equivalent survivor) passed as in run
framing. With the row removed, ``signoff run signoff/rfc_top_framing.toml
--release`` on the same databases ended ``SIGNOFF PASS`` with 32 checks
passed, ``goals`` 10 of 10 and ``record`` 23 of 23 among them
(``runs/framing-b-release.txt``).

The own checks on the ECO's database with its chain description all pass
(``runs/framing-b-own-checks.txt``): four-state reset simulation 11 of 11,
chain shift simulation on all 16 chains with at most 2,447 flops an edge
against a limit of 2,447, the scan structure check with 5 lockup latches,
SLVT share 10.69% and hold-buffer area 4.46%, and shift IR drop. Worst paths
of every mode and corner are in ``runs/framing-b-paths.txt``.

Targets against release 1.0 and run framing
===========================================

.. list-table::
   :header-rows: 1

   * - Target
     - release (1.0)
     - framing
     - framing-b
   * - Setup, ``func`` and ``mbist``, SS / TT / FF
     - +18.3 / +127.9 / +187.0 ps
     - +15.3 / +128.8 / +187.6 ps
     - +14.5 / +128.4 / +187.5 ps
   * - Setup, ``shift`` and ``capture``, SS
     - +4,687 ps
     - +4,666 ps
     - +4,652 ps
   * - Hold, ``func`` and ``mbist``, SS / TT / FF
     - +14.9 / +16.9 / +9.2 ps
     - +13.6 / +15.5 / +8.2 ps
     - +13.4 / +16.6 / +9.3 ps
   * - Hold, ``shift`` and ``capture``, SS / TT / FF
     - +11.3 / +14.1 / +7.6 ps
     - +12.2 / +14.6 / +7.0 ps
     - +12.2 / +14.3 / +9.2 ps
   * - Data slew, worst at SS (limit 320 ps)
     - 273 ps
     - 273 ps
     - 273 ps
   * - Clock slew at register pins, TT (limit 60 ps)
     - 25.5 ps
     - 34.9 ps (the new lockup latch)
     - 25.3 ps
   * - Port skew, worst at SS
     - 21.5 ps
     - 22.7 ps
     - 22.7 ps (``test_clk``; ``clk`` 15.1, ``lite_clk`` 17.9 ps)
   * - IR drop, functional workload, VDD / VSS (limit 2.4%)
     - 1.32% / 1.30%
     - 1.32% / 1.30%
     - 1.32% / 1.30%
   * - Standard cells (own count)
     - 66,657
     - 66,716
     - 66,720
   * - Cell area
     - 9,208 um2
     - 9,213 um2
     - 9,213 um2
   * - Power, functional workload at TT
     - 62.7 mW
     - 62.7 mW
     - 62.7 mW
   * - SLVT share / hold-buffer area (own script)
     - 10.68% / 4.47%
     - 10.69% / 4.46%
     - 10.69% / 4.46%
   * - Lockup latches
     - 4
     - 5
     - 5

The worst hold is now ``u_mbist.fail[0]`` to
``u_config.status_mbist_fail[0]`` in ``shift`` and ``capture`` at FF
(+9.2 ps), a path that the ECO did not touch; the func worst at FF is
``u_window_xbar.win_data[203]`` to
``u_window_xbar.g_entry[2].entry_data[196]`` (+9.3 ps). The worst setup path
at SS is ``u_rob.retire_slot[19]`` to
``u_tag_lookup.u_line_state.count[0][464]`` (+14.5 ps), as in run framing;
it was read and not traced further.

Insertion delay
===============

* From the pin, ideal edge, no driving cell (``make framing-views``):
  ``clk`` 333.3 ps at SS and 203.5 ps at FF, ``lite_clk`` 341.3 and
  200.3 ps (run framing: 341.6 and 200.5 ps; release 1.0: 340.8 and
  200.0 ps).
* With the flow SDC's BUFx4 driving cell on the pin
  (``flow/scripts/clock_report.tcl`` at SS on the final extraction):
  ``clk`` mean 364.3 ps over 8,458 registers, spread 41.8 ps; ``lite_clk``
  361.9 ps over 1,347, spread 29.8 ps (release 1.0: 364.3 and 361.6 ps).

What failed or went unchecked
=============================

* The first sign-off run in this checkout failed on the stale pending row
  (above). The clean-checkout ``make signoff`` of both releases is the run
  that decides release 1.1.
* A first clean-checkout ``make signoff`` at 581c9ed was stopped in release
  1.0's detailed routing by the kernel (signal 9, out of memory at 22 GB),
  while the ``--release`` run above ran beside it; it was started again
  with nothing heavy beside it.
* The guard's 5.0 ps for a leaf that gained a sink is the loss measured in
  run framing with the latch 51 um away. It bounds the loss when the latch
  sits beside its flop, as measured here (1.6 to 2.5 ps), but it is a
  measured figure, not a derived one.
* The shift-mode list is of the start database. The stage does not time
  shift mode after its edits; sign-off does.
* Setup at SS fell from 18.3 ps (release 1.0) to 14.5 ps on a path that the
  ECO did not change logically; it was read and not traced.
