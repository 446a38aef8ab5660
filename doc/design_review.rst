=========================
Vailima-RFC design review
=========================

Vailima-RFC, the reference pixel fetch cache, was reviewed as a plan before
any design work, against its requirements only. Each fault below was shown with
a concrete failing case, and the plan was fixed for every one before the RTL.
The fixes are part of *Vailima-RFC specification* and *Vailima-RFC interface*.

Each fault has a test or run that covers it. Bench runs are named as the
sign-off command names them (``test=hazards`` for ``+test=hazards``). The Murphi
models run with ``make model``, and the constant named with a model is the
fix that the model turns off to show the fault. Every bench run checks each
window's samples and order against the testbench's own model. A test or run
marked "coming with the first full pass" does not exist yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A lookup that misses one cycle behind a hit in the same set compares
       before the hit's update lands, evicts the line that was hit, and the hit
       request returns the new tile's samples.
     - high
     - The compare works on a merged view of the set. A slot hit or allocated
       by a lookup ahead is referenced and most recently used.
     - * ``test=hazards``, a miss zero to three requests behind a hit in one
         set of each tag bank
       * Murphi pipeline model, ``MERGED_VIEW``
   * - R2
     - Two references miss at one position one cycle apart. The second writes
       the tag word back with the first's way as it read it, restoring a stale
       key, and a later request hits on the wrong data.
     - high
     - Every tag write writes the whole word from the merged view.
     - * ``test=hazards``, two references at one position, in an empty set and
         over two valid ways
       * Murphi pipeline model, ``WHOLE_WORD_FROM_MERGED``
   * - R3
     - With ``rst_n`` held, a configuration write waits forever for a drain
       acknowledge. With ``lite_rst_n`` alone, cleared REF registers send queued
       misses to address 0.
     - high
     - Writes apply at once while the ``clk`` domain is in reset. The REF
       registers have no reset, and ``lite_rst_n`` resets only the slave and the
       handshake.
     - * ``test=config``, all REF registers written and read back while
         ``rst_n`` is held
       * ``test=resets,seed=3``, each reset alone in mid-traffic, REF registers
         read back after it
       * Murphi message model with both resets
   * - R4
     - ``mbist_done`` launched on ``clk`` has 938 - 940 - 28 = -30 ps before its
       clock-to-output, and the scan pins reach ``clk`` flops in ``func``.
     - high
     - ``mbist_done`` and ``mbist_fail`` come from ``lite_clk`` registers
       (908 ps left). In the RTL ``scan_out`` is tied low and ``scan_in`` is
       unread. The flow connects both behind ``scan_mode`` gates when it
       stitches the chains.
     - * every bench run, ``scan_out`` at 0 while ``scan_mode`` is 0
       * ``signoff run --early`` (coming with the first full pass)
       * full timing run in every mode (coming with the first full pass)
   * - R5
     - With four gates under one root, about 1,400 ``lite_clk`` flops (35%)
       pulse on every shift edge, and up to 48% with the functionally gated
       flops.
     - high
     - Four group gates under each root. Each functional gate belongs to one
       group with its flops and takes that group's phase as test enable.
       Groups are equal within one flop, on one balanced tree.
     - * chain shift simulation, counting flops per edge (coming with the
         first full pass)
       * CI floorplan and scan check (coming with the first full pass)
   * - R6
     - A lookup stalled in the compare stage keeps its old tag word after the
       writes ahead of it leave the forwarding window, and later sees a false
       hit on its own tile.
     - medium
     - A lookup with no free way is replayed from its tag read, and the lookup
       behind it is replayed after it.
     - * ``test=hazards``, a third tile in a set whose two ways are pending and
         referenced (104 replay kills and 268 replayed lookups)
       * Murphi pipeline model, ``REPLAY`` (the model keeps the failed lookup
         in its stage, so the RTL's replay register is covered by the bench
         only)
   * - R7
     - A request accepted in the cycle in which a configuration write reaches
       the ``clk`` domain is still in the lookup stages when the change applies,
       and fetches from the new base.
     - medium
     - The drain waits until accepted minus returned requests is zero, with
       ``req_ready`` already low.
     - * ``test=config``, a REF or INVALIDATE write at each of 12 cycle offsets
         in a request stream (834 cycles of drain wait)
       * Murphi message model, ``DRAIN_ON_COUNT``
       * Murphi pipeline model, ``READY_LOW_BEFORE_APPLY``
   * - R8
     - The synchronized reset acts two to three edges late, so ``m_axi_arvalid``
       is high while the fabric is in reset and ``req_ready`` accepts requests
       that are then lost.
     - medium
     - Handshake outputs are also gated by the raw reset pins, and each reset
       is held for at least 8 cycles of its own clock. The inputs are left
       ungated, so that the raw pins reach registers only through their
       synchronizers.
     - * ``test=resets,seed=3``, each reset alone and both together at their
         minimum length, with every handshake output checked at both ``clk``
         edges and ``m_axi_arvalid`` and ``m_axi_rready`` checked by the memory
         model
       * four-state reset simulation (``scripts/reset_xsim.py``) on the final
         netlist
   * - R9
     - Stagger sequencer flops on a chain load scan data, so a group pulses
       twice or never.
     - medium
     - A four-flop one-hot ring on the ungated ``test_clk``, held in its start
       state while ``scan_en`` is 0, is kept off the chains.
     - * chain shift simulation (``scripts/scan_shift_sim.py``) on the final
         netlist, every group pulsing once in four edges
       * ``test=scan``, shift and capture on the RTL, with a check that each
         output changes only on every fourth shift edge, then both resets and
         traffic
   * - R10
     - Sign-off adds the macro estimates to Liberty power that already holds
       about 3 mW per macro (about 63 mW instead of 27.2 mW). One 50 um array
       per rail puts bumps 35 um apart.
     - medium
     - Power analysis reads copies of the macro Liberty files without power
       tables. One checkerboard array, with sources under each 20 um pad on M9.
     - functional and shift IR runs, with the bump list in the run record
       (coming with the first full pass)
   * - R11
     - A registered ``win_ready`` sees each transfer one cycle late, so
       ``win_valid`` falls every other cycle (500 windows per 1000 cycles).
     - medium
     - ``win_ready`` drives the FIFO pop and the output load enable directly,
       within 535 ps.
     - ``test=workload``, ``hit_windows_per_kcycle`` of at least 1000
   * - R12
     - M5 is vertical in the kit, so the westward crossing of column A cannot
       use it.
     - low
     - The crossing uses M6, about 360 wires on about 2,150 free tracks.
     - global-route congestion report (coming with the first full pass)

