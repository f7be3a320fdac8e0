=======================
Carnotite-QSA interface
=======================

Carnotite-QSA takes bulk-quote entries on four ingress ports, returns one
verdict per entry on a 128-bit verdict port, and is configured over a register
port on its own clock. What is seen at these ports and at the slice's ports is
specified here fully enough to verify the block. The formats and the
compare-and-swap rule are in *Carnotite-QSA block specification*.

Top ports
=========

All ``core_clk`` outputs come from flops. Widths are in bits.

==============  ===  =====  ========  =====================================================================
Port            Dir  Width  Clock     Notes
==============  ===  =====  ========  =====================================================================
core_clk        in   1                850 MHz
core_rst_n      in   1      async     active low, synchronized in the core domain
reg_clk         in   1                100 MHz, asynchronous to core_clk
reg_rst_n       in   1      async     active low, synchronized in the reg domain
ingN_valid      in   1      core_clk  N = 0..3
ingN_ready      out  1      core_clk  from a flop
ingN_data       in   80     core_clk  ingress word
vrd_valid       out  1      core_clk  from a flop, high only when lane 0 holds a verdict
vrd_ready       in   1      core_clk
vrd_data        out  128    core_clk  four verdict lanes, from flops
csr_req         in   1      reg_clk   four-phase request
csr_we          in   1      reg_clk   1 for a write
csr_addr        in   10     reg_clk   word address
csr_wdata       in   32     reg_clk
csr_ack         out  1      reg_clk   from a flop
csr_rdata       out  32     reg_clk   from flops, valid while csr_ack is high after a read
test_mode       in   1      static    1 in scan test, forces the slice root clock gates open
test_scan_en    in   1                scan shift enable
test_scan_in    in   17               chain i < 16 runs through slice i/2, chain 16 holds the reg_clk flops
test_scan_out   out  17
test_bist_run   in   1      async     level, synchronized in the core domain
test_bist_done  out  1      core_clk  from a flop
test_bist_fail  out  1      core_clk  from a flop
==============  ===  =====  ========  =====================================================================

Ingress ports
-------------

An entry is transferred on a ``core_clk`` edge at which ``ingN_valid`` and
``ingN_ready`` are both high. ``ingN_ready`` may be high without valid, and
the sender must not wait for ready before raising valid. Ready falls when the
port's share of the merge pool is nearly full, and also during a core reset,
the init sweep, a slot-map commit and BIST. The sender may drop ``ingN_valid``
or change ``ingN_data`` before the transfer, and only a transferred entry
counts. Every entry that is transferred gets exactly one verdict, unless a
core reset drops it.

Verdict port
------------

A verdict word is transferred on a ``core_clk`` edge at which ``vrd_valid``
and ``vrd_ready`` are both high. While ``vrd_valid`` is high and ``vrd_ready``
is low, ``vrd_data`` holds. Verdicts leave in ticket order, one to four per
word, lane 0 first, and the unused lanes are all zero. After a core reset the
first verdict carries ticket 0. A held verdict port fills the reorder buffer,
then the tickets run out, release stops and the ingress ports drop ready.
Nothing is lost.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

#. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
   ``csr_wdata`` stable and holds them until ``csr_ack`` rises.
#. The block raises ``csr_ack`` once the access is done. For a read,
   ``csr_rdata`` is valid with it.
#. The host drops ``csr_req``.
#. The block drops ``csr_ack``. Only then may a new request rise.

The port registers ``csr_we``, ``csr_addr`` and ``csr_wdata`` at the
``reg_clk`` edge at which it passes the request to the core, and the access
uses those values. Changes on the pins after that edge have no effect. Reads
of unmapped addresses return 0. Writes to unmapped addresses and to read-only
registers are acknowledged and ignored. A ``MAP_COMMIT`` write is acknowledged
only when the commit has finished.

Registers
=========

``csr_addr`` is a word address. All registers are 32 bits and live in the
core domain, so a reg reset alone changes none of them.

