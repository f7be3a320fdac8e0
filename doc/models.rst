==========================
Carnotite-QSA model checks
==========================

The protocol between the release stage, the router, the slices and the
reorder buffer is checked by two Murphi models before the RTL depends on it.
The message-flow model follows tickets and entries between the units, one
message at a time. The slice-pipeline model follows one bank unit cycle by
cycle, with its forwarding and write buffer. Both are compiled with rumur and
run at the smallest size at which requests collide. A Python reference model
gives the expected verdict stream for the bench.

.. code-block:: sh

   make model                            # both Murphi models, 300 s limit each
   make model-broken                     # broken copies, each must give a counterexample
   python3 model/qsa_model.py --self-test
   python3 model/qsa_model.py events.txt # expected verdict lanes for an event file

``make model`` translates each model with ``rumur --threads 4
--deadlock-detection off``, compiles the checker with ``cc -std=c11 -O2
-mcx16`` and runs it under a 300 s time-out. It fails when rumur is missing,
when a model does not build, when a checker reports an error or times out,
and when the log has no state count. Outputs go to ``build/model/``. Deadlock
detection is off because a drained block with stopped inputs has no rule left
to fire. Deadlock freedom is checked by a liveness property instead.

Message-flow model
==================

``model/qsa_messages.m`` holds the merge pool, the release stage with its
tickets, the router FIFOs with their age select and lane credits, two slices,
the reorder buffer, the verdict FIFO with its credits, the slot-map commit and
the BIST drain. Every rule moves one message. A message that the receiving
state does not expect is an error: a return for a ticket that is not waiting,
an entry that reaches a slice during a sweep or BIST, a lane queue or verdict
FIFO overflow, a credit beyond the queue depth, or a release onto a ticket
that is still owned.

.. table:: Message-flow model size

   ============================  ===========  ================================
   Item                          Block        Model
   ============================  ===========  ================================
   Merge pool                    16 entries   2 entries, any release order
   Release lanes                 4            2
   Tickets                       48           3
   Slices                        8            2, one lane each
   Router queues per slice       2 x 3        2 x 2, one per release lane
   Lane queue and credits        16           2
   Verdict FIFO and credits      4 words      2 words of up to 2 lanes
   Slot groups                   32           2, one slot each
   ============================  ===========  ================================

The checks are these:

* Ownership: every ticket held by the reorder buffer as waiting is carried by
  exactly one entry in a router FIFO, lane queue or return register, and no
  other ticket is carried at all. The free count, the tickets waiting to be
  returned and the occupied reorder-buffer entries add up to the ticket count.
* Order: verdicts leave the verdict FIFO with consecutive tickets. An entry
  that reaches its bank is older than every entry for the same slot still in
  a router FIFO or lane queue.
* Data: each released entry gets exactly one verdict, and the lane and
  verdict credits always add up to their depths.
* Deadlock: a rule can stop the inputs (ingress, register writes and a rising
  ``test_bist_run``) at any time. The liveness property says that from every
  reachable state the block can reach a drained state (run mode, every queue
  and FIFO empty, every ticket and credit home), so it also holds after the
  inputs stop with the verdict port ready.

Decisions
---------

The following choices keep the model small and still exact where it
matters.

* The merge pool holds no timestamps. The release stage takes the pool's
  entries in either order, which covers every order that the merge rule can
  produce. The merge rule itself is checked by the reference model and the
  bench, not here.
* The model keeps the router as it was when the model was written, one FIFO
  per release lane in each slice with an oldest-head choice. The router in the
  RTL has one three-place queue per slice lane, written in release-lane
  order, which keeps ticket order within the lane by construction. The model
  was not changed for it, so its room rule (one cycle of look-ahead with the
  next send counted when it is certain) is checked only by the router's own
  assertion that every counted send happens and by the bench.
* Three tickets are the fewest at which a two-lane release reuses tickets
  while the reorder buffer still holds older ones, and at which three entries
  for one slot can sit in two router FIFOs of one slice. With four tickets the
  search had passed 18 million states when the 300 s limit stopped it.
