===========
trial-route
===========

This run took the trial-scan placement (commit ef3e7ef) through the clock
tree, global and detailed routing at 8 threads, and fill, final report and
GDS on a copy of its routed database. The ECO stage was tried and did not
finish. No sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Clock tree and repair
     - 15:36
     - 6,157 hold buffers; lite_clk ended 83 ps after clk, because the root
       balancing measured one register's arrival
   * - Global route and repair
     - 13:05
     - overflow 0; setup +2.5 ps (SS), hold +8.7 ps (FF); 6,475 hold buffers,
       5.1% of cell area
   * - Detailed route
     - 1:49:54
     - 21,109 violations after the first pass, 2,381 after the second, then
       0; 0 antenna violations
   * - Final report with extracted parasitics
     - 5:25
     - setup -4.80 ps at SS, hold -1.45 ps at FF; TNS -4.8 and -1.6 ps

The worst setup path runs from ``u_clamp.input_ref[0]`` to
``u_clamp.main[15]`` with 43 ps of clock skew against it. The worst hold
endpoints are ``u_config.status_error`` (``test_clk``) and
``u_fill.beat_data[49]`` (``clk``, -0.15 ps).

What failed or went unchecked
=============================

* The ECO stage repaired both misses (one pin swap, 207 hold buffers, hold
  +5.0 ps) and routed 414 nets again, but detailed routing stopped after
  about 37 minutes with DRT-1231 on ``u_tag_lookup.update_kept[35]/SE``, a
  net that the ECO had not touched. ``make eco`` and so ``make signoff`` fail
  until eco.tcl also destroys the wires of such nets and routes again.
* The root balancing overshoots; a version that uses the mean clock arrival
  left 9.3 ps between the roots on a copy of the database but has not been
  through a full run.
* A probe of the placed netlist shows the raw ``rst_n`` and ``lite_rst_n``
  reaching about 370 registers through the handshake gating, which the reset
  crossing scheme is expected to reject.
* No sign-off run, shift IR analysis or final-netlist simulation was made.
