=========================
Vailima-RFC specification
=========================

Vailima-RFC is the reference pixel fetch cache of a multi-standard video
decoder. The motion-compensation unit sends it one request per cycle, each
naming a reference picture and the signed position of an 8x4 window of 8-bit
samples. The block clamps the window to the picture, looks up the tiles that
the window covers, fetches missing tiles over an AXI4 read master and returns
the windows in request order, one per cycle while they hit. Software sets up
the pictures over an AXI4-Lite slave.

The SoC has two decoder cores and one instance per core, so we harden the
block once and place it twice. It is built in ASAP7 for 1.066 GHz (0.938 ns)
and signed off at SS, 0.63 V, 100 C with 5% OCV, with hold also checked at FF.
It holds twelve SRAM macros and was planned at about 50,000 placed
instances (section Size gives the synthesized count). It is implemented as one
flat level named ``rfc_top``.

Every port and register, and every case in which two requests meet on one
address or resource, is specified in *Vailima-RFC interface*. This document
gives the design behind them.

Function
========

In normal operation the block works as follows.

* A request (``req_ref``, ``req_x``, ``req_y``) is accepted on the west edge.
  ``req_x`` and ``req_y`` are the signed position of the window's top-left
  sample.
* Each window sample takes the picture sample at the clamped position. Off the
  picture the nearest edge sample is repeated, so a window that hangs over an
  edge still returns 32 defined samples.
* The clamped window covers at most two tile columns and two tile rows. The
  four tags of that footprint are looked up in one cycle.
* A request whose tiles are all present returns its window 7 cycles after it
  was accepted. A request that misses allocates lines at once, the tiles are
  fetched as 64-byte bursts, and the request waits in the reorder buffer (ROB)
  with every request behind it.
* Windows leave in request order. While requests hit and the motion-compensation
  unit takes every window, one window leaves per cycle (1000 windows per
  1000 cycles).
* With fills arriving back to back, each fill takes the pixel banks for one
  cycle in four, and three cycles in four serve windows.

Clocks and clocking
===================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin edge
     - Logic on it
   * - ``clk``
     - 0.938 ns (1.066 GHz, one eighth of the LPDDR5X-8533 data rate)
     - west
     - everything except the AXI4-Lite slave and its registers
   * - ``lite_clk``
     - 1.876 ns (533 MHz)
     - south
     - AXI4-Lite slave, per-reference registers, status, MBIST result pins
   * - ``test_clk``
     - 10 ns (100 MHz)
     - south
     - scan shift and capture, stagger sequencer

``lite_clk`` is ``clk`` divided by two in the SoC, and the block receives the
divided clock itself. At the block's pins each rising edge of ``lite_clk``
coincides with every second rising edge of ``clk``. We time the two as
synchronous clocks with no synchronizer between them and balance their trees
to each other. A path between the domains therefore has exactly one ``clk``
period in either direction and needs no exception. ``test_clk`` is
asynchronous to both.

Clock structure
---------------

* Each functional clock enters a root mux (``rfc_clock_mux``), which selects
  ``test_clk`` while ``scan_mode`` is 1. The two roots sit at the centre of the
  spine.
* Below each root hang four free-running group gates (``rfc_clock_gate``).
  They clock every flop and SRAM macro that has no functional gate. The flow
  spreads these flops over the four gates by location.
* Functional gates exist in three places only: the fill unit's row registers,
  the output FIFO entries and the per-reference registers. Each functional gate
  hangs directly on its root and belongs to one group as a whole, together with
  its flops.
* Every gate's enable is its functional enable ANDed with the inverse of
  ``scan_mode``, and its test enable is its group's test phase. In scan mode
  only the test phase opens a gate.
* One balanced clock tree is built over all gated branches of both roots.
* Every flop is clocked through exactly one gate, and every gate belongs to
  exactly one of four groups.

Stagger
-------

The package and the tester limit the current of a shift edge, so at most a
quarter of the flops may switch on one ``test_clk`` edge. The limit is applied
to the chain flops, of which each group holds at most a quarter rounded up,
and the four sequencer flops, which are clocked on every ``test_clk`` edge, are
counted apart.

* Four non-scan flops form a one-hot ring on the ungated ``test_clk``. The
  ring is held in its start state while ``scan_en`` is 0 and rotates on every
  edge while ``scan_en`` is 1.
* Ring bit g is the test phase of group g in ``shift``. A gate latches its
  test enable while the clock is low, so group g is pulsed on the edge after
  its phase rises, and exactly one group is pulsed on each edge.
* In ``capture`` every test phase is 1 and all gates pass the capture pulse
  together.
* These four flops are the only flops kept off the chains, because they make
  the shift clocks. A sequencer bit on a chain would load scan data and pulse
  its group twice or never.
