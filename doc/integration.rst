=============================
Vailima-RFC integration notes
=============================

Vailima-RFC is the reference pixel fetch cache of the video decoder, hardened
once as the flat block ``rfc_top`` and placed twice in the SoC, one instance
per decoder core. Each instance serves the motion-compensation unit of its
core on its west edge, reads tiles from the memory fabric over its own AXI4
read master on the north edge, and is configured over its own AXI4-Lite slave
on the south edge. The ports and registers are specified in
*Vailima-RFC interface*, and the design in *Vailima-RFC specification*.

Placement
=========

* Both instances are placed unrotated (R0), each with its west edge facing its
  motion-compensation unit. A mirrored placement would move the west pins away
  from that unit.
* The outline is about 125 um wide and 200 um high (1.6:1, portrait). The
  exact size is in the LEF.
* Each instance gets its own address window on the configuration bus. The
  block decodes 12 address bits.

Pins by edge
============

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Faces
   * - west
     - ``req_*``, ``win_*``, ``clk``, ``rst_n`` (298)
     - M4 and M6
     - the motion-compensation unit, request pins to the north, window pins to
       the south
   * - north
     - ``m_axi_*`` (188)
     - M5
     - the memory fabric
   * - south
     - ``s_axil_*``, ``lite_clk``, ``lite_rst_n``, test pins (146)
     - M5
     - the configuration bus and the test controller

Port budgets
============

The block assumes that every input is driven like a ``BUFx4_ASAP7_75t_R`` and
that every output sees 10 fF. The SoC must deliver or take each signal within
the outside share below, measured against the clock of its interface at the
block's pins. A weaker driver or a larger load takes time from that share.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside share, input and output
   * - request and window (west)
     - ``clk``
     - 375 ps
   * - AXI4 read master (north)
     - ``clk``
     - 515 ps
   * - AXI4-Lite and test pins (south)
     - ``lite_clk``
     - 940 ps
   * - every port in ``shift`` and ``capture``
     - ``test_clk``
     - 940 ps

``win_ready``, ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready`` act
on the block's registers in the same cycle, so the SoC must not add a register
stage of its own that assumes a registered ready on the block side.

Clocks
======

* ``clk`` (1.066 GHz) enters on the west edge and ``lite_clk`` (533 MHz) on the
  south edge. ``lite_clk`` comes from the SoC's divide-by-two of the same
  source, and the block receives the divided clock itself.
* At the block's pins every rising edge of ``lite_clk`` must coincide with
  every second rising edge of ``clk``. The block times the two as synchronous
  clocks with no synchronizer, so any skew between them at the pins comes out
  of the 28 ps setup and 8 ps hold uncertainty. The SoC balances the two trees
  to each other up to the block's pins. Either phase of the divider is
  allowed.
* ``test_clk`` (100 MHz) is asynchronous to both and runs only in ``shift`` and
  ``capture``. Root muxes inside the block select it while ``scan_mode`` is 1.
* Both functional clocks must run while either reset is asserted.

Resets
======

* ``rst_n`` (``clk`` domain) and ``lite_rst_n`` (``lite_clk`` domain) are active
  low and may be asserted and released asynchronously. Each is synchronized
  inside the block.
* Each must stay low for at least 8 cycles of its own running clock: 8 ``clk``
  cycles for ``rst_n`` and 8 ``lite_clk`` cycles for ``lite_rst_n``.
* The fabric side of the AXI4 read port must be reset whenever ``rst_n`` is
  asserted, because AXI4 requires both ends of a channel to be reset together.
  We connect the fabric port's ARESETn to the same ``rst_n``.
* The configuration bus's port toward the block is reset with ``lite_rst_n``
  in the same way.

At power-up we use this order:

#. Assert both resets with both clocks running, for at least 16 ``clk``
   cycles.
