=============================
Vailima-RFC integration notes
=============================

Vailima-RFC is the reference pixel fetch cache of the video decoder, hardened
once as the flat block ``rfc_top`` and placed twice in the SoC, one instance
per decoder core. Each instance serves the motion-compensation unit of its
core on its west edge, reads tiles from the memory fabric over its own AXI4
read master on the north edge, and is configured over its own AXI4-Lite slave
on the south edge, beside the test pins. The ports and registers are specified
in *Vailima-RFC interface* and the design in *Vailima-RFC specification*. These
notes give what the SoC needs to place, connect, time, power and test the
block.

Figures marked *release* come from the views and reports of the final
database of run release (release 1.0), those marked *1.1* from run
framing-b, release 1.1's database, and those marked *1.2* from run
shiftgate, release 1.2's. They change with the layout. Every other figure is
fixed by the specification.

Release 1.1 differs from release 1.0 only in the fill framing and STATUS bit 3
(*Vailima-RFC interface*), made as an ECO on release 1.0's routed database.
Release 1.2 differs from release 1.1 only in holding the SRAM macros idle in
scan shift (*Vailima-RFC specification*, section Stagger), made as an ECO on
release 1.1's database. Both keep release 1.0's pins and outline. Their
views are in ``handoff/1.1/`` and ``handoff/1.2/``.

Placement and pins
==================

* Both instances are placed unrotated (R0), each with its west edge facing its
  motion-compensation unit.
* The outline is 132.493 x 209.397 um (release, the LEF's SIZE).
* Each instance gets its own address window on the configuration bus. The
  block decodes 12 address bits.
* The supply pins VDD and VSS are on M9 only.

Signal pins stand on three edges, on the layers below. Positions are the pin
centres along the edge from the lower left corner of the outline
(release).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Position along the edge (um)
   * - west (298)
     - ``win_data[255:0]``
     - M4 and M6
     - y 3.0 to 110.3
   * -
     - ``req_valid``, ``req_ref``, ``req_x``, ``req_y``
     - M4 and M6
     - y 81.4 to 114.1
   * -
     - ``clk``, ``win_valid``, ``win_ready``, ``req_ready``, ``rst_n``
     - M4 (``win_ready`` M6)
     - y 107.6, 121.6, 121.4, 122.4, 131.7
   * - north (188)
     - ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - M5
     - x 2.7 to 27.1
   * -
     - ``m_axi_arready``, ``m_axi_arvalid``, ``m_axi_rresp``, ``m_axi_rvalid``,
       ``m_axi_rready``, ``m_axi_rlast``
     - M5
     - x 35.6 to 50.7
   * -
     - ``m_axi_rdata[127:0]``
     - M5
     - x 85.5 to 112.4
   * - south (146)
     - ``s_axil_*``, ``lite_rst_n``
     - M5
     - x 0.8 to 52.3
   * -
     - ``lite_clk``, ``test_clk``, ``mbist_mode``, ``mbist_done``, ``mbist_fail``
     - M5
     - x 50.2, 50.0, 50.4, 40.0, 39.8
   * -
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - x 27.3, 2.9, 27.4 to 95.1, 43.9 to 109.1

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Modes
   * - ``clk``
     - 0.938 ns (1.066 GHz)
     - west, M4
     - ``func``, ``mbist``
   * - ``lite_clk``
     - 1.876 ns (533 MHz)
     - south, M5
     - ``func``, ``mbist``
   * - ``test_clk``
     - 10 ns (100 MHz)
     - south, M5
     - ``shift``, ``capture``

* ``lite_clk`` is made in the SoC by dividing ``clk`` by two, and the block
  receives the divided clock itself. At the block's pins every rising edge of
  ``lite_clk`` must coincide with every second rising edge of ``clk``. Either
  phase of the divider will do. The constraints define ``lite_clk`` with the
  waveform {0 938}, so its rising edge is at time 0 with the one of ``clk``.
* The block times the two as synchronous clocks with no synchronizer between
  them, so a path between them has one ``clk`` period. Any skew between the
  two clocks at the pins comes out of the 28 ps setup and 8 ps hold
  uncertainty, and the SoC balances the two trees to each other up to the
  block's pins.
* ``test_clk`` is asynchronous to both and runs only in ``shift`` and
  ``capture``.
* Both functional clocks must run while either reset is asserted.

Inside the block each clock reaches its registers after the insertion delays
below (release), taken as the mean arrival over all registers of the clock
with the clock ideal at the pin, without a driving cell. A top-level clock
tree that balances to the block's registers starts the block's clock pins
that much earlier than its own sinks. The Liberty views carry the spread as
min and max clock tree paths. The run records give the mean arrival with the
flow SDC's BUFx4 driving cell on the pin, which adds its delay (``clk`` at SS
364 ps in release 1.0, 364.3 ps in release 1.1). By the table's definition,
from the pin without a driving cell, release 1.1's ``clk`` reaches its
registers after 333 ps at SS and 204 ps at FF, and ``lite_clk`` after 341 ps
at SS (1.1).