* The twelve SRAM macros hang on group 0's branch and hold no scan data. Their
  ``ce_in`` and ``we_in`` are held low while ``scan_mode`` and ``scan_en`` are
  both 1, so group 0's shift edges clock them without an access. Their
  enables come from chain flops, and an access on every fourth edge would add
  the charge of twelve macro accesses to group 0's edges alone. In ``capture``,
  ``mbist`` and ``func`` the enables are not held.

Resets
======

Both resets are active low and asynchronous at the pins. ``rst_n`` resets the
``clk`` domain and ``lite_rst_n`` the ``lite_clk`` domain. ASAP7 scan flops have
no asynchronous reset, so each reset is synchronized in its own domain
(``rfc_reset_sync``) and used as a synchronous reset. The synchronized reset
follows the pin by two to three edges in both directions. Datapath registers
carry no reset.

Because of that delay every handshake output (ready or valid) is also ANDed
with its raw reset pin. No port accepts or offers a transfer from the cycle in
which its reset falls until the synchronized reset has released the logic
behind it.

The handshake inputs are not gated. The raw pins therefore reach no register
except through their synchronizers, which the reset crossing check requires.
In the two to three cycles before the synchronized reset arrives, the logic can
still take a transfer that the port does not show, because its own ready or
valid register is still set. Such a transfer only touches registers that the
synchronized reset then clears, because an AXI4 or AXI4-Lite master holds its
valid low while the interface reset is low, so no write reaches the
per-reference registers in that window.

Minimum length
--------------

Each reset must be held low for at least 8 cycles of its own running clock.

* ``rst_n``: at least 8 ``clk`` cycles. Three cycles bring the synchronized
  reset up at the worst phase, one edge clears the control registers, and four
  ``clk`` cycles (two ``lite_clk`` cycles) let the level request and
  acknowledge between the domains return to idle on both sides.
* ``lite_rst_n``: at least 8 ``lite_clk`` cycles (16 ``clk`` cycles). The same
  sequence needs six ``lite_clk`` cycles, so two remain as margin.
* Both clocks must run during either reset. A reset applied with a stopped
  clock clears nothing until the clock runs.

One domain alone
----------------

``rst_n`` alone, with ``lite_clk`` running and ``lite_rst_n`` high:

* Every line becomes invalid, and the clamp's registers, the lookup stages,
  the ROB, the miss queue, the fill unit and the crossbar are emptied.
  Requests that were accepted but not returned are lost, and no window of
  theirs appears after the reset.
* The AXI4 read port drops ``m_axi_arvalid`` and ``m_axi_rready`` in the cycle
  ``rst_n`` falls. The SoC resets the fabric side of this port with the same
  ``rst_n``, as AXI4 requires, so no beat of an old burst arrives afterwards.
* The AXI4-Lite slave stays live. STATUS reports the ``clk`` domain in reset.
  A configuration write or invalidate applies at once and returns its response,
  because the domain holds no line and no miss. A drain that was in progress
  completes the same way. A write during bring-up, while ``rst_n`` is still
  low, therefore completes.
* The per-reference registers keep their values. The MBIST result is cleared,
  and a new MBIST run starts at release if ``mbist_mode`` is 1.

``lite_rst_n`` alone, with ``clk`` running and ``rst_n`` high:

* Only the AXI4-Lite slave and the command handshake toward the ``clk`` domain
  are reset. The per-reference registers carry no reset, so the pictures in use
  never change under live traffic without a drain.
* A write without its response when ``lite_rst_n`` falls is either applied in
  full (registers and line invalidation) or not at all. The ``clk`` domain sees
  the level request drop, releases its accept stall and returns to idle without
  a spurious command.
* Requests and fills continue throughout with the pictures already set.

With both resets together the whole block is idle after release, with every
line invalid. The per-reference registers hold whatever they held, and after
power-up that is undefined, so software must write a reference before the
first request that names it.

.. list-table:: Transfers refused during reset
   :header-rows: 1

   * - Port
     - In ``rst_n``
     - In ``lite_rst_n``
   * - request (``req_*``)
     - refused (``req_ready`` 0)
     - accepted
   * - window (``win_*``)
     - none offered (``win_valid`` 0)
     - offered
   * - AXI4 read master (``m_axi_*``)
     - none offered, no beat taken
     - live
   * - AXI4-Lite slave (``s_axil_*``)
     - live, and writes apply at once
     - refused in every channel, no response offered

After release each port opens once its synchronized reset has fallen. The
exact release timing of each port is given in *Vailima-RFC interface*, section
Ports.

Mode changes
------------

* ``mbist_mode`` changes only while ``rst_n`` is low, and must be steady from at
  least four ``clk`` cycles before ``rst_n`` rises. It enters on a ``lite_clk``
  register at the south edge, passes one ``clk`` register, and ``rfc_mbist``
  samples it four ``clk`` cycles after the synchronized reset has released.