==============  ===============  ======  ==========  ======================================================================================================
Address         Name             Access  Reset       Meaning
==============  ===============  ======  ==========  ======================================================================================================
0x000           ID               RO      0x05A00001  identification
0x001           STATUS           RO                  see below
0x002           SLICE_EN         RW      0x000000FF  [7:0] enable of slice s, a disabled slice keeps its state and the scrub still clears its expired words
0x003           TS_RATE          RW      1200        timestamp units added to newest_ts every 1,024 core cycles
0x004           MAP_COMMIT       WO                  wdata[0] = 1 starts a commit, 0 has no effect
0x005           NEWEST_TS        RO      0           newest_ts, which keeps its last value while newest_valid is 0 until the next release sets it
0x008           CNT_RELEASED     RO      0           entries released
0x009           CNT_EXPIRED      RO      0           entries judged late at release
0x00A           CNT_DISABLED     RO      0           entries given code 5
0x00B           CNT_VERDICTS     RO      0           verdict lanes delivered on the verdict port
0x020 + g       SHADOW_MAP[g]    RW      reset map   [4:0] {slice, row} for group g = 0..31
0x040 + g       ACTIVE_MAP[g]    RO      reset map   [4:0] the map in use
0x100 + 4s + c  SLICE_CNT[s][c]  RO      0           slice s = 0..7, counter c = 0 accepted, 1 late, 2 duplicate, 3 reordered
==============  ===============  ======  ==========  ======================================================================================================

The reset map sends group ``g`` to slice ``g[2:0]``, row ``g[4:3]``, so
``SHADOW_MAP[g]`` and ``ACTIVE_MAP[g]`` reset to ``{g[2:0], g[4:3]}``. Bits
outside a register's fields read as 0 and writes to them are ignored (for
example ``SLICE_EN`` [31:8] and ``SHADOW_MAP`` [31:5]), and a read of
``MAP_COMMIT`` returns 0 and starts nothing. Every counter is 32 bits and
wraps. The slice counters count the verdicts that the slice itself produces,
so codes 2 and 5 given at release are not in them.

=======  ==================================================================================
STATUS   Meaning
=======  ==================================================================================
[0]      init done: every slice has finished its init or clear sweep and no slice runs BIST
[1]      commit in progress (a host never sees it set, since the commit holds the port)
[2]      BIST done
[3]      BIST fail
[4]      newest_valid
[15:8]   slice clock enables
[31:16]  zero
=======  ==================================================================================

A ``STATUS`` read returns every field as of one cycle during the access. The
slice clock enables show which root gates pass the next edge. An isolated
entry keeps its slice's enable high for edges 4 to 9 and no others, and a
scrub tick wakes every slice for a few cycles (*Carnotite-QSA block
specification*, section *Slice clock enable*).

Where requests meet
===================

This section gives, for every place where two requests can meet on one
address or resource, the outcome or the statement that the order is free.
Where the order is free, the bench must accept every listed outcome.

Two entries for one slot
------------------------

Entries for one slot always go to one slice lane and are judged in ticket
order, each against the state left by all earlier tickets. The order in which
they get tickets depends on when they were taken at the pins.

Below, entry B is taken at the pins k cycles after entry A.

==========================================  ============================================================
Case                                        Release order
==========================================  ============================================================
k = 0 (different ports)                     timestamp order, equal timestamps to the lower port first
k >= 1, B newer than A                      A first
k >= 1, same port, equal timestamps         A first
k >= 1, different ports, equal timestamps   free
k >= 1, B older than A                      free (B goes first only if A still waits when B enters the pool)
==========================================  ============================================================

In an idle block A is released two cycles after it is taken, before B can
reach the pool, so for any k >= 1 A goes first. The general rule is the merge
rule of *Carnotite-QSA block specification*,
section *Merge pool and release*. Inside the slice, entries for one slot that
reach the compare-and-swap stage 1, 2 or 3 cycles apart get the same
verdicts, because the stage forwards its own last result, the write buffer
and the SRAM data, and picks the youngest.

*Example, one cycle.* Slot 0x0123 holds ``{ts 1000, qid 50, version 3}``. In
one cycle port 1 sends ``ts 1005, qid 52`` and port 3 sends
``ts 1003, qid 51``. Port 3's entry is older, so it gets the lower ticket and
is accepted with version 4. Port 1's entry then sees ``{1003, 51, 4}``, and is
accepted with version 5. Had both carried ``ts 1003``, port 1's entry
(``qid 52``) would go first and be accepted with version 4, and port 3's entry
(``qid 51``) would be reordered, with version 4 in its verdict.