============  ======================  ===================  ===================
Clock         Modes                   Mean insertion, SS   Mean insertion, FF
============  ======================  ===================  ===================
``clk``       ``func``, ``mbist``     334 ps               204 ps
``lite_clk``  ``func``, ``mbist``     341 ps               200 ps
``test_clk``  ``shift``, ``capture``  378 ps               229 ps
============  ======================  ===================  ===================

Test clock mux
--------------

Each functional clock passes a root mux (``rfc_clock_mux``) that selects
``test_clk`` while ``scan_mode`` is 1. The mux is a plain AO22 gate with no
glitch protection, so ``scan_mode`` is a static signal:

* It changes only while ``rst_n`` and ``lite_rst_n`` are both low, and never
  within a mode.
* After a change both resets stay low for at least their minimum length with
  the newly selected clocks running. Leaving test mode, that clears the test
  data from every flop.
* The constraints hold it by case analysis at 0 in ``func`` and ``mbist``. In
  ``shift`` and ``capture`` it is held at 1 by the tester.

Port budgets
============

The block assumes that every input is driven like a ``BUFx4_ASAP7_75t_R`` and
that every output sees 10 fF. The specification places each budget at the
mean clock arrival at the block's port registers. The SoC must deliver or take
each signal within the outside share below, against the clock of its
interface. A weaker driver or a larger load takes time from that share.
Minimum delays are 0 ps at the same reference, so inputs must not change
before the clock has reached the block's registers.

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
   * - AXI4-Lite, ``mbist_mode``, ``mbist_done``, ``mbist_fail`` (south)
     - ``lite_clk``
     - 940 ps
   * - every port in ``shift`` and ``capture``
     - ``test_clk``
     - 940 ps

A top level has no register-arrival reference, so the integration SDC states
the same budgets against the clock at the block's pin, shifted by the mean
insertion delays above. The insertion differs by corner, so each corner has
its own file. The figures below are those of the release SDC files.

======================================  ============  ======  =================  =================
Ports                                   Clock         Corner  Input max / min    Output max / min
======================================  ============  ======  =================  =================
west                                    ``clk``       SS      709 / 334 ps       41 / -334 ps
west                                    ``clk``       FF      579 / 204 ps       171 / -204 ps
north                                   ``clk``       SS      849 / 334 ps       181 / -334 ps
north                                   ``clk``       FF      719 / 204 ps       311 / -204 ps
south                                   ``lite_clk``  SS      1281 / 341 ps      599 / -341 ps
south                                   ``lite_clk``  FF      1140 / 200 ps      740 / -200 ps
every port, ``shift`` and ``capture``   ``test_clk``  SS      1318 / 378 ps      562 / -378 ps
every port, ``shift`` and ``capture``   ``test_clk``  FF      1169 / 229 ps      711 / -229 ps
======================================  ============  ======  =================  =================

* ``win_ready``, ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready``
  act on the block's registers in the same cycle. Every other input goes
  straight into a register and every other output comes from one.