* ``scan_mode`` changes only while both resets are low. After a scan session
  every flop holds test data, so the block leaves test mode through both
  resets at their minimum length with the functional clocks running.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks timed
     - Behaviour
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``lite_clk``
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk``, ``lite_clk``
     - March C- on all twelve macros, no request accepted
   * - ``shift``
     - 1
     - 1
     - 0
     - ``test_clk``
     - staggered shift of one group per edge
   * - ``capture``
     - 1
     - 0
     - 0
     - ``test_clk``
     - all groups capture on one pulse

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The flow connects
both when it stitches the chains, behind gates on ``scan_mode``, so that case
analysis holds them constant in ``func`` and ``mbist``.

Units and pipeline
==================

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``rfc_clamp``
     - clamps the window to the picture, computes the 2x2 tile footprint and
       the per-row and per-column replication selects
     - skid slot behind ``req_ready``, input register, result register
   * - ``rfc_tag_lookup``
     - four tag banks, parallel compare on the merged view, victim choice,
       allocation, replay
     - 4 x ``rfc_sram_32x46``
   * - ``rfc_line_state``
     - per line valid, fill pending, reference count and owning reference, per
       set LRU, invalidate walk
     - 256 lines in flops
   * - ``rfc_rob``
     - ``ROB_ENTRIES`` requests in order, head check, read issue, retire
     - head register with resolved bank addresses, next-entry register,
       queue of ``ROB_ENTRIES`` - 2, all flops
   * - ``rfc_miss_queue``
     - fill requests in lookup order, tile address, AR issue, return order
     - 16 entries, six-stage address pipeline and AR skid register, in flops
   * - ``rfc_fill``
     - R channel, line assembly from four 16-byte beats framed by count,
       ``m_axi_rlast`` check, line write into all eight pixel banks
     - 128-bit beat register, three gated 128-bit row registers
   * - ``rfc_pixel_store``
     - eight pixel banks, arbitration between read and fill write
     - 8 x ``rfc_sram_256x64``
   * - ``rfc_window_xbar``
     - row rotation, byte select with edge replication, output FIFO, credits
     - 512-bit capture, 4 x 256-bit FIFO, output register
   * - ``rfc_config``
     - AXI4-Lite slave, per-reference registers, invalidate, status, drain
       handshake
     - flops on ``lite_clk``
   * - ``rfc_mbist``
     - March C- on all twelve macros, pass and fail per macro
     - flops
   * - ``rfc_scan_ctrl``
     - root muxes, group gates, stagger sequencer
     - four flops on ``test_clk``

SRAM macros, clock gates, clock muxes and synchronizers are only reached
through wrappers: ``rfc_sram_256x64`` and ``rfc_sram_32x46`` (the kit's
``fakeram_256x64`` and ``fakeram_32x46`` with the BIST input muxes),
``rfc_clock_gate``, ``rfc_clock_mux``, ``rfc_sync`` and ``rfc_reset_sync``.

Hit pipeline
------------

Edge 0 is the rising edge at which ``req_valid`` and ``req_ready`` are both
high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work in the cycle before the edge, and what the edge stores
   * - 0
     - request stored in the clamp's input register as it came from the pins
       (in the skid slot instead if the input register is held)
   * - 1
     - clamp, footprint and replication limits computed from the input
       register, stored in the clamp's result register
   * - 2
     - set index, window selects and credit check from the result register,
       tag SRAM addresses presented and the tag banks clocked, lookup stored in
       the compare register
   * - 3
     - both ways of four banks compared on the merged view, victim chosen,
       result stored in the update register
   * - 4
     - line state updated, miss queue written, allocation's tag write clocked,
       ROB entry written with its pixel-bank addresses resolved (into the head
       register when the ROB is empty)
   * - 5
     - ROB head checked and its read issued, pixel SRAM addresses presented and
       the banks clocked
   * - 6
     - 512 bits captured with nothing but wire between SRAM and flop
   * - 7
     - rows rotated, bytes selected and replicated, window loaded into the
       output register, ``win_valid`` high from this edge

Hit latency is 7 cycles against the specification's limit of 9, and the
testbench's workload run measures 7 (``hit_latency_cycles``). Two stages are
left spare for timing closure. If one stage cannot meet 0.938 ns at SS, one
register stage may be added there (latency 8 or 9), and this table will be
changed with it.

The input register in front of the clamp was added after the first placement
missed ``func`` by 152.6 ps on the path from ``req_ref`` through the clamp. The
clamp then computed from the pins in the accept cycle, against the rule that
every input goes straight into a register. It now computes from the input
register, which costs one cycle of latency.

``req_ready`` is registered, with a skid slot behind it. ``win_ready`` drives
the output FIFO's pop and the output register's load enable directly, because
a registered ready would see each transfer one cycle late and halve the window
rate.

Tiles, lines and banks
======================