*Example, one cycle apart.* Port 0 sends ``ts 2000, qid 60`` at edge 0 and
port 2 sends ``ts 1990, qid 59`` for the same slot at edge 1. In an idle block
port 0's entry is released at edge 2, before port 2's entry is in the pool,
so it is accepted and port 2's entry is late. If older entries were still
waiting, port 2's entry is ranked before port 0's and both are accepted. Both
outcomes are correct.

*Example, back to back in the slice.* Entry A (``ts 2000, qid 60``) is
accepted and writes ``{2000, 60, 4}``. Entry B (``ts 2001, qid 60``) reaches
the compare-and-swap stage 1, 2 or 3 cycles later. In every case it is a
duplicate with version 4.

Two lanes to one bank
---------------------

Both lane heads of a slice may ask for one bank in one cycle. The lane that
holds priority reads first, the other reads in the next cycle, and priority
then passes to the other lane. The two entries are for different slots,
because the lane is ``slot[2]``, so the verdicts do not depend on this order.
Which of the two returns first is free. The reorder buffer restores ticket
order.

*Example.* Slots 0x0101 (lane 0, bank 1) and 0x0105 (lane 1, bank 1) both sit
in slice 1 under the reset map. If both heads arrive together, one waits a
cycle, and the verdict port still shows them in ticket order.

A scrub and an entry on one word
--------------------------------

A scrub read uses a cycle in which its bank has no entry read. Scrub and entry
then act on the word in the order they pass the compare-and-swap stage, and
that order is free. The scrub clears only words older than the window, so the
outcomes are these:

==============================  ===================  =============================================
Stored word                     Scrub first          Entry first
==============================  ===================  =============================================
not expired (d outside 5..14)   normal verdict       normal verdict, and the scrub keeps the result
expired, qid24 differs          accepted, version 1  accepted with the stored version + 1
expired, qid24 equal            accepted, version 1  duplicate with the stored version, then cleared
==============================  ===================  =============================================

Here d = (epoch - word.ts[31:28]) mod 16. The second row relies on the
quote-ID rule of *Carnotite-QSA block specification*, section *Quote-ID rule*.

Slot-map commit during traffic
------------------------------

``SHADOW_MAP`` writes never affect traffic. A ``MAP_COMMIT`` write stops
ingress (ready falls within a cycle of the commit starting), finishes every
entry already taken under the old map, then switches the whole map in one
cycle, clears the rows of every group whose ``{slice, row}`` changed, reopens
ingress and acknowledges. So every entry taken before ready fell is judged
under the old map and every later one under the new map, with moved groups
starting as never written. An entry that is offered while ready is low simply
waits at the pin. The drain does not wait for the reorder buffer, but if the
verdict port is held until the tickets run out, entries still in the pool
cannot be released and the commit waits for the verdict port.

*Example.* Groups 0 and 8 are swapped by writing ``SHADOW_MAP[0]`` =
``{slice 0, row 1}`` (0x01) and ``SHADOW_MAP[8]`` = ``{slice 0, row 0}``
(0x00), then ``MAP_COMMIT`` = 1. Slice 0 clears rows 0 and 1. The next entry
for slot 0x0005 goes to slice 0, row 1, and is accepted with version 1
whatever slot 0x0005 held before. Groups that did not move keep their state.

Slice-enable write during traffic
---------------------------------

A ``SLICE_EN`` write applies at a cycle boundary between two releases, before
the access is acknowledged. Entries released from the next cycle on use the
new enables. Entries already sent to a slice finish normally, even if their
slice has just been disabled. The boundary is free, so for each slice the
verdicts in ticket order switch from normal codes to code 5 (or back) exactly
once, somewhere between the request and the acknowledge. A disabled slice
keeps its state, and re-enabling it resumes from that state. ``TS_RATE``
writes also apply at a cycle boundary between releases.

A counter read while it counts
------------------------------

A counter read returns the counter's value in one cycle during the access.
Which cycle is free. The value is at least the count reached when the request
was taken and at most the count reached when the access finished. Because
slice counters count ahead of the verdict port, a bench that counts verdicts
at the port must allow for up to 64 verdicts between the slice and the pins
(48 tickets and the 16 lanes of the verdict FIFO). A slice counter read holds
that slice's clock on for the read.

