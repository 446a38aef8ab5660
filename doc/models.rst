Protocol models
===============

The ordering protocol of the cache (lookup, merge of duplicate misses,
allocation, fill, retire, invalidate and the configuration drain) is checked
in two Murphi models before its RTL is written. Both run at the smallest size
at which requests collide: one set of two ways, three tiles in that set (tiles
0 and 1 of reference 0, tile 2 of reference 1), a miss queue of two and a
reorder buffer of two in the message model and four in the pipeline model.

- ``model/murphi/rfc_messages.m`` holds the units as state machines that
  exchange messages in any interleaving. A message that arrives in a state
  that does not expect it is an error.
- ``model/murphi/rfc_pipeline.m`` holds the lookup pipeline cycle by cycle,
  with the tag word, the line state, stages 1 to 3, the reorder buffer head,
  the miss queue and the fills. It has only the stalls and forwarding of the
  plan (Misses, ordering and line protection) and of the fixes to the design
  review, and the replay register and invalidate walk of the RTL.

``make model`` runs ``model/run_models.sh``. It generates each verifier with
``rumur`` (Debian package ``rumur``, version 2025.02.02), compiles it with
``cc -O2 -mcx16`` and runs it with two threads. Build products go to
``build/model``. The script exits non-zero on any failure and stops any run
after 300 s.

Message model
-------------

Units and messages
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - unexpected (error)
   * - request
     - requester to clamp input register
     - never accepted while ``accept_stall`` is high or ``rst_n`` is asserted
   * - lookup
     - clamp to tag lookup, after its credits are taken
     - lookup without a reorder buffer or miss queue credit
   * - allocation
     - tag lookup to reorder buffer and miss queue
     - one tile in two lines
   * - address issue, burst return
     - miss queue to AXI4 and back, in order
     -
   * - fill complete
     - fill unit to line state
     - fill for a line that is not pending for that tile
   * - retire
     - reorder buffer head to line state
     - retire of a line with count zero
   * - window
     - reorder buffer head to requester
     - window without a request, of another tile, out of order, or of another
       picture
   * - drain request, acknowledge
     - levels between the ``lite_clk`` and ``clk`` halves of ``rfc_config``
     - change applied under traffic
   * - invalidate
     - ``lite_clk`` half to line state
     - outside a drain, on a line in use, or before the last one was taken
   * - write response
     - slave to the AXI4-Lite master
     - response without a write

The requester issues any tile at any time. The CPU issues a register write
or an invalidate of either reference at any time. Each reset asserts and
releases at any point: ``rst_n`` alone, ``lite_rst_n`` alone, and both on one
edge. AR and the four beats of a burst are one event, because one ID returns
bursts in order and a line completes only with its last beat.

Properties
~~~~~~~~~~

- Ownership: every reorder buffer entry names a valid line that holds its own
  tile, line counts equal the entries that need the line, and no tile has two
  lines.
- Data: while requests are accepted, every filled line of a reference holds
  samples of that reference's current registers. Each window carries the
  tile and register contents of its request.
- Order: windows leave in request order, and the requester's outstanding
  count equals accepted minus returned.
- Progress: from every state the block can return every window and go idle
  (Rumur liveness), and no state is stuck.

A reset empties every queue, so the progress property holds trivially while
resets are in the model. The script therefore runs the model twice, once with
resets and once without (``RESETS``), and the second run is the one that
checks progress.

Pipeline model
--------------