* The handshake outputs (``req_ready``, ``win_valid``, ``m_axi_arvalid``,
  ``m_axi_rready`` and the valid and ready outputs of ``s_axil_*``) are also
  gated by their raw reset pin, so they have a combinational path from
  ``rst_n`` or ``lite_rst_n``.
* ``rst_n`` and ``lite_rst_n`` are asynchronous at the pin. Inside the block
  each must reach its synchronizer and the handshake gates within one period
  of its clock (938 and 1,876 ps). They have no hold requirement.
* In ``func`` and ``mbist`` the scan ports are gated with ``scan_mode`` and
  carry no functional path.

Resets
======

Both resets are active low and may be asserted and released asynchronously.
What each does alone is given in *Vailima-RFC specification*, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``, and the AXI4 read master
     - 8 ``clk`` cycles
   * - ``lite_rst_n``
     - ``lite_clk``, the AXI4-Lite slave
     - 8 ``lite_clk`` cycles (16 ``clk`` cycles)

* The fabric side of the AXI4 read port is reset with ``rst_n``, and the
  configuration bus's side of the AXI4-Lite port with ``lite_rst_n``, because
  AXI requires both ends of a channel to be reset together.

We use this order at power-up:

#. Assert both resets with both clocks running, for at least 16 ``clk``
   cycles.
#. Release ``lite_rst_n``.
#. Write every REF register of the references in use. While ``rst_n`` is still
   low, each write applies at once and is answered.
#. Set ``mbist_mode`` if a memory test is wanted, at least 4 ``clk`` cycles
   before the next step.
#. Release ``rst_n``.

The resets may also be released in the other order or together. A write made
after ``rst_n`` is released then drains before it is answered, which takes no
time on an idle block.

Power grid and bumps
====================

The block's grid is fed from bumps directly above it, and no top-level grid
lies between the bumps and the block's M9 straps. The block therefore takes the
whole on-die share of the static drop, 2.4% per rail at peak power. A
top-level grid placed in series would need its own share taken from that
figure.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails on every row, 18 nm wide at 0.54 um pitch
   * - M5, M6
     - straps at 5.4 um pitch (0.12 and 0.288 um wide)
   * - M7
     - straps 0.544 um wide outside the bands left to top-level buses
   * - M8, M9
     - straps 1.6 um wide at 5.4 um pitch, power only. The block's VDD and VSS
       pins are its M9 straps.
   * - M4 at the SRAMs
     - the macros' own supply pins, joined to the M5 straps

The bumps form one array at 50 um pitch with VDD and VSS alternating as a
checkerboard, centred on the die. Over the block it places 3 x 4 bumps, six per
rail. Each bump has a 20 um pad that feeds the M9 straps of its own net under
it at three points per strap. The SoC places each instance on its bump grid so
that the pads fall at these centres (release, from the die's lower left
corner):

=========  ==========  ==========  ===========
y (um)     x = 16.246  x = 66.246  x = 116.246
=========  ==========  ==========  ===========
179.698    VSS         VDD         VSS
129.698    VDD         VSS         VDD
79.698     VSS         VDD         VSS
29.698     VDD         VSS         VDD
=========  ==========  ==========  ===========

The feed points (60 on VDD, 66 on VSS) are committed in
``signoff/rfc_top.bumps.toml`` and generated by ``make bumps``.

IR results
----------

``make ir-reports IR_RUN=<run>`` writes ``runs/<run>-ir-func.txt`` and
``runs/<run>-ir-shift.txt`` with a drop map of each rail. The functional report
reads the sign-off run's power and IR outputs, and the shift report the
project's own shift IR check on the same database. Both are static analyses at
the typical corner (0.70 V), where the limit of 2.4% is 16.8 mV.