* A tile is 16 samples wide and 4 high (64 bytes), stored contiguously in
  memory, row-major. Tile row r sits at byte offset 16r and sample column c at
  offset c within it.
* Tile coordinates are ``tx = x >> 4`` (10 bits) and ``ty = y >> 2`` (12 bits)
  of a clamped sample position. Pictures are up to 16384 x 16384 samples.
* Tile (tx, ty) of reference n lies at ``base(n) + ty * pitch(n) + tx * 64``.
* The tag bank of a tile is ``2 * ty[0] + tx[0]``. The footprint's tiles
  differ in the low bit of tx or ty or both, so they always fall in four
  different banks and one cycle looks them all up.
* The set is ``{ty[2:1], tx[3:1]}`` (5 bits, 32 sets). The key of a way is
  ``{ref[3:0], tx[9:4], ty[11:3]}`` (19 bits).
* A tag bank word holds both ways, way 0 in bits 22:0 and way 1 in bits 45:23.
  The key sits in bits 18:0 of each half, and bits 22:19 are written 0. Valid,
  fill pending, reference count, owning reference and LRU are flops in the
  line state.
* A line slot is ``{tag bank[1:0], set[4:0], way}`` (8 bits, 256 slots), and the
  slot is also the pixel SRAM address. 256 slots of 64 bytes give 16 KB.
* Pixel bank ``k = 2r + h`` holds, for every slot, the 8-byte chunk at tile
  row r and half h (h = 0 for columns 0 to 7, h = 1 for columns 8 to 15).
  Byte c of the chunk is column ``8h + c``, at bits ``8c+7:8c`` of the 64-bit
  word.
* An unclamped window covers each tile row index once and each half once, so
  it reads exactly one chunk from each of the eight banks. Each bank reads the
  slot of the tile that holds its chunk, and one read cycle returns the 512
  bits that the crossbar needs. Where clamping repeats rows or columns, some
  banks serve no byte of the window and read any slot that the window needs.
* The crossbar carries, per window, the tag bank that each pixel bank reads,
  the pixel-bank row for each window row (clamped row mod 4) and the byte of
  the 16-byte tile row for each window column (clamped column mod 16).

Misses, ordering and line protection
====================================

Allocation and merging
----------------------

* A lookup that misses allocates a line slot at once and marks it fill
  pending. A later request for the same tile finds the pending line and waits
  for it, so duplicate misses merge in the tags and issue no second burst.
* The victim is the least recently used way among the ways whose reference
  count is 0 and that are not fill pending. Invalid ways are taken first.
* A line counts the ROB entries and in-flight lookups that need it. A line with
  a nonzero count is never a victim. Counts fall when the ROB head issues its
  read and retires.

Merged view and tag writes
--------------------------

* The compare works on a merged view of its set. This is the word read from
  the tag bank, updated with every hit and allocation by lookups ahead that has
  not yet reached the line state or the tag bank. A slot that a lookup
  ahead hit or allocated counts as referenced and most recently used, and is
  never a victim.
* The tag macro has no write mask, so every tag write writes the whole 46-bit
  word from the merged view. Writing back the other way as it was read could
  restore a stale key.
* A tag bank is single-ported. An allocation's tag write takes its bank for
  one cycle, and a tag read in that bank in the same cycle waits one cycle.

Credits
-------

A lookup leaves the clamp's result register for its tag read only when the ROB
has a free entry and the miss queue has four free entries, both counted after
the reservations of the lookups in the compare and update stages. No lookup
ever waits for a ROB or miss-queue entry after its tag read, so no compare can
work on a tag word that writes ahead of it have made stale while it waited.
The lookup also waits while a replay is pending, while an invalidate walk runs,
and in a cycle in which a tag write takes one of its banks.

Replay
------

A lookup that finds no free way in some bank of its footprint is replayed
from its tag read. It moves into a replay register, which takes the tag port
ahead of the clamp in the next cycle. The lookup that entered the compare
stage behind it is killed and replayed after it, so the order is kept. The
replay repeats until a way frees. A replayed lookup reads its words in a cycle
without a tag write, because the failed compare sent nothing to the update
stage. A compare therefore never uses a word older than the tag writes ahead
of it. A way always frees, because the ROB head's lines are already
allocated, its fills complete without any lookup, and its retirement lowers
the counts.

Head and fills
--------------

* Every request enters the ROB in order with its four line slots. The head
  issues its read when none of its lines is fill pending, the crossbar has a
  credit, and no fill writes the banks in that cycle.
* A fill that completes in the same cycle is matched against the head's four
  lines and counts as done. That fill also takes the banks in that cycle, so
  the head issues in the next cycle at the earliest.
* A fill writes all eight banks in one cycle and takes priority over reads.
* Fills return in AR order on the single AXI ID. A fill whose response is not
  OKAY on any beat still completes its line with the data received and sets a
  sticky status bit.

Fill framing
------------