#. Release ``lite_rst_n``.
#. Write all REF registers of the references in use. While ``rst_n`` is still
   asserted, each write applies at once and is answered.
#. Set ``mbist_mode`` if a memory test is wanted, at least 4 ``clk`` cycles
   before the next step.
#. Release ``rst_n``.

The resets may also be released in the other order or together. A write made
after ``rst_n`` is released then drains before it is answered, which takes no
time on an idle block. Each reset may be applied alone at any time, with the
outcomes given in *Vailima-RFC interface*, section Where requests meet.

Power grid and bumps
====================

* The block's power bumps form one array at 50 um pitch, with VDD and VSS
  alternating as a checkerboard. Each bump has a 20 um pad that lands on the
  block's M9 straps. Over the block the array places 3 x 4 bumps, six per rail.
* The SoC places each instance on its bump grid so that the pads fall where
  the block's IR runs put them. The bump list is recorded with the IR results.
* M8 and M9 over the block carry its power only. The block signs off 2.4% of
  static drop per rail at peak power from its bumps down, which is the whole
  on-die share. A top-level grid in series between the bumps and the block's
  M9 would need its own share taken from that figure.

Routing over the block
======================

* Block signals use M1 to M7. A third of the M7 tracks is left free as
  vertical bands of equal width at equal spacing, with no block signal and no
  block power in them. Top-level buses may cross the block there, north to
  south.
* The LEF shows the bands free and everything else on M1 to M7 obstructed.
* Nothing of the top level routes over the block on M8 or M9.

Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - 1
     - memory test at speed on all twelve macros
   * - ``shift``
     - 1
     - 1
     - 0
     - load and unload the 16 chains, one group per ``test_clk`` edge
   * - ``capture``
     - 1
     - 0
     - 0
     - one capture pulse on all groups together

Scan
----

* The 16 chains run from ``scan_in[c]`` to ``scan_out[c]``. Chains 4g to 4g+3
  form group g.
* In ``shift`` group g is clocked on every fourth ``test_clk`` edge, so loading
  a chain of L flops takes 4L edges. The chain and stagger description gives
  each chain's length, group, inversion parity and lockup latch, and which
  edge after ``scan_en`` rises clocks which group.
* At most a quarter of an instance's flops switch on one edge. Two instances
  shifting together in step therefore switch at most a quarter of their flops
  in all.
* ``scan_mode`` changes only while both resets are asserted. After a scan
  session the block returns to ``func`` through both resets at their minimum
  length with the functional clocks running.

MBIST
-----

#. Hold ``rst_n`` low, set ``mbist_mode`` to 1 and keep it steady from at least
   4 ``clk`` cycles before releasing ``rst_n``.
#. Release ``rst_n``. March C- runs at speed on all pixel and tag banks. No
   request is accepted.
#. Wait for ``mbist_done``, about 2,600 ``clk`` cycles (2.5 us).
#. Read ``mbist_fail``, or the MBIST_FAIL register for the failing macros.
#. Assert ``rst_n``, clear ``mbist_mode`` and release ``rst_n`` for functional use.

Hand-off views
==============

The Makefile builds each view from a clean checkout of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the final layout
   * - LEF
     - the abstract with the outline, pins by edge and layer, M7 bands free,
       M8 and M9 power straps and obstructions on M1 to M7
   * - Liberty
     - the block's timing model at SS and FF for the functional modes
   * - netlist
     - the final Verilog netlist with scan flops and stitched chains
   * - SPEF
     - the extracted parasitics of the final layout
   * - SDC
     - one file per mode: ``func``, ``mbist``, ``shift`` and ``capture``
   * - chain and stagger description
     - per chain its pins, group, length, flop order, inversion parity and
       lockup latch, and the group clocked on each ``test_clk`` edge
   * - IR results
     - static drop for the functional and the shift workload, with the bump
       list

The SRAM macros have typical-only views, derated by 10% for timing. Timing and
power figures that rest on them are estimates.
