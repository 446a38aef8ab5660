=========================
Vailima-RFC design review
=========================

Vailima-RFC, the reference pixel fetch cache, was reviewed as a plan before
any design work, against its requirements only. Each fault below was shown with
a concrete failing case, and the plan was fixed for every one before the RTL.
The fixes are part of *Vailima-RFC specification* and *Vailima-RFC interface*.

Each fault has a test or run that covers it. Bench runs are named as the
sign-off command names them (``test=hazards`` for ``+test=hazards``). The Murphi
models run with ``make model``, and each counterexample that they find becomes
a case in ``test=hazards``. A cover marked "coming in the full pass" does not
exist yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A lookup that misses one cycle behind a hit in the same set compares
       before the hit's update lands, evicts the line that was hit, and the hit
       request returns the new tile's samples.
     - high
     - The compare works on a merged view of the set. A slot hit or allocated
       by a lookup ahead is referenced and most recently used.
     - * ``test=hazards`` (coming in the full pass)
       * Murphi pipeline model (coming in the full pass)
   * - R2
     - Two references miss at one position one cycle apart. The second writes
       the tag word back with the first's way as it read it, restoring a stale
       key, and a later request hits on the wrong data.
     - high
     - Every tag write writes the whole word from the merged view.
     - * ``test=hazards``, two references at one position (coming in the full
         pass)
       * Murphi pipeline model holding each set as one word (coming in the
         full pass)
   * - R3
     - With ``rst_n`` held, a configuration write waits forever for a drain
       acknowledge. With ``lite_rst_n`` alone, cleared REF registers send queued
       misses to address 0.
     - high
     - Writes apply at once while the ``clk`` domain is in reset. The REF
       registers have no reset, and ``lite_rst_n`` resets only the slave and the
       handshake.
     - * ``test=resets,seed=3`` (coming in the full pass)
       * ``test=config``, writes during ``rst_n`` (coming in the full pass)
       * Murphi message model with both resets
   * - R4
     - ``mbist_done`` launched on ``clk`` has 938 - 940 - 28 = -30 ps before its
       clock-to-output, and the scan pins reach ``clk`` flops in ``func``.
     - high
     - ``mbist_done`` and ``mbist_fail`` come from ``lite_clk`` registers (908 ps
       left). ``scan_in`` and ``scan_out`` are gated with ``scan_mode``.
     - * ``signoff run --early`` (coming in the full pass)
       * full timing run in every mode (coming in the full pass)
   * - R5
     - With four gates under one root, about 1,400 ``lite_clk`` flops (35%)
       pulse on every shift edge, and up to 48% with the functionally gated
       flops.
     - high
     - Four group gates under each root. Each functional gate belongs to one
       group with its flops and takes that group's phase as test enable.
       Groups are equal within one flop, on one balanced tree.
     - * chain shift simulation, counting flops per edge (coming in the full
         pass)
       * CI floorplan and scan check (coming in the full pass)
   * - R6
     - A lookup stalled in the compare stage keeps its old tag word after the
       writes ahead of it leave the forwarding window, and later sees a false
       hit on its own tile.
     - medium
     - A stalled lookup is replayed from its tag read once the writes ahead
       have landed.
     - * Murphi pipeline model (coming in the full pass)
       * ``test=hazards``, both ways of a set filled (coming in the full
         pass)
   * - R7
     - A request accepted in the cycle in which a configuration write reaches
       the ``clk`` domain is still in the lookup stages when the change applies,
       and fetches from the new base.
     - medium
     - The drain waits until accepted minus returned requests is zero.
     - * ``test=config``, a write at every cycle offset of a request (coming
         in the full pass)
       * Murphi message model of the drain
   * - R8
     - The synchronized reset acts two to three edges late, so ``m_axi_arvalid``
       is high while the fabric is in reset and ``req_ready`` accepts requests
       that are then lost.
     - medium
     - Handshake outputs and inputs are also gated by the raw reset pins, and
       each reset has a minimum length.
     - * ``test=resets,seed=3`` with an AXI protocol check (coming in the
         full pass)
       * four-state reset simulation (coming in the full pass)
   * - R9
     - Stagger sequencer flops on a chain load scan data, so a group pulses
       twice or never.
     - medium
     - A four-flop one-hot ring on the ungated ``test_clk``, held in its start
       state while ``scan_en`` is 0, is kept off the chains.
     - * chain shift simulation (coming in the full pass)
       * ``test=scan`` (coming in the full pass)
   * - R10
     - Sign-off adds the macro estimates to Liberty power that already holds
       about 3 mW per macro (about 63 mW instead of 27.2 mW). One 50 um array
       per rail puts bumps 35 um apart.
     - medium
     - Power analysis reads copies of the macro Liberty files without power
       tables. One checkerboard array, with sources under each 20 um pad on M9.
     - functional and shift IR runs, with the bump list in the run record
       (coming in the full pass)
   * - R11
     - A registered ``win_ready`` sees each transfer one cycle late, so
       ``win_valid`` falls every other cycle (500 windows per 1000 cycles).
     - medium
     - ``win_ready`` drives the FIFO pop and the output load enable directly,
       within 535 ps.
     - ``test=workload``, 1000 windows per 1000 cycles (coming in the full
       pass)
   * - R12
     - M5 is vertical in the kit, so the westward crossing of column A cannot
       use it.
     - low
     - The crossing uses M6, about 360 wires on about 2,150 free tracks.
     - global-route congestion report (coming in the full pass)

Second review
=============

A second review of the fixed plan found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A lookup stalled after its tag read by a full ROB compares a tag word
       that writes ahead of it have made stale.
     - high
     - ROB and miss-queue credits are reserved before the tag read, so no
       lookup waits for an entry after it.
     - * ``test=backpressure,seed=2``, ROB filled behind a miss with ``win_ready``
         low (coming in the full pass)
       * Murphi pipeline model with credits (coming in the full pass)
   * - 2
     - During staggered shift a functional enable opens its clock gate out of
       turn, so more than a quarter of the flops switch on one edge.
     - high
     - Functional enables are forced to 0 while ``scan_mode`` is 1, so only the
       group's test phase opens a gate.
     - * chain shift simulation, counting flops per edge (coming in the full
         pass)
       * ``test=scan`` (coming in the full pass)
   * - 3
     - With ``m_axi_arready`` registered, the block sees the address transfer
       one cycle late and must either repeat the address or drop
       ``m_axi_arvalid`` before the transfer, which AXI forbids.
     - high
     - ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready`` act directly
       on their channel's valid and payload registers.
     - * ``test=handshake``, random ready patterns with an AXI protocol check
         (coming in the full pass)
       * full timing run of those paths (coming in the full pass)

Other covers
============

The remaining bench runs cover normal function rather than a review fault.

.. list-table::
   :header-rows: 1

   * - Cover
     - What it checks
     - Status
   * - ``test=random,seed=1`` and ``test=random,seed=4``
     - random traffic against the reference model
     - coming in the full pass
   * - ``test=clamp``
     - windows over every edge and corner of the picture
     - coming in the full pass
   * - ``test=axi_error``
     - error responses on fills, STATUS bit 0
     - coming in the full pass
   * - ``test=mbist``
     - MBIST pass and a failing macro through ``mbist_done``, ``mbist_fail``
       and MBIST_FAIL
     - coming in the full pass