Each rule firing is one ``clk`` cycle. Its inputs are the request (a tile or
none), ``win_ready``, AR accepted, a burst returned, and a register write to
either reference. Every register changes on the edge at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - state
     - model
   * - tag bank
     - one word holding both ways' keys, written whole
   * - line state
     - per way valid, pending, count, and the tile held or awaited; LRU per set
   * - stage 1
     - clamp register (the RTL's clamp result register); tag read at its
       leaving edge
   * - stage 2
     - compare on the merged view, victim choice; tag bank output and the
       killed flag
   * - replay register
     - the lookup that failed or was killed in stage 2; takes the tag port
       ahead of stage 1 on the next edge
   * - stage 3
     - line state, reorder buffer, miss queue and tag write on its edge
   * - reorder buffer
     - four entries; the head issues its read and retires
   * - miss queue
     - two entries, AR in order, bursts return in order
   * - crossbar
     - one credit; issue to output FIFO in one edge
   * - configuration
     - ``accept_stall``, the registered ``req_ready``, accepted minus returned
   * - invalidate walk
     - ``inval_valid``, then four references one per cycle with the mask, and
       the drop of each reference one edge later; the model's two references
       are the last two

The fixes are constants at the top of the model. Each is on in the runs of
``make model``. Turned off, each one fails on its own property.

.. list-table::
   :header-rows: 1

   * - constant
     - fix
     - property that fails without it
   * - ``MERGED_VIEW``
     - R1
     - R1 no victim is still referenced
   * - ``WHOLE_WORD_FROM_MERGED``
     - R2
     - R2 tag word matches the line state
   * - ``REPLAY``
     - R6
     - R6 every hit names its own line
   * - ``CREDITS``
     - second review, case 1
     - stage 3 finds the reorder buffer full (or the miss queue full)
   * - ``READY_LOW_BEFORE_APPLY``
     - found here, see below
     - request accepted at the edge that applies a change

With ``REPLAY`` off, a lookup with no free way holds in stage 2 and compares
its old word again, as the plan had it.

The replay register and the invalidate walk follow the RTL (decisions 5 and
12). Each is also run broken as an RTL edit could break it, in a variant that
``run_models.sh`` makes with ``sed``, and each variant fails on its own
property.

.. list-table::
   :header-rows: 1

   * - variant
     - edit
     - property that fails
   * - ``rfc_pipeline_kill``
     - the lookup killed behind a failed one is dropped, not replayed
     - accepted minus returned matches the requests held
   * - ``rfc_pipeline_walk``
     - lookups read their tags during the walk
     - invalidate of a line in use
   * - ``rfc_pipeline_restart``
     - a pulse during a walk restarts it with its own mask only
     - no stale line open to requests

The pipeline model also checks ownership, counts, one line per tile, stale
lines, window order and samples, and progress (liveness, stuck states), as
the message model does. It also checks that the replay register never reads
in a cycle with a tag write, because the RTL gives it the tag port without a
check, and that accepted minus returned equals the requests held in the
stages, the replay register, the reorder buffer and the window slot.

Decisions for the RTL
---------------------

The plan left these points open. The models hold them, and the RTL must
follow them.

1. Credits are checked on the edge at which a lookup leaves the clamp result
   register for its tag read. It leaves only if the free reorder buffer
   entries, less one per lookup in stages 2 and 3, are at least one, and the
   free miss queue entries, less four per lookup in stages 2 and 3, are at
   least four. Both counts are the registered ones at the start of the cycle.
   Entries freed in that cycle count from the next.
2. A lookup reads the tag words of every bank of its footprint on one edge.
   If a stage 3 tag write takes any of those banks on that edge, the whole
   lookup waits one cycle.
3. The merged view of a compare is the word read, the line state registers,
   and the lookup in stage 3. No other lookup can be unlanded, because a tag
   write holds off reads of its bank. The slot that stage 3 hits or
   allocates counts as valid, referenced and most recently used, and an
   allocation also replaces that way's key. Retires and fills of the same
   cycle are not forwarded, so the compare sees the older, larger count and
   the older pending bit.
4. Victim choice: an invalid way first (way 0 before way 1), else the LRU way
   if its count is zero and it is not pending, else the other way under the
   same condition. Otherwise the lookup has no free way.
5. A lookup with no free way in some bank of its footprint reads all of its
   tag words again. It compares only in a cycle that follows such a read, and
   never again on a word that it already compared. It moves into a replay
   register, which takes the tag port on the next edge ahead of the clamp.
   No tag write takes a bank on that edge, because the failed compare sent
   nothing to stage 3. The lookup that entered stage 2 behind it is killed
   and replayed after it, so the two alternate until the first one advances.
   No new lookup leaves the clamp while the replay register is full.
6. A tag write carries the whole merged word with the victim's half replaced.
7. A count rises on the stage 3 edge and falls on the edge of the head's read
   issue. Both on one edge for one line cancel. Counts never exceed
   ``ROB_ENTRIES``.
8. The head issues from the ``line_pending`` registers and never in a cycle
   with ``fill_write``. Its earliest issue is the cycle after the fill of its
   last line.
9. The count of a line falls before its window leaves, at least two edges
   earlier, so a finished drain implies every count is zero and no fill is
   outstanding.
10. The drain applies a change only when ``accept_stall`` is high, the
    registered ``req_ready`` is already low, and accepted minus returned is
    zero.
11. ``rfc_config`` raises a new drain request only while the acknowledge of
    the previous one is low (four-phase).
12. ``inval_valid`` pulses on the ``clk`` edge that sees the drain request
    fall, the edge at which ``accept_stall`` falls. A walk over the 16
    references, one per cycle from the next cycle, clears the valid bits of
    each masked reference one edge after its step. Every tag read waits from
    the pulse until the walk has ended, so no compare sees a line that the
    walk has yet to clear. A pulse during a walk restarts it with both masks.
13. ``lite_rst_n`` during a drain drops the request. The ``clk`` half then
    lowers ``accept_stall`` without applying anything, and the write is lost
    with its response, because the AXI4-Lite master is reset with the slave.
    If the change was applied before the reset, a flag without reset
    (``command_applied``) still lets the ``clk`` half send its invalidate.
14. ``rst_n`` drops every accepted request without its window. The requester
    is reset with it. A write that waits for a drain while ``rst_n`` is
    asserted applies at once and gets its response.
15. An invalidate clears valid bits only. It must find every line of the
    reference with count zero and not pending, which the drain guarantees.

Points where the plan is wrong
------------------------------

- The plan says that requests accepted before the write response use the old
  values. Because ``req_ready`` is registered, a request can still be
  accepted in the first cycle that ``accept_stall`` is high. If accepted minus
  returned is zero in that cycle, the change applies on the same edge, and
  that request, accepted before the response, uses the new values. Decision
  10 closes this. Even so, the response and the fall of ``accept_stall``
  follow the change in either order, so the boundary is the edge at which the
  change applies: requests accepted before it use the old values, later ones
  the new, and the response always follows it. The specification should say
  so in place of the response.
- The plan matches a fill that completes in the head's cycle against the
  head's lines, so that the head advances in one cycle. Fills also take the
  pixel banks before reads, so the head cannot issue in the cycle of a fill,
  and the same-cycle match never lets it issue earlier. It is harmless, and
  decision 8 states what the head does.

Results
-------

Runs of ``make model`` with every fix on. The time is the verifier's own.
The whole script, 26 verifiers with their generation and compilation, takes
about five and a half minutes on two threads. Most of the pipeline run is the
liveness proof, which took about 125 s of its 175 s.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model, with resets
     - 693,120
     - 4,457,540
     - 10 s
     - no error
   * - message model, without resets, liveness
     - 462,688
     - 1,533,984
     - 11 s
     - no error
   * - pipeline model, liveness
     - 1,019,952
     - 10,200,376
     - 175 s
     - no error

The script also runs each fix turned off and each broken variant of the
replay and the walk, and checks that each fails on its named property. It
checks that the passing runs reach a full reorder buffer, a full miss queue,
a lookup killed behind a replay, a killed lookup waiting in the replay
register while the failed one compares again, a lookup with no free way, a
stage 1 held by a tag write, a register write with a lookup in stage 3, a
lookup waiting for the walk, a drop that clears a line, a pulse that restarts
a walk, ``lite_rst_n`` during a drain and ``rst_n`` with a drain pending.
Every one is reached.

With a reorder buffer of three entries the kill was never reached, for the
reason given under What the models leave out, so the pipeline model has
four.

The first run of the message model failed. Its retire was a message that
could lag the window, so a drain finished on the window and then invalidated
a line whose count was still one (decision 9).

Counterexamples and bench cases
-------------------------------

Each trace below is the shortest that the checker found with one fix turned
off. The tag bank starts with arbitrary keys in both ways, and several traces
use that key as the tile that a way held before. The bench case that covers
each is given after it, with its run. In every run the scoreboard checks each
window's samples and order, and the memory model fails on a second burst for
a tile whose first burst is outstanding.

R1, victim blind to the lookup ahead
  Trace (``MERGED_VIEW`` off): both ways invalid. Tile 0 is requested in
  cycles 1 and 2. In cycle 3 the first lookup allocates way 0 in stage 3,
  while the second compares on the line state registers, sees way 0 invalid
  and allocates it again. The first request's line is taken from under it.

  Bench (``test=hazards``): in one set of each tag bank, tile P and then Q
  are fetched, so P is least recently used. P is requested again, and zero to
  three requests later a third tile of the same set misses. It must evict Q
  and not P, so a last request for P hits and P is fetched once in all.

R2, stale key in the other way
  Trace (``WHOLE_WORD_FROM_MERGED`` off): the word holds keys {0, 1}, both
  ways invalid. Tile 1 is requested in cycle 1 and tile 0 in cycle 2. Tile 1
  allocates way 0 and writes {1, 1}. Tile 0 compares with that allocation
  forwarded, takes way 1, and writes {0, 0} from the word it read, so way 0
  holds tile 1's line under tile 0's key.

  Bench (``test=hazards``): references 0 and 1 request one position, zero to
  two requests apart, in an empty set, and once more in a set whose two ways
  hold tiles of reference 2. Both are requested again after their windows,
  and each tile must have been fetched exactly once.

R6, stalled lookup outlives its word
  Trace (``REPLAY`` off): the word holds {0, 1}. Two requests for tile 0 fill
  way 0 and stay referenced, because ``win_ready`` is low. Tile 2 then
  allocates way 1, and tile 1 reads its word one cycle behind it, before the
  write. Its compare, with tile 2 forwarded, finds no free way. In the next
  cycle tile 2 has landed and left the forwarding, so tile 1 compares again
  on the old word, finds its own key in way 1 and hits tile 2's line.

  Bench (``test=hazards``): with a memory latency of 40 cycles, three tiles
  of one set are requested in turn, twice over, so that the third finds both
  ways pending and referenced and is replayed until a way frees. A second
  trial starts with both ways of its set valid.

Second review, case 1: reorder buffer full
  Trace (``CREDITS`` off): tile 0 is requested in six successive cycles with
  AR held off, and five are accepted. The first misses and the others merge
  into its line. The fifth reaches stage 3 with the reorder buffer full and
  its head waiting for the fill.

  Bench (``test=hazards``): a miss with a memory latency of 60 cycles is
  followed by 26 to 33 hits on a cached tile, more than the reorder buffer of
  16 holds, so lookups wait at their credit check. Then a miss X in a set
  that holds the unreferenced tiles U and V is followed at once by a request
  for U. X evicts one of them, and the request for U must not hit the line
  that X took.

Second review, case 1: miss queue full
  Trace (``CREDITS`` off, a miss queue of one): tiles 0 and 1 are requested on
  successive cycles into an empty set. The second miss reaches stage 3 while
  the miss queue still holds the first.

  Bench: no directed case yet. It comes with the first full pass.

Change applied on the edge of an accept
  Trace (``READY_LOW_BEFORE_APPLY`` off): a register write raises
  ``accept_stall`` with nothing outstanding. In the next cycle ``req_ready``
  is still high, a request is accepted, and the change applies on the same
  edge.

  Bench (``test=config``): a write to REF_BASE_LO, REF_SIZE, REF_PITCH or
  INVALIDATE of reference 3 is placed at each of 12 cycle offsets in a stream
  of 40 requests for reference 3. The scoreboard expects the old picture for
  requests accepted before the cycle in which ``s_axil_bvalid`` shows, either
  picture in that cycle and the new one after it, and no request may be
  lost.

R7, drain on empty queues
  Message model (``DRAIN_ON_COUNT`` off): a request sits in the clamp input
  register when a register write arrives. The reorder buffer, miss queue and
  fills are empty, so the drain finishes and the change applies under the
  request.

  Bench: the same sweep of write offsets as above, which also covers R7.

Acknowledge of the last command
  Message model (``ACK_LOW_FIRST`` off): a write is applied and answered. A
  second write raises the request while the first acknowledge is still high,
  is taken as acknowledged, and sends its invalidate before the first was
  taken, without a drain of its own.

  Bench (``test=handshake``): whole references are rewritten under traffic,
  four register writes back to back with ``s_axil_bready`` held high, so that
  each response is taken at once. Every window must show the picture in force
  when its request was accepted.

Lookup killed behind a replay, not replayed
  Trace (``rfc_pipeline_kill``): tiles 0 and 1 fill both ways and stay
  referenced. Tile 2 compares with no free way and moves into the replay
  register, while tile 0, requested behind it, enters stage 2 and is killed.
  In the next cycle tile 2 reads again and the killed request is in no stage,
  so accepted minus returned is one more than the requests held.

  Bench (``test=hazards``): the R6 case above requests more tiles right
  behind the replayed one. Whether one of them is killed in the RTL has not
  been checked.

Lookup during the walk
  Trace (``rfc_pipeline_walk``): a write to reference 1 is applied with
  nothing cached, and tile 2 is requested in the first cycle of the walk. It
  misses and allocates way 0 before the walk reaches reference 1, and the
  drop of reference 1 then finds that line pending and referenced.

  Bench (``test=config``): in the write sweep above, requests of reference 3
  wait behind the drain and are accepted while the walk that clears
  reference 3 runs.

Walk restarted with the new mask only
  Trace (``rfc_pipeline_restart``): tile 2 is fetched and returned. A write
  to reference 1 starts a walk, and a write to reference 0 is applied three
  cycles later, before the walk has reached reference 1. The restarted walk
  clears reference 0 only, so tile 2's line keeps its old samples after the
  walk.

  Bench: no directed case yet. It needs two writes closer together than a
  walk.

What the models leave out
-------------------------

- One tag bank and one set. Footprints of two to four tiles, a replay caused
  by one bank of a footprint while others hit, and a head with four lines are
  not in the pipeline model. We have not tried a second bank. R6 needs a
  reorder buffer of three. A lookup killed behind a replay needs four,
  because the failed lookup needs both ways held by reorder buffer entries
  and the lookup behind it still needs a free entry. A second bank would
  need a miss queue of at least four at the reservation rule of decision 1.
- A miss queue reservation of one per lookup in place of four, a reorder
  buffer of four in place of 16, and one crossbar credit in place of five.
- The skid slot and the input register in front of the clamp result register
  are not modelled. They hold requests in order and change no protocol state.
- The walk visits four references in place of 16, so lookups wait five
  cycles from the pulse, or six when reference 1 is in the mask, in place of
  17 or 18. The pipeline model's drain is shorter than the RTL's, so a
  second pulse can come three cycles after the first. The message model
  still clears the lines of an invalidate in one step.
- The read issue, the capture and the output load (edges 5 to 7 of the hit
  pipeline) are one edge, and the four beats of a burst are one event. Read
  responses with an error, MBIST mode, the clamp arithmetic and the crossbar
  selects are not modelled.
- The pipeline model has no resets, and its drain is the ``clk`` half alone.
  The message model holds the resets and the handshake between the halves,
  but treats a lookup as one step.
- The AXI4-Lite channels are one write message and one response. Reads of
  registers, ``wstrb`` and the order of AW and W are not modelled.
