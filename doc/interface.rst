=====================
Vailima-RFC interface
=====================

Vailima-RFC returns 8x4 windows of reference samples to the motion-compensation
unit in request order, fetches missing tiles over an AXI4 read master, and is
configured over an AXI4-Lite slave. This document gives what is seen at its
ports and registers, which is all that a testbench needs. The design behind it
is in *Vailima-RFC specification*.

Windows
=======

A request names reference n (``req_ref``) and the position (``req_x``,
``req_y``) of the window's top-left sample. Both coordinates are signed 16-bit
numbers.

Let W and H be the width and height of reference n (REF_SIZE fields plus one).
The window byte at row j (0 to 3) and column i (0 to 7) is

* ``win_data[8*(8*j+i) +: 8] = P(clamp_x(req_x + i), clamp_y(req_y + j))``
* ``clamp_x(v) = min(max(v, 0), W - 1)`` and ``clamp_y(v) = min(max(v, 0), H - 1)``

The sums are exact (17-bit) and never wrap. Off the picture the nearest edge
sample is therefore repeated, in both directions and at corners.

``P(sx, sy)`` is the byte of memory at address

``base + (sy >> 2) * pitch + (sx >> 4) * 64 + 16 * (sy & 3) + (sx & 15)``

with base and pitch from the REF registers of reference n, taken modulo
2\ :sup:`40`. A tile (16 samples by 4 rows, 64 bytes) is thus contiguous and
row-major. The block reads only tiles that hold clamped samples of a window,
so it never reads outside the tiles of the picture.

Ordering and rate
-----------------

* Windows leave in exactly the order in which their requests were accepted.
  Every accepted request returns exactly one window, unless ``rst_n`` falls
  before it leaves.
* A request whose tiles are all present, with no request ahead of it waiting,
  raises ``win_valid`` 7 cycles after the edge that accepted it. The limit is 9.
* While requests hit and ``win_ready`` stays high, one window leaves per cycle.
* While fills arrive back to back, a fill takes the pixel banks one cycle in
  four, and window reads use the other three.

AXI4 bursts
-----------

* One INCR burst per tile: ``m_axi_araddr`` is the tile's address
  (``base + (sy >> 2) * pitch + (sx >> 4) * 64``, 64-byte aligned),
  ``m_axi_arlen`` = 3, ``m_axi_arsize`` = 4 (16 bytes), ``m_axi_arburst`` = 1.
  A burst never crosses a 4 KB boundary.
* The port has a single ID, so beats return in AR order.
* The four beats of a burst carry tile rows 0 to 3 in order.
  ``m_axi_rdata[63:0]`` holds columns 0 to 7 and ``m_axi_rdata[127:64]``
  columns 8 to 15, column c in byte c of the beat.
* From release 1.1 the line is framed by its beat count. The block counts the
  beats that it accepts, and every fourth beat completes a line whatever
  ``m_axi_rlast`` says. The fabric must return exactly four beats per burst,
  as AXI4 requires for ``m_axi_arlen`` = 3.
* ``m_axi_rlast`` is only checked. A burst is misframed when ``m_axi_rlast`` is
  1 on its first, second or third beat, or 0 on its fourth. Each such beat sets
  STATUS bit 3 on the first ``lite_clk`` edge after the ``clk`` edge that
  accepts it. The line still completes on the fourth beat, its windows return
  in order with the data received, and later lines are not affected.
* A burst of another length breaks AXI4. If its ``m_axi_rlast`` is on its last
  beat, it sets STATUS bit 3, but it shifts the count, and with it every later
  line, until ``rst_n``.
* Release 1.0 frames the line by ``m_axi_rlast`` without a check, and its
  STATUS bit 3 reads 0. A misplaced ``m_axi_rlast`` then corrupts the lines of
  its own burst and the next, and on a first beat it also overwrites the
  previous burst's line. A missing or extra ``m_axi_rlast`` moves every later
  line into the slot of another burst.