Second review
=============

A second review of the fixed plan found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A lookup stalled after its tag read by a full ROB or miss queue
       compares a tag word that writes ahead of it have made stale.
     - high
     - ROB and miss-queue credits are reserved before the tag read, so no
       lookup waits for an entry after it.
     - * ``test=hazards``, the ROB filled behind a miss (244 cycles of ROB
         credit stall), and the miss queue filled with four-tile misses (255
         cycles of miss-queue credit stall), each time followed at once by a
         miss and a request for the tile that it may evict
       * Murphi pipeline model, ``CREDITS``
   * - 2
     - During staggered shift a functional enable opens its clock gate out of
       turn, so more than a quarter of the flops switch on one edge.
     - high
     - ``rfc_clock_gate`` forces the functional enable off while ``scan_mode``
       is 1, in the group gates too, so only the group's test phase opens a
       gate.
     - * chain shift simulation (``scripts/scan_shift_sim.py``), which counts
         the flops clocked on each ``test_clk`` edge: on the clock-tree
         database of run trial-scan at most 2,447 flops an edge against a
         limit of 2,447.5, and every chain shifts its data intact
       * ``test=scan``
   * - 3
     - With ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready``
       registered, the block sees the transfer one cycle late and must either
       repeat it or drop its valid before the transfer, which AXI forbids.
     - high
     - The three act directly on their channel's valid and payload registers.
       They are listed exceptions to the input-register rule, with budgets of
       395 ps on the north edge and 908 ps on the south edge.
     - * ``test=handshake``, ``m_axi_arready`` held high and in one-cycle
         pulses, ``s_axil_bready`` and ``s_axil_rready`` held high, with AR, B
         and R checked to hold valid and payload until ready
       * placed timing of those paths (run trial-scan: ``m_axi_arready`` to
         the miss queue's sent count is the worst ``func`` path, +3.1 ps);
         the routed timing run is coming with the first full pass

Release 1.1 review
==================

Release 1.1 frames each fill line by its beat count and reports a misplaced
``m_axi_rlast`` in STATUS bit 3, as a functional ECO on release 1.0's routed
database. Its plan was reviewed twice before the ECO script was written. The
first review found E1 to E5. A second, independent review of the plan, the
draft RTL patch and the released design found F1 to F6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Both releases share one hand-off folder and one chain file. Once the
       ECO adds flops, CI's scan-description step and the own checks compare
       one release's chain file with the other's flops, and release 1.0's
       ``rebuilt`` rows compare against whichever views were built last.
     - high
     - The ECO writes its own chain file and views into ``handoff/1.1/``,
       with its own ``rebuilt`` rows. Release 1.0's files and rows stay.
     - * CI, scan-description step (release 1.0)
       * ``make signoff``, both configurations, each own check with its own
         chain file
   * - E2
     - ``[frozen]`` placement counts a removed or resized start cell, and
       framing by count leaves the gates that fed ``m_axi_rlast`` into the
       line framing register dead.
     - high
     - The ECO sweeps dead gates. ``except`` names every added, removed,
       resized or moved start cell with its reason, and a ``cells_removed``
       goal bounds the sweep.
     - ``frozen`` and ``goals`` of the ECO configuration
   * - E3
     - Rerouting only the changed nets stops with DRT-1231 on neighbours'
       pins once the new cells are legalized beside them.
     - high
     - The nets of the cells beside each new cell are routed again too, and
       the bound on rerouted nets follows that rule with a margin.
     - ``frozen`` figure ``nets_rerouted`` against its goal
   * - E4
     - The bench already has twelve runs, the most that sign-off takes.
     - medium
     - The new cases go inside ``test=axi_error``, and the bench time is
       measured again.
     - ``design`` and ``bench`` of the ECO configuration
   * - E5
     - On release 1.0 bit 3 always reads 0, so every new case fails at its
       first bit 3 check and shows nothing about framing. A late
       ``m_axi_rlast`` is the same waveform as a missing one followed by an
       early one.
     - medium
     - The failure on release 1.0 is shown with the bit 3 checks off
       (``+no_framing_status=1``), and the cases put ``m_axi_rlast`` early on
       beats 1, 2 and 3 and leave it off beat 4.
     - ``runs/framing-fail-on-1.0.txt``
   * - F1
     - The plan changed no document, so a bench written from *Vailima-RFC
       interface* expects writes to bit 3 to be ignored and the bit to read 0,
       and fails on a correct release 1.1.
     - medium
     - The interface gives the STATUS row, the write-1-to-clear rule, the
       AXI4 bursts rules, and rows for a misframed burst, a set and a clear
       on one edge, and bit 3 under each reset. The specification's fill
       section gives the framing.
     - ``test=axi_error``, written from the interface
   * - F2
     - The two framing flops take ``m_axi_rlast`` within the north pins' input
       budget. Placed at their module or between their pins, the path crosses
       about 210 um, and they join the port-register skew check.
     - medium
     - The ECO places them beside the fill unit's input registers, clocks
       them from the nearest leaf of their group, and runs release 1.0's
       port-skew step on the new flops.
     - ``slack`` and ``clocks`` (port skew) of the ECO configuration
   * - F3
     - A hold repair only below the start database's own worst hands over new
       paths with less hold than release 1.0 left.
     - medium
     - Hold is repaired at the register and latch inputs of new paths, with
       buffers at the load pin, to the flow's 10 ps margin plus the 2.4 ps
       that routing took in release 1.0's hold ECO. A first run still took
       0.9 ps from release 1.0's worst endpoint, whose clock branch gained the
       new ``lite_clk`` flop, so register inputs within 1 ps of the start's
       worst, and touched ones within 2.4 ps, get a buffer too.
     - goal ``hold_slack_ns`` of at least 7.5 ps in the ECO configuration
   * - F4
     - The planned cases leave bit 3's reset, clear and sampling open: a bit
       cleared by ``rst_n`` alone, a clear decoded from ``w_data[0]``, or a
       pulse that is not stretched all pass them.
     - medium
     - Cases 5 to 8 of ``test=axi_error`` (below), and five planted faults
       in the ECO configuration: framing by ``m_axi_rlast``, no stretch, bit 3
       reset by the ``clk`` reset, the clear decoded from ``w_data[0]``, and
       no check of a missing ``m_axi_rlast``.
     - * ``test=axi_error``, cases 5 to 8
       * ``faults`` of the ECO configuration
   * - F5
     - A fabric that also drops or repeats a beat shifts every later line in
       release 1.1, where release 1.0 re-framed at the next ``m_axi_rlast``.
     - low
     - The interface states that framing assumes exactly four beats, that bit
       3 reports such a burst when its ``m_axi_rlast`` is on its last beat,
       and that only ``rst_n`` recovers.
     - documentation only
   * - F6
     - Chain lengths of 611 becoming 612 change the inversion parity, a new
       lockup latch needs the ``[[allow]]`` name pattern, and the ECO
       configuration needs release 1.0's clock relation, crossings, scan and
       fault rows, with the faults aimed at the patched copy.
     - low
     - ``eco/chains.py`` writes the chain file from release 1.0's, with
       lengths, parities and the balance checked. The latch is named
       ``scan_chain_N_lockup_0``. The configuration copies those rows.
     - chain shift simulation and scan structure check on the ECO database

The release 1.1 cases of ``test=axi_error`` follow its error-response part.
The memory model misframes one burst of a cold row of tiles in each, and the
scoreboard checks every window of that row, of a later row and of the same
lines again as hits against the bench's own model. A monitor at the ports
counts the misframed beats, so each case also checks that exactly the
intended beat was misframed.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - 1 to 4
     - ``m_axi_rlast`` early on beat 1, early on beat 3 (with beat gaps and a
       slow AR channel), missing on beat 4, and early on beat 2 after a line
       whose rows 1 and 2 differ from the target's, so that stale rows show.
       STATUS reads 0x8 after each, a write of 1 to bit 0 leaves bit 3 set,
       and a write of 1 to bit 3 clears it.
   * - 5
     - Bits 0 and 3 together: writes of 0x0 and 0x1 leave bit 3 set, 0x8
       clears it and leaves bit 0.
   * - 6
     - A single-pulse framing error accepted once between ``lite_clk`` edges
       and once on a ``lite_clk`` edge: bit 3 is set both times.
   * - 7
     - A framing error reaching STATUS before, on, and after the edge that
       applies a write of 0x8, over eight offsets: bit 3 reads 0 only when
       the error came first, and the case fails unless all three orders occur.
   * - 8
     - Bit 3 kept over ``rst_n`` alone and cleared by ``lite_rst_n`` alone; a
       misframed first burst after ``rst_n``; one five-beat burst, which sets
       bit 3, then ``rst_n`` and 24 lines checked after it.

With ``+no_framing_status=1`` the bench skips the bit 3 checks alone. On
release 1.0's RTL, cases 1 to 4 then fail at their first window of the
misframed line (``runs/framing-fail-on-1.0.txt``), and pass on release 1.1's.

Hazard counts
=============

The replay, credit and drain rules leave no mark at the ports, so the bench
cannot tell from outside whether a case reached them. We count them in a second
build of the same bench, ``make hazards``, which binds a probe
(``tb/rfc_hazard_probe.sv``) into the tag lookup, the line state and the
configuration slave. The sign-off bench itself stays at the ports, because the
sign-off command rejects a bench that reaches inside the design and also runs
the bench on netlists. ``make bench`` runs both builds and fails when either
fails.

Every run of the hazard build ends with one ``HAZARD`` line per hazard and one
per directed case. A directed case fails like any other bench failure when a
hazard that it is built for stays at zero while it runs. ``+hazard_hold=NAME``
holds one count at zero, so that this failure can be seen. Cycles in which the
``clk`` domain is in reset are not counted. Kills, replays and restarts are
events, and the stalls and the drain wait are ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 36 28 10 10

   * - Hazard
     - Counted in each cycle in which
     - Directed case
     - In the case
     - In the run
   * - ``replay_kill``
     - a valid lookup sits in the compare stage with ``compare_killed`` set,
       one cycle behind a failed compare
     - ``test=hazards``, R6
     - 104
     - 1,066
   * - ``lookup_replay``
     - ``replay_valid`` is set, so the replay register takes the tag port for
       a failed or a killed lookup
     - ``test=hazards``, R6
     - 268
     - 2,292
   * - ``rob_credit_stall``
     - a lookup waits in the clamp's result register with ``rob_credit`` low,
       whatever else holds it
     - ``test=hazards``, second review case 1 with the ROB full
     - 244
     - 2,850
   * - ``miss_credit_stall``
     - the same with ``miss_credit`` low
     - ``test=hazards``, second review case 1 with the miss queue full
     - 255
     - 3,982
   * - ``walk_restart``
     - ``inval_valid`` reaches the line state while ``walk_busy`` is set
     - ``test=config``, two INVALIDATE writes back to back, through the usual
       master and then as a pair with no idle slot
     - 1 and 1
     - 181
   * - ``drain_wait``
     - the drain has settled (``settle`` at 3) and holds back its acknowledge
       because ``outstanding`` is not zero
     - ``test=config``, R7
     - 834
     - 834

Notes on what the counts showed:

* Replay kills and walk restarts were reached before any count existed. R6
  kills 104 lookups, and every REF or INVALIDATE write that follows another at
  once restarts the walk. Every one of the twelve runs reaches some hazard, and
  ``test=resets,seed=3`` has the most kills (2,325).
* Through the bench's usual AXI4-Lite master the second invalidate pulse comes
  16 cycles after the first, in the last cycle of the walk, so those restarts
  never cut a walk short. The pair with no idle slot brings it after 14 cycles,
  at reference 13. The lines of reference 15, in the first mask only, are then
  cleared only because the restarted walk keeps that mask. A scratch copy of
  the line state that drops the first mask fails this case.
* Every hazard is reached, so no row is left open.

Other runs
==========

The remaining bench runs cover normal function rather than a review fault.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=random,seed=1``
     - random traffic over 16 references with register reads, invalidates and
       picture changes beside it
   * - ``test=random,seed=4``
     - the same under cache and ROB pressure, all references on two sets per
       tag bank
   * - ``test=clamp``
     - windows over every edge and corner of eight pictures, against vectors
       from the Python model, as misses and again as hits
   * - ``test=backpressure,seed=2``
     - random gaps and ready patterns on every port, AW and W in random order
   * - ``test=axi_error``
     - error responses on fills, STATUS bit 0 set, kept and cleared; from
       release 1.1 also the misframed bursts and STATUS bit 3 (section
       Release 1.1 review)
   * - ``test=mbist``
     - a passing MBIST run through ``mbist_done``, ``mbist_fail``, MBIST_FAIL
       and STATUS, no request accepted meanwhile, then traffic after reset.
       Sign-off's faults check plants three macro faults (a stuck-at-0 pixel
       column, a stuck-at-1 tag column, pixel address bit 3 ignored), and
       this run fails on each with ``mbist_fail`` high.