* The link registers, the credit return registers, the reorder buffer's
  return lane registers and the one-cycle lag of the slice clock enable are
  folded into the rules around them. A return lane register delays every
  verdict of its lane by exactly one cycle and never stalls, and the reorder
  buffer takes returns in any order, so it adds no ordering that the return
  rule does not already allow. The enable is
  computed from the router FIFOs, the outstanding count, the slice's busy
  terms and its sweep or BIST phase, and a slice moves nothing while its enable
  is low. The RTL ignores ``busy`` in the cycle after the outstanding count
  falls to zero. In the model every queued entry and return is counted as
  outstanding, so its busy terms are already false at a zero count, and the
  rule needs nothing added.
* The register port is not in the model. A slot-map commit or a slice-enable
  write starts as one rule. The port's capture of the access on ``reg_clk``
  and the core's copy behind its request synchronizer decide when a write
  takes effect, not what it does. The model already lets those rules fire at
  any point of the traffic (a commit from run mode), so it needs nothing for
  them.
* Entries that expire at release take the same path as entries for a disabled
  slice (complete at release, no slice visit), so only the slice-disabled
  path is in the model, through ``SLICE_EN`` of slice 1.
* A slot-map commit and a BIST run start only from run mode, so they never
  overlap. If ``test_bist_run`` falls during the drain, the drain finishes and
  the init sweep runs.

Slice-pipeline model
====================

``model/qsa_slice_pipeline.m`` is one bank unit, one rule firing per
``core_clk`` cycle. It holds two lane heads with alternating bank priority,
the SRAM read, the compare-and-swap stage with its result register, the
2-entry write buffer, the scrub request count (0 to 3, saturating as in the
bank) and the scrub pointer, and three words in one bank (two on lane 0 and
one on lane 1). Each cycle does exactly one bank access in the stated
priority: a full write buffer drains, else an entry read, else a drain, else a
scrub read. While two scrub requests are pending, the bank takes no entry
read, so it drains its writes and then reads a scrub. The compare-and-swap
selects its own last result, then the youngest write-buffer entry, then the
SRAM data. Idle fields are left undefined.

A scrub request can arrive at any time while fewer than two are pending,
which covers every spacing of the ticks. The ticks are 1,024 cycles apart, so
a request can find two pending only after they have waited a whole tick. The
model counts the cycles that two pending requests wait, and lets a request
arrive then only once that count has passed the bound of the wait check
below, which stands for the tick period.

The model reads "registers the result, the write and the verdict" as: the write
enters the write buffer from the result register in the next cycle, which is
why the own-result path exists. If the RTL loads the buffer in the compare
cycle itself, the drain timing differs and the model must be changed to
match.

Every copy of a word stores the number of the write that produced it
(modulo five, one more than the four copies that can be live at once) rather
than its contents. The compare-and-swap is a pure function of the selected
word and the entry, so if the selected copy is always the newest write, every
verdict and final word equals the sequential reference applied in lane order.
Whether a compare-and-swap or scrub writes is left open in each cycle, which
covers every entry value, every epoch and the scrub rule for any distance. The
checks are these:

* Every compare-and-swap, entry or scrub, selects the newest write of its word.
* No write is lost: after every cycle the newest pending copy of each word
  (result register, then write buffer, then SRAM) is its newest write.
* The write buffer never overflows.
* Two pending scrub requests wait at most four cycles (``SCRUB_WAIT``), so the
  bank reads one of them by the fifth cycle after the tick that made them two.
  In the worst case the two buffered writes, the write in the result register
  and the entry still being read all drain first. A bound of three fails.
* No scrub request is lost, because the count never reaches 3. In this model
  the check follows from the wait check, since a request can find two pending
  only after the wait has passed its bound.
* Liveness: the lanes, the read and compare stages, the write buffer and the
  pending scrubs can always drain.

Without the stall on entry reads, entries keep two scrub requests pending
past the bound, and the wait check fails. With the wait check also removed,
the next request saturates the count. Neither copy is among the broken copies
of ``make model-broken``, and neither has a bench case.

The compare rules and the scrub distance rule are left out of this model.
The reference model's self-test covers them, and the bench checks them on the
RTL. The lane queues behind the heads, the return registers, the init and
clear sweeps and BIST are also left out. A scrub that waits for the end of a
sweep and the saturated count under BIST are therefore not checked.

Results
=======

The figures below come from ``make -f model/model.mk model MODEL_THREADS=3``
on the 15-core development machine.