* ``m_axi_rready`` is 1 whenever the ``clk`` domain is out of reset, so the
  block never holds off a beat.
* At most 16 tiles are outstanding (AR sent or waiting to be sent, data not yet
  complete). Two requests for one tile produce one burst while the first is
  outstanding.

Ports
=====

Port delays are measured from the mean clock arrival at the block's port
registers. Minimum delays are 0 ps. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. In ``shift`` and
``capture`` every port is held to 940 ps against ``test_clk`` instead.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 6 10 46

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Reset behaviour
   * - ``clk``
     - 1
     - in
     - 0.938 ns
     - west
     - n/a
     - must run during either reset
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - n/a
     - active low, at least 8 ``clk`` cycles
   * - ``req_valid``
     - 1
     - in
     - ``clk``
     - west
     - 375 ps
     - ignored while ``rst_n`` is 0
   * - ``req_ready``
     - 1
     - out
     - ``clk``
     - west
     - 375 ps
     - 0 from the cycle ``rst_n`` falls
   * - ``req_ref``
     - 4
     - in
     - ``clk``
     - west
     - 375 ps
     - read only on an accepting edge
   * - ``req_x``, ``req_y``
     - 16 each
     - in
     - ``clk``
     - west
     - 375 ps
     - read only on an accepting edge
   * - ``win_valid``
     - 1
     - out
     - ``clk``
     - west
     - 375 ps
     - 0 from the cycle ``rst_n`` falls
   * - ``win_ready``
     - 1
     - in
     - ``clk``
     - west
     - 375 ps
     - ignored while ``rst_n`` is 0
   * - ``win_data``
     - 256
     - out
     - ``clk``
     - west
     - 375 ps
     - undefined while ``win_valid`` is 0
   * - ``m_axi_araddr``
     - 40
     - out
     - ``clk``
     - north
     - 515 ps
     - undefined while ``m_axi_arvalid`` is 0
   * - ``m_axi_arlen``
     - 8
     - out
     - ``clk``
     - north
     - 515 ps
     - 3 whenever ``m_axi_arvalid`` is 1
   * - ``m_axi_arsize``
     - 3
     - out
     - ``clk``
     - north
     - 515 ps
     - 4 whenever ``m_axi_arvalid`` is 1
   * - ``m_axi_arburst``
     - 2
     - out
     - ``clk``
     - north
     - 515 ps
     - 1 whenever ``m_axi_arvalid`` is 1
   * - ``m_axi_arvalid``
     - 1
     - out
     - ``clk``
     - north
     - 515 ps
     - 0 from the cycle ``rst_n`` falls
   * - ``m_axi_arready``
     - 1
     - in
     - ``clk``
     - north
     - 515 ps
     - ignored while ``rst_n`` is 0
   * - ``m_axi_rdata``
     - 128
     - in
     - ``clk``
     - north
     - 515 ps
     - read only with ``m_axi_rvalid`` and ``m_axi_rready``
   * - ``m_axi_rresp``
     - 2
     - in
     - ``clk``
     - north
     - 515 ps
     - read only with ``m_axi_rvalid`` and ``m_axi_rready``
   * - ``m_axi_rlast``
     - 1
     - in
     - ``clk``
     - north
     - 515 ps
     - read only with ``m_axi_rvalid`` and ``m_axi_rready``
   * - ``m_axi_rvalid``
     - 1
     - in
     - ``clk``
     - north
     - 515 ps
     - ignored while ``rst_n`` is 0
   * - ``m_axi_rready``
     - 1
     - out
     - ``clk``
     - north
     - 515 ps
     - 0 from the cycle ``rst_n`` falls
   * - ``lite_clk``
     - 1
     - in
     - 1.876 ns
     - south
     - n/a
     - must run during either reset
   * - ``lite_rst_n``
     - 1
     - in
     - async
     - south
     - n/a
     - active low, at least 8 ``lite_clk`` cycles
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - read only on an accepting edge
   * - ``s_axil_awvalid``
     - 1
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - ignored while ``lite_rst_n`` is 0
   * - ``s_axil_awready``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 from the cycle ``lite_rst_n`` falls
   * - ``s_axil_wdata``
     - 32
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - read only on an accepting edge
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - read only on an accepting edge
   * - ``s_axil_wvalid``
     - 1
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - ignored while ``lite_rst_n`` is 0
   * - ``s_axil_wready``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 from the cycle ``lite_rst_n`` falls
   * - ``s_axil_bresp``
     - 2
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - undefined while ``s_axil_bvalid`` is 0
   * - ``s_axil_bvalid``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 from the cycle ``lite_rst_n`` falls
   * - ``s_axil_bready``
     - 1
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - ignored while ``lite_rst_n`` is 0
   * - ``s_axil_araddr``
     - 12
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - read only on an accepting edge
   * - ``s_axil_arvalid``
     - 1
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - ignored while ``lite_rst_n`` is 0
   * - ``s_axil_arready``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 from the cycle ``lite_rst_n`` falls
   * - ``s_axil_rdata``
     - 32
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - undefined while ``s_axil_rvalid`` is 0
   * - ``s_axil_rresp``
     - 2
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - undefined while ``s_axil_rvalid`` is 0
   * - ``s_axil_rvalid``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 from the cycle ``lite_rst_n`` falls
   * - ``s_axil_rready``
     - 1
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - ignored while ``lite_rst_n`` is 0
   * - ``test_clk``
     - 1
     - in
     - 10 ns
     - south
     - n/a
     - runs only in ``shift`` and ``capture``
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - 940 ps
     - changes only while both resets are 0
   * - ``scan_en``
     - 1
     - in
     - ``test_clk``
     - south
     - 940 ps
     - 0 outside ``shift``
   * - ``scan_in``
     - 16
     - in
     - ``test_clk``
     - south
     - 940 ps
     - unread while ``scan_mode`` is 0
   * - ``scan_out``
     - 16
     - out
     - ``test_clk``
     - south
     - 940 ps
     - 0 while ``scan_mode`` is 0
   * - ``mbist_mode``
     - 1
     - in
     - ``lite_clk``
     - south
     - 940 ps
     - changes only while ``rst_n`` is 0, steady from 4 ``clk`` cycles before
       ``rst_n`` rises
   * - ``mbist_done``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 after ``rst_n`` until a MBIST run ends. Not reset by ``lite_rst_n``, it
       follows the ``clk`` domain's result one ``lite_clk`` cycle late.
   * - ``mbist_fail``
     - 1
     - out
     - ``lite_clk``
     - south
     - 940 ps
     - 0 after ``rst_n``, 1 when the run found a failing macro. Not reset by
       ``lite_rst_n``, like ``mbist_done``.