.. list-table:: Static drop, release
   :header-rows: 1

   * - Workload
     - Power
     - VDD
     - VSS
   * - functional peak (hits with back-to-back fills)
     - 62.65 mW, of which 27.72 mW SRAMs (estimate)
     - 9.25 mV, 1.32%
     - 9.07 mV, 1.30%
   * - scan shift, all four groups, random data
     - 2.56 mW, of which 0.64 mW SRAMs (estimate)
     - 0.40 mV, 0.06%
     - 0.43 mV, 0.06%

Routing over the block
======================

Block signals use M1 to M7. A third of the M7 tracks is left to top-level
buses that cross the block north to south, as four vertical bands over the
whole height, with no block signal and no block power in them. Top-level
buses must stay inside the bands. Outside them M7 carries block signals and
power straps, which the LEF gives as obstructions. Nothing of the top level
routes over the block on M8 or M9.

.. table:: M7 bands (release)

   ====  ===========  =========  ==========
   Band  x from (um)  x to (um)  Width (um)
   ====  ===========  =========  ==========
   1     10.992       22.064     11.072
   2     44.144       55.152     11.008
   3     77.232       88.304     11.072
   4     110.384      121.392    11.008
   ====  ===========  =========  ==========

The four bands take 44.16 um of the 132.493 um width (33.3%). Each sits at
the middle of its quarter of the width and is snapped to the M7 track grid,
so the widths differ by one track.

Test
====

===========  =============  ===========  ==============  =====================================
Mode         ``scan_mode``  ``scan_en``  ``mbist_mode``  Use
===========  =============  ===========  ==============  =====================================
``func``     0              0            0               normal operation
``mbist``    0              0            1               memory test at speed on all twelve macros
``shift``    1              1            0               load and unload the 16 chains, one
                                                         group per ``test_clk`` edge
``capture``  1              0            0               one capture pulse on all groups
===========  =============  ===========  ==============  =====================================

Scan
----

The chain and stagger description is ``handoff/rfc_top.scan.json``, written
by the flow when it stitches the chains (``make scan-description``). It
gives:

* ``shift_sequence``: the group clocked on each ``test_clk`` edge after
  ``scan_en`` rises (edge 1 group 0, edge 2 group 1, and so on, repeating every
  four edges), and ``edges_per_load``, the edges that load every chain.
* ``chains``: for each of the 16 chains its ``scan_in`` and ``scan_out`` pins,
  its group (chains 4g to 4g+3 form group g), its length in flops, its
  ``inversion_parity``, its lockup latches, and its cells in order from
  ``scan_in`` to ``scan_out``.
* ``groups``: the clock gates and flops of each group, and ``sequencer``: the
  four flops kept off the chains, which make the shift phases.

In run release the chains hold 611 or 612 flops (9,785 in all), each group has
one lockup latch where a chain passes from the ``clk`` tree to the ``lite_clk``
tree, and a load takes 2,448 edges (24.5 us at 100 MHz). Release 1.1's
description is ``handoff/1.1/rfc_top.scan.json``, written by the ECO: its
three new flops are on chains 6, 10 and 14, each group holds 2,447 flops
(9,788 in all), chain 6 starts with the new ``lite_clk`` flop and a fifth
lockup latch, and a load still takes 2,448 edges. Release 1.2's description,
``handoff/1.2/rfc_top.scan.json``, is release 1.1's. A tester must use the
description of the release that it tests.

The tester uses the description like this:

#. With both resets low, set ``scan_mode`` to 1 and run ``test_clk``. The
   resets are plain inputs in the test modes.
#. Raise ``scan_en``. The first edge after it clocks group 0.
#. Before each edge, drive ``scan_in`` of the chains of the group that the
   edge clocks. The other chains hold.
#. After the edge, strobe ``scan_out`` of the same chains at the end of the
   low phase, where a lockup latch at the end of a chain has passed its data.
   The bit shifted into a chain on its n-th shift appears at its ``scan_out``
   after its (n + length - 1)-th shift, inverted when ``inversion_parity`` is
   1.
#. Lower ``scan_en`` and give one ``test_clk`` pulse to capture. Every group
   captures on it.