.. table:: Model results

   ======================  ==========  ===========  ======  ========
   Model                   States      Rules fired  Time    Result
   ======================  ==========  ===========  ======  ========
   ``qsa_messages``        2,452,896   12,747,552   147 s   no error
   ``qsa_slice_pipeline``  5,782,500   20,120,250   63 s    no error
   ======================  ==========  ===========  ======  ========

Most of each model's time goes to the liveness proof, which rumur runs on one
thread after the search (the pipeline model's search takes 20 s).

Findings
--------

Neither model found a fault in the protocol as specified. Their broken copies
show which rules carry it:

* A ticket must stay owned until its verdict leaves the reorder buffer. A
  verdict judged at release for a disabled slice holds its ticket like any
  other.
* With two-deep router FIFOs the router must pick the oldest head by ticket.
  A fixed FIFO priority lets the later of two same-slot entries reach the bank
  first within three releases.
* The slice clock enable must cover the outstanding count and the busy terms.
  With the router FIFOs alone, an entry left in a lane queue never reaches its
  bank and the block cannot drain.
* The commit drain must wait for every slice to be idle, or the clear sweep
  runs over an entry still in a lane queue.
* A scrub read can be issued while the write of the entry before it is still
  in the result register, because the scrub waits only for an empty write
  buffer. The scrub then depends on forwarding like an entry does.
* Two write-buffer entries are enough only because a full buffer drains ahead
  of the entry read. If reads always win, the buffer overflows within five
  cycles of back-to-back accepts.

Broken copies and bench cases
=============================

``make model-broken`` writes each broken copy to ``build/model/broken/``,
checks that the edit applied, and passes only if every copy ends in a
counterexample.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Broken copy
     - Check that failed
     - Counterexample
     - Bench case
   * - ``messages_ticket_freed_early``: ticket freed when its entry completes
     - ticket count
     - An entry for disabled slice 1 completes at release and retires, and the
       free count no longer matches the reorder buffer.
     - Disable a slice, hold ``vrd_ready`` low and send 100 entries to it.
       ``CNT_RELEASED`` must stop at 48 plus what the verdict FIFO holds until
       ``vrd_ready`` rises. Then every verdict (code 5) must arrive once, with
       consecutive sequence numbers.
   * - ``messages_router_ignores_age``: lane 0 FIFO always first
     - same-slot order at the bank
     - Release 1 puts slot A (slice 0) on lane 0 and slot B (slice 1) on lane
       1. Release 2 puts slot B on lane 0. Slice 1 takes the lane 0 FIFO
       first, so the younger B entry reaches the bank first.
     - With the reset map and slice 1 asleep, ports 0 and 1 send slots 0x000
       (ts 100) and 0x105 (ts 101, quote ID 10) in one cycle, and port 0 sends
       0x105 (ts 102, quote ID 11) in the next. The first 0x105 entry waits a
       cycle for the clock enable, so both are at FIFO heads together.
       Expected: accepted version 1, then accepted version 2. The wrong order
       gives accepted version 1, then reordered. The RTL wakes the slice
       while the entries are still in the release registers, so the
       ``idle_latency`` run also sends 0x10D ahead of the first 0x105 entry
       on the same slice lane, which holds the lane for a cycle and brings
       both 0x105 entries to FIFO heads together.
   * - ``messages_clock_enable_router_only``
     - liveness
     - Entries move from the router FIFOs into slice 1's lane queue, the FIFOs
       empty and the clock enable falls with the entries still queued.
     - ``idle_latency``: isolated entries to sleeping slices, every verdict
       checked, plus the assertion that no slice output pulses while its
       clock is gated.
   * - ``messages_commit_without_slice_drain``
     - no entry behind a sweep
     - An entry is sent to slice 1, then a commit applies and starts the clear
       sweep with the entry still in the lane queue.
     - Write ``SHADOW_MAP`` with groups 0 and 8 swapped, hold ``vrd_ready``
       low, send a burst of 8 entries to group 0 and write ``MAP_COMMIT``
       while they are in flight. Every entry sent before the commit must get
       its verdict against the old state, and both moved groups must then
       start as never written. The commit's 32-cycle map scan outlasts any
       entry already released, so the ``csr`` run first uses up every
       ticket with entries for group 2. The burst then waits in the pool,
       and the commit must wait for the verdict port before it applies the
       new map.
   * - ``pipeline_no_buffer_forwarding``
     - stale word at compare
     - Lane 0 accepts on word 0, lane 1 reads word 1 next, and a scrub reads
       word 0 while its write sits in the write buffer.
     - Slots 0x001 (lane 0) and 0x005 (lane 1) share bank 1 of slice 0. Send
       0x001, 0x005 and 0x001 so that bank 1 reads them in consecutive cycles,
       all with quote ID 5 and rising timestamps. Expected for the second
       0x001 entry: duplicate version 1. A stale read gives accepted
       version 1.
   * - ``pipeline_no_result_forwarding``
     - stale word at compare
     - Lane 0 accepts on word 0 and a scrub reads word 0 in the next cycle.
     - Two entries for slot 0x001 read in consecutive cycles, both with
       quote ID 5. Expected: accepted version 1, then duplicate version 1.
   * - ``pipeline_reads_win_when_full``
     - write buffer overflow
     - Back-to-back accepted entries on both lanes keep the bank reading, and
       the buffer takes a third write.
     - 16 accepted entries with no gap, cycling over slots 0x001, 0x005,
       0x009 and 0x00D (bank 1 of slice 0, both lanes), then one duplicate of
       each slot. Every duplicate must show version 4, so no write was lost.

Reference model
===============

``model/qsa_model.py`` takes events in release order and returns one verdict
lane per entry (code, version, slot, port, tag and the three low ticket
bits). It keeps ``newest_ts`` and ``newest_valid``, judges expired entries
(code 2) ahead of disabled slices (code 5), maps slots through the active
map, runs the compare-and-swap on the slot's state word and counts what the
counters count. A ``tick`` event stands for one scrub request: ``newest_ts``
grows by ``TS_RATE`` and every bank scrubs its next word with the new epoch.
Once ticks alone have added 2^31 units since the last release, the tick also
clears ``newest_valid``, as the release stage does.
A commit copies the shadow map and clears the new row of every group whose
place changed.

An event file has one event a line, with fields as ``name=value`` (decimal or
``0x`` hex):

.. code-block:: text

   ts_rate value=0x50000000
   entry slot=0x000 ts=0x10000000 qid=0x10 port=1 tag=2
   tick
   shadow group=0 slice=0 row=1
   commit
   slice_en value=0xFE

When every event is an entry with a ``cycle`` field (the acceptance cycle),
the model first puts the entries in merge order. An entry accepted in cycle
``c`` can leave from cycle ``c + 2``, up to four a cycle, oldest first by
serial timestamp, then lower port, then earlier acceptance. This is the
release order of a block that never waits for tickets or router space. The
bench must take the release order from the verdict stream (the verdict port
keeps ticket order) when the block stalls.

The model has no cycle timing beyond this merge order, so the reorder
buffer's return lane registers, which add one cycle after release, and the
register port's capture, which only moves the cycle in which a register write
applies, change nothing in it.

The model treats a scrub as taking place at its tick. In the block the scrub
read waits for a cycle without an entry read, and its order against an entry
on the same word is free, so the bench must accept both outcomes for such an
entry. A bank that has an entry read in every cycle keeps its request pending
until the next tick. It then takes no entry until it has read the older
scrub, within the wait that the slice-pipeline model bounds, and the newer
request waits in turn. The model follows neither that lag nor the later epoch
that the bank then compares with, so outside sweeps and BIST a scrub can reach
its word up to one tick period plus that wait after the tick that the model
gives it.

The self-test has 28 hand-worked checks: the compare rules in order, the
24-bit quote ID, the version wrap from 255 to 1, lane packing and the sequence
wrap at 48 tickets, and the cases of findings R14 to R18 in *Carnotite-QSA
design review* (a slot resumed after a wrap with ``TS_RATE`` 0x5000_0000 and
with 0, the merge order across cycles, the swap of groups 0 and 8, scrub
distances 4, 5, 14 and 15, and four same-slot entries released together),
and the idle-advance rule (``newest_valid`` kept across a release between
ticks, cleared at 2^31, and the next entry accepted and taken as the newest
timestamp). A copy with the scrub range starting at 4, one with the version
wrapping to 0, one with the window test as ``>``, one without the idle-advance
rule and one whose releases do not restart the idle count each fail it.