A register request during either reset
--------------------------------------

A request that is high when a core reset ends, including one raised during the
reset, waits without an acknowledge and is taken 31 core cycles after the
reset ends. Requests raised later, during the init sweep, are served normally
from then on. A reg reset acknowledges nothing from its fourth ``reg_clk``
edge until it ends, as *Resets* below describes. A request that is high when
the reg reset ends is taken as a new access.

An access that the core has already taken when ``core_rst_n`` falls has one of
two outcomes, and which one is free. Either it is acknowledged with its effect
cleared, because the reset returns every register to its reset value, or the
core takes it again after the reset and carries it out. A read met by a core
reset returns either the word read before the reset or the word of the retaken
read, never a mix of the two. An access acknowledged before the reset acts is
cleared with the rest. The host must therefore rewrite its registers after any
core reset.

*Example.* A host writes 2000 to ``TS_RATE`` at 850 MHz and 100 MHz, and
``core_rst_n`` pulses low for two cycles, d core cycles after ``csr_req``
rises. The boundary depends on the phase of ``csr_req`` to ``reg_clk``. When
``csr_req`` rises just after a ``reg_clk`` edge, the write waits out the reset
for d up to 13 and ``TS_RATE`` then reads 2000. From d = 14 on, the write is
acknowledged and ``TS_RATE`` reads 1200, the reset value. The last d at which
the write waits out the reset is 8 or 9 when ``csr_req`` rises at mid-cycle
and 4 or 5 when it rises just before an edge, depending on the phase of
``core_clk``.

Resets
======

No port accepts a transfer while the logic behind it is in reset.
``ingN_ready`` is low during a core reset and the init sweep after it,
``vrd_valid`` is low during a core reset, and ``csr_ack`` is low during a reg
reset. Each of them follows its reset from the fourth edge of its own clock
after the reset pin falls.

Both reset inputs are asynchronous and are synchronized before use, so each
domain sees its reset pin fall two to three edges of its own clock late. From
the fourth ``core_clk`` edge after ``core_rst_n`` falls, every ``ingN_ready``
and ``vrd_valid`` is low. An entry transferred in those cycles is dropped with the
rest of the traffic in flight. Each reset pin must stay low for at least two
periods of its own clock, because a shorter pulse can fall between two edges
and be missed. The synchronized core reset then lasts at least four cycles.

A core reset alone:

* clears every core register, including both slot maps, ``SLICE_EN``,
  ``TS_RATE``, ``NEWEST_TS`` (and ``newest_valid``) and all counters,
* drops the entries in flight and the verdicts not yet delivered, without
  verdicts for them,
* runs the init sweep (every bank writes zeros to all 256 words, 256 cycles)
  and keeps every ``ingN_ready`` low until it ends,
* leaves a register access waiting, as above.

A reg reset alone clears the ``reg_clk`` side of the handshake (``csr_ack``
low, ``csr_rdata`` zero). Traffic and register contents are unaffected. The
port passes a request to the core at the first ``reg_clk`` edge at which
``csr_req`` is high and the previous access is complete, and the core carries
out every access passed to it once it is free, whether or not the access is
acknowledged. The next rising ``csr_req`` after the reset is a new access.

The port runs the handshake as usual up to the third ``reg_clk`` edge after
``reg_rst_n`` falls. An access that the core finishes by then is acknowledged
at one of those edges, with ``csr_rdata`` valid for a read, even if the host
dropped ``csr_req`` with the reset. From the fourth edge until the reg reset
ends, ``csr_ack`` is low and ``csr_rdata`` is zero. An access that the core
finishes later gets no acknowledge.

*Example.* A host writes ``MAP_COMMIT`` while the verdict port is held, and
the drain waits for tickets. ``reg_rst_n`` pulses. When the verdict port
moves again the commit completes in the core, and it is never acknowledged. A
read of ``ID`` raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is a
new access and returns 0x05A00001.

*Example.* A host raises a ``SHADOW_MAP`` write and ``reg_rst_n`` falls two
``reg_clk`` cycles later. The core can finish the write before the port sees
the reset, so ``csr_ack`` may rise at one of the first three edges after the
fall and is low from the fourth. If the reset falls in the same cycle as the
request rises and the host drops the request with it, no edge sees the request
and nothing is written. In every other case the write takes effect.