Every burst has four beats (``m_axi_arlen`` = 3), so ``rfc_fill`` frames each
line by its beat count and only checks ``m_axi_rlast``.

* ``rfc_fill`` keeps ``m_axi_rready`` high and stores every beat in its beat
  register on entry. ``beat_row`` is the row of the beat in that register.
  The beat being accepted takes ``row_next``, which is 0 after a fourth beat,
  ``beat_row`` + 1 after an earlier one, and ``beat_row`` itself while the
  register holds no beat. ``beat_row`` loads ``row_next`` with every beat.
* The accepting edge sets ``beat_last`` when ``row_next`` is 3. Rows 0 to 2
  go to three gated row registers. Row 3 is written in the next cycle straight
  from the beat register, together with the three rows, into the line slot of
  the oldest burst in the miss queue. A burst that follows at once overwrites
  row 0 only after that write, so no second line buffer is needed.
* ``framing_error`` is 1 in the cycle that accepts a beat whose
  ``m_axi_rlast`` disagrees with its row, that is, 1 on rows 0 to 2 or 0 on
  row 3. The line is written as usual.
* ``rfc_config`` takes this pulse the way it takes the fill error for STATUS
  bit 0. Two ``clk`` registers (``framing_delay``, ``framing_level``) stretch
  it over two ``clk`` cycles, so a ``lite_clk`` edge always samples it, and the
  sticky ``lite_clk`` register ``status_framing`` holds it as STATUS bit 3
  until a write of 1 to that bit. A set wins over a clear on the same edge.
  The two ``clk`` registers are reset with the ``clk`` domain and
  ``status_framing`` by ``lite_rst_n`` only, so the bit is kept over ``rst_n``
  alone.
* ``beat_last`` stays a register, and the line write, return pop, row
  registers, slot and fill error behind it are unchanged. The count changes
  only the input of ``beat_last``, so the line write and its wide fan-out keep
  their timing.

Configuration drain
-------------------

* A write to a per-reference register, or to INVALIDATE, raises a stall on new
  requests and waits until every accepted request has returned its window
  (accepted minus returned is zero). That also means that no fill is
  outstanding.
* The ``clk`` domain waits three cycles after raising ``accept_stall``, because
  ``req_ready`` falls one cycle after it and the accept and return pulses are
  registered. It then acknowledges once accepted minus returned is zero.
* The change is applied in the ``lite_clk`` domain on the edge that sees the
  acknowledge, and the request falls. On the ``clk`` edge that sees it fall,
  ``accept_stall`` and the acknowledge fall and an invalidate pulse starts a
  walk in the line state. The write response follows once the acknowledge has
  fallen.
* The walk clears the valid bits of the lines whose owning reference is in the
  mask, one reference per cycle over 16 cycles, because a broadcast compare of
  the owner costs far less than a 16:1 mask select in every line. It runs
  after every REF or INVALIDATE write, even with an empty mask. No lookup
  reads its tags from the invalidate pulse until the walk has ended, 17
  cycles, or 18 when reference 15 is in the mask.
* Requests accepted before ``req_ready`` fell use the old values. The
  acknowledge falls one ``clk`` cycle after a ``lite_clk`` edge, so the next
  ``lite_clk`` edge raises ``s_axil_bvalid``, and ``req_ready`` rises no earlier
  than that same edge. Every request accepted after it uses the new values and
  the cleared lines.
* Commands and status between the domains use a level request and
  acknowledge, held until answered. A new command is raised only after the
  acknowledge of the previous one has fallen, so a ``lite_rst_n`` in mid-command
  cannot leave an acknowledge behind that would answer the next command.
* While the ``clk`` domain is in reset, writes apply at once.
* A line's count falls at the read issue, three edges before its window can
  leave at the earliest. A drain that ends on that window therefore never
  clears a line whose count is still up.

These rules are model-checked in Murphi before their RTL is written, once as
messages and once as the lookup pipeline cycle by cycle with its forwarding.
The models, what they leave out and what they find are described in
*Vailima-RFC protocol models*.

Test
====

Scan
----

* Every flop except the four sequencer flops is on one of 16 chains, equal in
  length within one flop. Chains 4g to 4g+3 form group g.
* The groups are equal within one flop and spread evenly over the die. No
  chain crosses a group.
* A chain that passes from the ``clk`` tree to the ``lite_clk`` tree gets a
  lockup latch at the crossing.
* ASAP7 scan flops give only QN, so each chain inverts data at some stages.
  The chain description gives each chain's inversion parity.
* Synthesis maps flops without scan. After floorplan a script swaps them for
  scan flops. After global placement the flow assigns gates and free flops to
  groups by location, rewires their clocks and stitches the chains in
  placement order.

MBIST
-----