Handshakes
----------

* A transfer happens on a rising edge at which valid and ready are both 1.
* ``win_valid``, ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid``,
  once raised, stay 1 with their payload steady until the transfer. The block
  expects the same of ``m_axi_rvalid`` and of the three AXI4-Lite request
  channels, as AXI requires.
* ``req_ready`` may fall in any cycle. A request that has not been accepted may
  be withdrawn or changed.
* ``req_ready`` is 0 during a configuration drain and in ``mbist`` mode. It is
  also 0 while the clamp's three request registers are full because the
  lookup cannot take a request: no ROB entry or no four miss-queue entries are
  free after the reservations of the lookups in flight, a lookup is being
  replayed, an invalidate walk runs, or a tag write takes one of its banks.
* ``win_ready`` may stay 0 for any time. The block then stops accepting
  requests once its buffers are full, and no window is lost.
* ``win_ready``, ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready`` act
  on their channel's registers in the same cycle. Every other input is
  registered on entry, and every other output comes from a register.
* After a reset pin rises, the ready outputs of its domain rise no later than
  the fourth rising edge of that domain's clock, unless a drain, ``mbist``
  mode or full buffers hold them. A valid that is 1 from the first cycle after
  release is accepted then.

Registers
=========

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Registers are
word aligned and address bits 1:0 are ignored. ``s_axil_wstrb`` is honoured,
so a byte lane without its strobe keeps its value. ``n`` is the reference index,
0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 44 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ID
     - RO
     - [31:0] 0x5246_4301
     - constant
   * - 0x004
     - STATUS
     - RO, W1C
     - [0] AXI read error, sticky, write 1 to clear. [1] ``clk`` domain in
       reset. [2] idle, no accepted request without its window. [3] burst
       framing error, sticky, write 1 to clear. [8] MBIST done. [9] MBIST
       fail. Other bits read 0.
     - [0] and [3] 0 after ``lite_rst_n``, kept over ``rst_n`` alone. [1]
       follows the reset. [2] 1 after ``rst_n``. [9:8] 0 after ``rst_n``.
   * - 0x008
     - INVALIDATE
     - WO
     - [15:0] reference mask. A write drains, then clears the lines of every
       reference whose bit is 1. Reads return 0.
     - none
   * - 0x00C
     - MBIST_FAIL
     - RO
     - [7:0] pixel banks 0 to 7, [11:8] tag banks 0 to 3, 1 for a failing
       macro. Other bits read 0.
     - 0 after ``rst_n``
   * - 0x100 + 16n
     - REF_BASE_LO(n)
     - RW
     - [31:6] address bits 31:6, tile aligned. [5:0] read 0.
     - none, kept over both resets
   * - 0x104 + 16n
     - REF_BASE_HI(n)
     - RW
     - [7:0] address bits 39:32. [31:8] read 0.
     - none, kept over both resets
   * - 0x108 + 16n
     - REF_PITCH(n)
     - RW
     - [19:6] bytes between tile rows, a multiple of 64. [5:0] and [31:20]
       read 0.
     - none, kept over both resets
   * - 0x10C + 16n
     - REF_SIZE(n)
     - RW
     - [13:0] width minus one. [29:16] height minus one. Other bits read 0.
     - none, kept over both resets