*Example.* ``core_rst_n`` pulses low for two ``core_clk`` cycles while all
slices sleep. The synchronized reset lasts four cycles and every slice is
reset with its clock forced on. ``STATUS[0]`` reads 0 until the init sweep has
ended, and ready then rises on every port. An entry offered from the fourth
``core_clk`` edge after the fall waits at the pin until then. One offered in the
first three cycles after the fall can still be taken while ready is high, and
is dropped with the rest of the traffic in flight.

BIST
====

When the synchronized ``test_bist_run`` rises, ingress stops, the block
drains as for a commit and every slice runs March C-. ``test_bist_done`` rises
when all slices are done and ``test_bist_fail`` is set if any bank failed.
Both hold while ``test_bist_run`` stays high. When it falls,
``test_bist_done`` falls, ``test_bist_fail`` holds until the next start, the
init sweep writes zeros to every word, and ready rises again. Every slot then
starts as never written. Register accesses are served during BIST, except a
``MAP_COMMIT``, which completes after ``test_bist_run`` falls and the init
sweep ends, holding the port until then. A commit that is waiting when BIST
starts also completes only then. A core reset while ``test_bist_run`` stays
high ends the run, and BIST runs again once the reset has ended. BIST changes
no counter.

Slice ports
===========

``qsa_slice`` runs on ``core_clk`` only, and every output comes from a flop.

==============  ====  =====  ==================================================================
Port            Dir   Width  Notes
==============  ====  =====  ==================================================================
core_clk        in    1      through the root clock gate at the pin
rst_n           in    1      synchronous, active low, from a top flop
clk_en          in    1      root clock-gate enable, from a top flop
laneL_valid     in    1      L = 0, 1, one cycle per entry
laneL_entry     in    72     slice lane entry
laneL_credit    out   1      one pulse per entry that leaves lane L's queue
retL_valid      out   1      a verdict on retL this cycle
retL_verdict    out   17     slice return: ticket, code, version
busy            out   1      work in any queue, read, compare, write buffer, scrub, return or credit register
init_done       out   1      low during the init or clear sweep and during BIST
cnt_sel         in    2      0 accepted, 1 late, 2 duplicate, 3 reordered
cnt_value       out   32     counter cnt_sel as of the previous cycle
scrub_req       in    1      one-cycle pulse every 1,024 cycles
epoch           in    4      newest_ts[31:28]
clear_req       in    1      one-cycle pulse: clear the rows in clear_rows
clear_rows      in    4      row mask
test_mode       in    1
test_scan_en    in    1
test_scan_in    in    2
test_scan_out   out   2      tied to 0 in RTL, stitched after synthesis
bist_run        in    1      registered level from the top
bist_done       out   1      high when March C- has finished, while bist_run is high
bist_fail       out   1      OR of the four sticky bank fails
==============  ====  =====  ==================================================================

The slice obeys these rules at its ports:

* The lane ``L`` queue holds ``INGRESS_DEPTH`` entries. The top sends only
  against credits, so the queue never overflows, and an assertion checks it.
* A verdict for an entry of lane ``L`` leaves on ``retL``. The two return
  lanes are independent, and ``retL`` keeps the order of lane ``L``'s entries.
* After ``rst_n`` and after ``bist_run`` falls, the init sweep writes zeros to
  all 256 words of every bank. ``clear_req`` sweeps only the rows in
  ``clear_rows`` (64 cycles for each row in the mask). ``init_done`` is low
  meanwhile, and the top sends no entries until it is high.
* Each bank counts the ``scrub_req`` pulses and, for each one, reads its next
  word in a cycle with no entry read, write-buffer drain or sweep write. A
  scrub still pending at the next pulse stops the bank's entry reads until it
  is done, so while no sweep or BIST runs every pulse gives every bank one
  scrub read within 1,024 + 5 cycles of the pulse. The scrub rule is the one
  in *Carnotite-QSA block specification*, section *Scrub rule*. A scrub
  produces no verdict.
* ``busy`` is high whenever an output could still change without a new input,
  so stopping the clock while ``busy`` is low loses nothing.
* While ``bist_run`` is high the slice runs March C- on its four banks with
  backgrounds of zeros and all ones. ``bist_fail`` holds after ``bist_run``
  falls and clears at the next start.