* With ``mbist_mode`` held at 1 when ``rst_n`` rises, ``rfc_mbist`` runs March C-
  at speed on the eight pixel banks together and the four tag banks together.
  March C- takes 10 operations per word, so the pixel banks finish after about
  2,560 cycles and the tag banks after about 320.
* ``mbist_done`` and ``mbist_fail`` hold the result until the next ``rst_n``. The
  MBIST_FAIL register names the failing macros.

Floorplan
=========

The outline is a rectangle at 1.6:1, taller than wide. The west edge then
carries the 298 request, window, clock and reset pins with room to spare, and
each bank column stacks four pixel banks.

::

                north: m_axi_* (fill registers and miss queue below)
     +----------------------------------------------------------------+
     | west strip    | column A   | spine                | column B   |
     | request in    | MY         | bank addresses       | R0         |
     | clamp         | bank 0     | read capture         | bank 4     |
     | tag banks     | bank 1     | crossbar             | bank 5     |
     | ROB, lookup   | bank 2     | fill write data      | bank 6     |
     | output FIFO   | bank 3     | clock roots, MBIST   | bank 7     |
     +----------------------------------------------------------------+
                south: s_axil_*, test pins, configuration registers

* The pixel banks stand in two columns facing a central spine. Column A is
  mirrored (MY) with its pins east. Column B is unmirrored (R0) with its pins
  west and sits flush with the east core edge.
* Four banks of 42.0 um make a column 168 um high, which leaves about 32 um of
  the 200 um height for the rows along the north and south edges.
* The 512-bit read return and the 512-bit fill data stay inside the spine,
  with the crossbar at its middle and the clock roots at its centre.
* M5 is vertical in this kit and carries the north-south traffic of the spine.
  The crossbar output and the bank addresses cross column A westward on M6
  (about 360 wires against about 2,150 free tracks).
* The four tag banks sit in the west strip at mid-height, pins facing the
  lookup logic.
* Macro halos leave room for about five hold buffers on every macro input.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - request, window, ``clk``, ``rst_n``
     - 298
     - M4 and M6
   * - north
     - AXI4 read master
     - 188
     - M5
   * - south
     - AXI4-Lite with ``lite_clk`` and ``lite_rst_n``, test pins with
       ``test_clk``
     - 146
     - M5

On the west edge the request pins stand in the northern part, beside the
clamp, and the window pins in the southern part, beside the output FIFO.

Routing and M7 bands
--------------------

Signals route on M1 to M7. A third of the M7 tracks is left to top-level buses
that cross the block. The bands are vertical M7 routing blockages of equal
width at equal spacing across the core, free of block signals and block power,
and the LEF abstract shows them free. At 125 um the core has 1,953 M7 tracks,
so the bands take 651 tracks (about 41.7 um in all). The floorplan script
chooses the number of bands.

Power grid and bumps
====================

* M1 and M2 rails, M5 and M6 straps, M7 straps outside the reserved bands, and
  M8 and M9 straps that carry power only.
* The bumps form one array at 50 um pitch with VDD and VSS alternating as a
  checkerboard. Each rail's nearest bumps are therefore 71 um apart on the
  diagonal. Over 125 x 200 um the array places 3 x 4 bumps, six per rail.
* Each bump feeds the M9 straps under its 20 um pad, and the IR analysis takes
  those points as its sources.
* Power analysis counts 3.0 mW per ``fakeram_256x64`` and 0.8 mW per
  ``fakeram_32x46`` at full rate (estimates), 27.2 mW for all twelve. The kit's
  macro views carry about 3 mW of clock power each, so power analysis reads
  run-time copies of the two macro Liberty files with their power tables
  removed and their timing untouched. Otherwise the macros would count about
  63 mW.

Sizes and margins
=================

Core area
---------

The core area is (cell area at the first synthesis + macro area) / 0.52. We
take the synthesis at the chosen ``ROB_ENTRIES`` of 16 (section Size).

* Macro area is 8 x 16.72 x 42.0 um plus 4 x 6.08 x 11.2 um, which is
  5,618 + 272 = 5,890 um\ :sup:`2`.
* Yosys reports 13,406 um\ :sup:`2` for the whole design, with the macros at
  their Liberty areas of 687.97 and 61.81 um\ :sup:`2`. That leaves about
  7,660 um\ :sup:`2` of standard cells, 9,790 of them flops.
* The core area is then (7,660 + 5,890) / 0.52, about 26,000 um\ :sup:`2`, or
  about 204 x 128 um at 1.6:1. The figures of this document that rest on
  200 x 125 um hold to within 3%.

Storage
-------

* 4 tag banks x 32 sets x 2 ways = 256 line slots. 256 x 64 bytes = 16 KB,
  matching 8 pixel banks x 256 words x 8 bytes.
* A tag word needs 2 x 19 key bits and the macro offers 46, so 8 bits stay 0.
* The reference count of a line is sized for ``ROB_ENTRIES`` plus three (19 at
  16 entries), so it has 5 bits. A count rises only when its lookup enters the
  ROB and falls at the read issue, so it never exceeds ``ROB_ENTRIES``.