* Every write to a REF register of reference n, whatever its strobes, drains,
  applies, clears the lines of reference n and then returns its response.
* A write to INVALIDATE with a zero mask still drains, so software can use it
  as a fence.
* After a REF or INVALIDATE write the lines are cleared by a walk over the 16
  references, one per ``clk`` cycle, which starts on the edge at which
  ``s_axil_bvalid`` rises. The walk runs in full whatever the mask. Lookups of
  requests accepted meanwhile wait until it has ended, 16 ``clk`` cycles
  later, or 17 when reference 15 is cleared, so only their latency changes.
  While ``rst_n`` is asserted no walk runs, because the reset holds every line
  invalid.
* In the mask of an INVALIDATE write, bits of byte lanes without their strobe
  count as 0.
* Writes to ID and MBIST_FAIL are ignored with OKAY. Writes to the STATUS bits
  other than bits 0 and 3 are ignored. Writes to any address other than the
  REF registers and INVALIDATE are answered without a drain.
* Unmapped addresses (anything outside 0x000 to 0x00F and 0x100 to 0x1FF)
  read 0 with SLVERR. Writes to them are ignored with SLVERR.
* Mapped addresses respond OKAY.
* Software must write all four REF registers of a reference before the first
  request that names it, and keep the pitch at least 64 times the number of
  tile columns. After power-up the REF registers are undefined.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests need one tile, the second before the first's fill is
       complete
     - The second merges with the pending line, and one burst is sent. Both
       windows return in request order with the fetched data.
   * - A request hits behind a request that misses
     - It waits and returns after the missing one. Order is kept.
   * - Two references at one position (same tag bank and set, different keys)
     - Each allocates its own way, and each window carries its own reference's
       samples.
   * - One request hits a line, and the next misses in the same set
     - The line that was hit is never the victim. The first window carries its
       own tile's data.
   * - More tiles in flight in one set than it has ways
     - The lookup that finds no free way waits until a line of that set is
       released. No window carries another tile's data, and order is kept.
   * - A request looks up a line whose fill completes in the same cycle
     - The window carries the fill's data. A line is never reallocated while it
       is fill pending or needed by a request in flight.
   * - A fill write and a window read want the pixel banks in one cycle
     - The fill goes first and the read follows one cycle later. A read issued
       after the fill sees the new line.
   * - An allocation's tag write and a lookup want one tag bank in one cycle
     - The lookup waits one cycle. Only its latency changes.
   * - A configuration write (REF or INVALIDATE) while requests are in flight
     - ``req_ready`` falls on the fourth ``clk`` edge after the write arrives
       (the edge at which the slave holds both AW and W). The block waits
       until every accepted request has returned its window, applies the
       change, starts the walk that clears the lines concerned and returns B.
       ``req_ready`` rises no earlier than the edge at which ``s_axil_bvalid``
       rises. Requests accepted before that edge use the old values, and
       requests accepted after it the new values and the cleared lines. A
       request accepted in the cycle in which the write arrives belongs to the
       old ones.
   * - A write to reference n while requests to other references are in flight
     - The drain waits for all accepted requests, whatever their reference.
   * - An invalidate while fills are outstanding
     - The drain waits until no accepted request lacks its window, which also
       means no fill is outstanding. The lines are then cleared, and later
       requests for those references fetch again.
   * - Two configuration writes in a row
     - They are applied and answered in the order in which they were accepted,
       each after its own drain.
   * - A read and a write outstanding together on the AXI4-Lite slave
     - Their order is free. A read of a register with a write in progress
       returns the old or the new value. Reads are not held up by a drain.
   * - AW and W of one write
     - The slave accepts them in either order or together, and applies the
       write once it holds both.
   * - A burst returns an error response (``m_axi_rresp`` not OKAY on any beat)
     - The line completes with the data received, and its windows return in
       order. STATUS bit 0 is set on the first ``lite_clk`` edge after the
       ``clk`` edge that follows the one accepting the burst's fourth beat, and
       stays set until written with 1. The line stays valid, so software
       invalidates the reference to fetch it again.
   * - A burst with ``m_axi_rlast`` on a beat other than the fourth, or without
       it on the fourth
     - The fourth beat completes the line, and its windows return in order
       with the data received. Later lines are not affected. STATUS bit 3 is
       set and stays set until written with 1, and bit 0 is set only by a
       response that is not OKAY.
   * - An error response or a misframed burst reaches STATUS on the
       ``lite_clk`` edge that applies a write of 1 to its bit
     - The bit stays 1, because setting takes priority over the clear. A STATUS
       write applies on the edge that raises ``s_axil_bvalid``, and only errors
       that reached STATUS on earlier edges are cleared.
   * - ``rst_n`` alone, with traffic in flight
     - Requests without their windows are lost, and every line becomes
       invalid. ``req_ready``, ``win_valid``, ``m_axi_arvalid`` and
       ``m_axi_rready`` are 0 from the cycle ``rst_n`` falls. The AXI4-Lite
       slave stays live, STATUS bit 1 reads 1, and a write applies at once
       and is answered. A drain in progress completes. The REF registers and
       STATUS bits 0 and 3 keep their values. The AXI4 fabric is reset with
       ``rst_n``. The beats of a burst cut short are dropped, and an error
       response among them sets no STATUS bit 0. The beat count starts again
       with the first beat after release.
   * - ``lite_rst_n`` alone, with traffic in flight
     - Requests and fills carry on with the pictures already set. The AXI4-Lite
       channels refuse and offer nothing, and a transfer in flight is dropped.
       A write without its B is either applied in full or not at all. The
       REF registers keep their values, and STATUS bits 0 and 3 are cleared.
   * - Both resets together
     - The block is idle after release with every line invalid. The REF
       registers keep their values.
   * - A request during ``mbist`` mode
     - Refused. The AXI4-Lite slave stays live, and STATUS and MBIST_FAIL give
       the result.