At most a quarter of an instance's flops switch on one edge. Two instances
shifting in step therefore switch at most a quarter of their flops in all.
The SRAM macros are clocked on group 0's edges. From release 1.2 they are not
accessed in ``shift``, so every edge carries one group's share of the shift
charge. Releases 1.0 and 1.1 access all twelve at random on group 0's edges,
which the shift power model puts at 25.5 pJ an edge on top of the cells'
19.2 pJ (release).
After a scan session the block returns to ``func`` through both resets (see
Test clock mux).

MBIST
-----

#. Hold ``rst_n`` low, set ``mbist_mode`` to 1 and keep it steady from at least
   4 ``clk`` cycles before releasing ``rst_n``.
#. Release ``rst_n``. March C- runs at speed on the eight pixel banks together
   and the four tag banks together. No request is accepted, and the AXI4-Lite
   slave stays live.
#. Wait for ``mbist_done``. It rises 2,574 or 2,575 ``clk`` cycles after
   ``rst_n`` rises (about 2.4 us), by the ``lite_clk`` phase, and one cycle
   later when the release of ``rst_n`` falls inside the setup window of the
   reset synchronizer's first flop.
#. Read ``mbist_fail``, or the MBIST_FAIL register (offset 0x00C), whose bits
   7:0 name the failing pixel banks and bits 11:8 the failing tag banks. STATUS
   bits 8 and 9 repeat done and fail.
#. Assert ``rst_n``, clear ``mbist_mode`` and release ``rst_n`` for functional
   use.

Hand-off views
==============

``make views`` writes every view of the ECO's final database into
``build/views`` (``VIEWS=<folder>`` writes elsewhere). The database is the one
that ``make eco`` writes for ``FLOW_VARIANT``. ``make views-commit`` copies
the text views into ``handoff/``, and sign-off checks that the committed copies
equal the ones just built. GDS, SPEF and the netlists are never committed and
are built again by ``make views``. For release 1.1, ``make framing-views``
writes the same views of the framing ECO's database into
``build/views-framing``, and ``make framing-views-commit`` copies the text
views and the ECO's chain description into ``handoff/1.1/``. For release
1.2, ``make shiftgate-views`` and ``make shiftgate-views-commit`` do the same
with ``build/views-shiftgate`` and ``handoff/1.2/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Committed
   * - GDS, as signed off, fill included
     - ``rfc_top.gds``
     - copy of the ECO's ``6_final.gds``
     - no
   * - LEF abstract
     - ``rfc_top.lef``
     - ``write_abstract_lef`` in ``flow/scripts/views.tcl``
     - ``handoff/``
   * - Liberty, SS and FF
     - ``rfc_top_slow.lib``, ``rfc_top_fast.lib``
     - ``write_timing_model``, one openroad session per corner
     - ``handoff/``
   * - netlist without supplies
     - ``rfc_top.v``
     - ``write_verilog``, cells without function left out
     - no
   * - netlist with supplies
     - ``rfc_top_pg.v``
     - ``write_verilog -include_pwr_gnd``, every cell
     - no
   * - SPEF of the final extraction
     - ``rfc_top.spef``
     - copy of the ECO's ``6_final.spef``
     - no
   * - SDC for each mode and corner
     - ``rfc_top_<mode>_slow.sdc``, ``rfc_top_<mode>_fast.sdc`` for ``func``,
       ``mbist``, ``shift`` and ``capture``
     - ``flow/scripts/integration_sdc.tcl``
     - ``handoff/``
   * - chain and stagger description
     - ``rfc_top.scan.json``
     - ``make scan-description``
     - ``handoff/``

LEF abstract
------------

The abstract gives the outline, the signal pins on their edges and layers,
VDD and VSS as pins on their M9 straps, and the block's own shapes on M1 to
M9 as obstructions. The M7 bands are routing blockages for the block's own
router only, and are removed before the abstract is written, so the LEF shows
them empty.

Liberty
-------