Timing budgets per stage
------------------------

The period is 938 ps with 28 ps of setup uncertainty. OCV takes 5% of the
data path (about 40 ps on a full path), and the SRAMs are derated by 10%
because their views are typical only, so their clock-to-output of 218 ps
becomes 240 ps and their 50 ps setup and hold become 55 ps. A flop at SS has a
clock-to-output of about 110 ps and a setup of about 20 ps. Figures that rest
on the SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed parts
     - Left for logic and wire
   * - flop to flop, also ``clk`` to ``lite_clk`` and back
     - 938 - 28 - 20 setup, then / 1.05
     - about 740 ps after clock-to-output
   * - clamp input register to result register (edge 1)
     - 938 - 28 - 20 setup, then / 1.05
     - about 740 ps for the 17-bit clamp compares, footprint and replication
       limits
   * - clamp result register to tag SRAM inputs (edge 2)
     - 938 - 28 - 55 SRAM setup, then / 1.05
     - about 700 ps for set index, credit check and replay select
   * - tag SRAM to update register (edge 3)
     - 938 - 28 - 240 - 20
     - about 620 ps for merge, compare, way select and victim choice
   * - ROB head to pixel SRAM inputs (edge 5)
     - 938 - 28 - 55, then / 1.05
     - about 700 ps for head check, issue, the select between read and fill
       address and the M6 crossing of column A
   * - pixel SRAM to capture register (edge 6)
     - 938 - 28 - 240 - 20
     - about 620 ps of wire only, no logic

Port budgets
------------

Port delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Left after flop timing and OCV
   * - west inputs, ``clk``
     - 375 ps
     - 938 - 375 - 28 = 535 ps
     - about 490 ps of wire and buffers before the register
   * - west outputs, ``clk``
     - 375 ps
     - 535 ps
     - about 370 ps of wire after a 140 ps clock-to-output into 10 fF
   * - ``win_ready``
     - 375 ps
     - 535 ps
     - about 490 ps for the FIFO pop and the load enable of about 260 flops
   * - north inputs, ``clk``
     - 515 ps
     - 938 - 515 - 28 = 395 ps
     - about 355 ps of wire and buffers before the register
   * - north outputs, ``clk``
     - 515 ps
     - 395 ps
     - about 235 ps of wire
   * - ``m_axi_arready``
     - 515 ps
     - 395 ps
     - about 355 ps for the enable of about 36 AR flops
   * - south, ``lite_clk``
     - 940 ps
     - 1876 - 940 - 28 = 908 ps
     - about 840 ps, which also serves ``s_axil_bready`` and ``s_axil_rready``
       acting on their registers, and ``mbist_done`` and ``mbist_fail``
   * - every port, ``test_clk``
     - 940 ps
     - 10000 - 940 - 28 = 9032 ps
     - ample, in ``shift`` and ``capture``

940 ps exceeds the ``clk`` period, so no south-edge pin is launched or captured
on ``clk``. ``mbist_done`` and ``mbist_fail`` come from ``lite_clk`` registers
for that reason.

Every output comes from a register and every input goes straight into one,
with four exceptions that act directly on their channel's registers:
``win_ready``, ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready``. A
registered ready would see the handshake one cycle late. For AXI a valid may
not wait for ready, so a registered ``m_axi_arready`` would make the address
handshake impossible to complete correctly. The port registers are clocked
within the kit's skew bar of the mean arrival.

Hold
----

* Hold uncertainty is 8 ps in every mode, checked at SS and FF with 5% OCV.
* Flop to flop on one gate branch, at FF a flop's clock-to-output is about
  35 to 45 ps against a hold of at most 16 ps plus 8 ps, so a short path needs
  no buffer while the skew between the branches stays under about 15 ps.
* SRAM inputs need 55 + 8 = 63 ps after the clock against about 40 ps of
  clock-to-output, so two to three buffers of about 13 ps at FF. The halos
  leave room for five to cover skew between the macro clock pin and the
  launching flops.
* Inputs have a minimum outside delay of 0 ps, so they arrive at the mean
  clock arrival. A port register needs its hold plus 8 ps from the input wire,
  plus its own clock lateness.
* In ``shift`` the chains are stitched in placement order, so the Q to SI
  links are short. Hold buffers go where the skew between gate branches of one
  group exceeds the margin above. The crossing between the two trees has its
  lockup latch.
* Hold buffers must stay under 8% of cell area, about 610 um\ :sup:`2` at the
  synthesized cell area. SLVT cells must stay at or under 25% of cells.

Crossbar slots
--------------

The crossbar grants the ROB one credit per free slot, and a credit returns
when a window leaves. A credit is out of the pool for five cycles: the issue
edge, the capture edge, the output load edge, the transfer edge, and one edge
in the credit register. The credit register is there because ``win_ready``
has only 535 ps and already drives the output load enable. Five credits
therefore sustain one window per cycle (four would give 800 windows per
1000 cycles), and five slots hold every window in flight when ``win_ready``
falls. ``XBAR_SLOTS`` = 5 is the four-entry output FIFO plus the output
register.

Miss queue depth
----------------

Every lookup, hits included, reserves four miss-queue entries (one per tag
bank) before its tag read and holds the reservation until the miss queue is
written at edge 4. With two lookups in flight (compare and update stages), the
next one needs 2 x 4 + 4 = 12 free entries to enter without a stall. An entry
stays taken until its line is written, so a depth of 16 keeps the pipeline at
full rate while up to four tiles are outstanding. It also bounds the fills in
flight to 16 tiles (1 KB). At a
memory round trip of 200 ns that bounds fill at about 5 GB/s, well above the
fill rate of a cache that mostly hits. Misses of one tile keep at most 13
tiles in flight, because each lookup needs four free entries.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times peak power. Static drop is linear in
current, so we sign off 3% / 1.25 = 2.4% at the power of the peak workload.
That is 15.1 mV per rail at 0.63 V and 16.8 mV at the typical 0.70 V. The peak
workload is sustained hits with back-to-back fills, every pixel bank busy in
every cycle. The shift workload (all four groups shifting random data) is held
to the same figure. The bumps sit directly over the block and no top-level grid
lies between them and the M9 straps, so the block takes the whole on-die
budget.

Scan chain length
-----------------

The synthesis has 9,790 flops, so without the four sequencer flops each of the
16 chains holds about 612. Each group shifts on every fourth ``test_clk`` edge,
so loading one pattern takes about 2,448 edges, or 24.5 us at 100 MHz
(estimate until the chains are stitched).

Size
====

``ROB_ENTRIES`` was planned at 32, with 16 to 48 accepted, and the
hit-under-miss depth follows it. We set it from the first synthesis (Yosys,
slow corner). Cell counts include the twelve macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis, ``ROB_ENTRIES`` = 32
     - 67,447
   * - cells at synthesis, ``ROB_ENTRIES`` = 16
     - 59,883
   * - flops at synthesis, ``ROB_ENTRIES`` = 16
     - 9,790
   * - standard-cell area at synthesis, ``ROB_ENTRIES`` = 16
     - about 7,660 um\ :sup:`2`
   * - ``ROB_ENTRIES`` chosen
     - 16

16 is the accepted value nearest the planned 50,000 instances, so
``ROB_ENTRIES`` is 16, and the hit-under-miss depth is 16 with it. The count
stays above the estimate because the line state and lookup logic (about 20,000
cells) and the configuration registers are sized by function, not by
``ROB_ENTRIES``.

With the head waiting on a miss, up to 15 requests behind it are held in the
ROB, and three more in the clamp's skid slot, input register and result
register, before ``req_ready`` falls. An entry holds 84 bits (four need bits,
four slots of 6 bits and 56 bits of window selects), so the 16 entries and the
head's resolved bank addresses take about 1,400 flops.

Verification
============

This specification and a Python reference model come before the RTL. The
self-checking testbench is written from this specification and
*Vailima-RFC interface* by an engineer other than the RTL's author. Its
workload run sustains hits, which must give 1000 windows per 1000 cycles and a
hit latency of at most 9, and then hits with back-to-back fills, which give the
activity for power analysis. The other runs, the scripts and the runs that
cover each review fault are listed in *Vailima-RFC design review*.

Releases
========

Release 1.0 framed each fill line by ``m_axi_rlast`` and trusted it, so an
``m_axi_rlast`` on the wrong beat, or a missing one, wrote wrong lines and
could move later lines into the slots of other bursts. Release 1.1 frames the
line by beat count and reports a misframed burst in STATUS bit 3 (section Fill
framing). The ports are unchanged.

Release 1.1 is built as a functional ECO on release 1.0's routed database, so
the pins, placement and clock trees of release 1.0 stay except for the cells
that the ECO adds, removes or moves. The input cones of ``beat_last`` and of
STATUS read data bit 3 are replaced, and the three new flops
(``framing_delay``, ``framing_level`` and ``status_framing``) go on chains in
groups 1, 2 and 3. Every group then holds 2,447 chain flops, 9,788 in all.

Releases 1.0 and 1.1 passed the macro enables through in ``shift``, so the
twelve macros were read or written at random on every group 0 shift edge.
Release 1.2 holds them (section Stagger). It is built as a functional ECO on
release 1.1's database: beside each macro a NAND of ``scan_mode`` and
``scan_en`` gates its ``ce_in`` and ``we_in`` through two AND gates, each
macro column takes ``scan_mode`` through a buffer of its own, and no flop,
chain or clock changes.