Each model is the block's functional mode (``func``) at one corner, written
from the final database with its extracted parasitics, 5% OCV and the SRAM
derate of the sign-off constraints: ``rfc_top_slow`` at SS (0.63 V, 100 C)
and ``rfc_top_fast`` at FF (0.77 V, 0 C). Every input is taken with an ideal edge, the
clock pins too, because the top drives them with its own cells.

* Setup and hold checks from ``clk`` on the west and north inputs, and from
  ``lite_clk`` on the AXI4-Lite inputs.
* Clock-to-output arcs from ``clk`` on the west and north outputs, and from
  ``lite_clk`` on the AXI4-Lite outputs, ``mbist_done`` and ``mbist_fail``.
* Combinational arcs from ``rst_n`` to ``req_ready``, ``win_valid``,
  ``m_axi_arvalid`` and ``m_axi_rready``, and from ``lite_rst_n`` to the five
  AXI4-Lite valid and ready outputs.
* A setup check from ``clk`` on ``rst_n`` and from ``lite_clk`` on
  ``lite_rst_n``, with no hold check.
* Minimum and maximum clock tree paths of ``clk``, ``lite_clk`` and
  ``test_clk``.

The models leave out:

* The ``mbist``, ``shift`` and ``capture`` modes. The integration SDC of each
  mode gives its budgets.
* Any arc of ``scan_mode``, ``scan_en``, ``scan_in`` and ``mbist_mode``, which
  are static in ``func``. ``scan_out`` does carry clock-to-output arcs from
  ``clk``, which the model keeps although ``scan_mode`` holds the pins at 0 in
  ``func``. The top should not time them in functional modes.
* The outputs that never change (``m_axi_araddr[5:0]``, ``m_axi_arlen``,
  ``m_axi_arsize``, ``m_axi_arburst``, ``s_axil_bresp[0]``,
  ``s_axil_rresp[0]``) and the unread ``s_axil_araddr[1:0]`` and
  ``s_axil_awaddr[1:0]``.
* Power. The block's power is given by the IR reports instead.

The SRAM macros have typical-only timing views, derated by 10% for their
missing corners, so every arc through a pixel or tag bank rests on an
estimate.

Inside the block the worst hold slack is +7.6 ps, on a ``shift`` input path at
FF, and +9.2 ps in ``func`` at FF (release). The ECO repairs hold to 10 ps
because a top that times the block flat, from its netlist and SPEF, can read
hold inside the block a few ps worse than the block's own sign-off does. Such
a top should expect the block's internal hold margin to be of that size, not
larger.

Integration SDC
---------------

There is one SDC for each mode and corner, eight in all. The modes differ in
their clocks and in the case analysis on ``scan_mode``, ``scan_en`` and
``mbist_mode``, which cannot stand together in one file, and the budgets
against the port clock differ by corner because the insertion delay does. A
top-level tool with several modes and corners takes one constraint set for
each pair. Each file is generated from the mode's sign-off SDC in
``flow/sdc`` and says so in its first lines. It keeps the clocks with the
``lite_clk`` phase, the uncertainties, the case analysis, the drivers and
loads, the port budgets and the reset constraints, and restates every budget
against the clock at the port (section Port budgets). The clock ports have no
driving cell, so that the clock edge is defined at the pin. The derates are
the block's own analysis and are left out. ``make views`` reads every file in
OpenSTA on the netlist view and fails on any warning, an unknown port
included.

Estimates
=========

These figures rest on estimates and are not measured:

* SRAM power: 3.0 mW per ``fakeram_256x64`` and 0.8 mW per ``fakeram_32x46``
  at full rate, from the specification, so the functional power of 62.65 mW
  (release) and its IR drop are estimates. In ``shift`` the same figures
  are scaled by each macro's clock pulses.
* SRAM timing: the macros' views are typical only and are derated by 10%, so
  every path through a macro, in the Liberty views and in the block's own
  sign-off, is an estimate.
* Power and IR drop are analysed at the typical corner (0.70 V) with the
  activity of the testbench's workload run, which is simulated without cell
  delays, so glitch power is left out.
