===========================
Carnotite-QSA design review
===========================

The plan was reviewed independently before design work, by working concrete
cases through it and recomputing its budgets. Findings R1 to R13 come from
that review. The architecture then changed in five places, and the changed
plan got the same review, which gave R14 to R18. After the RTL freeze three
more changes got the same review: the reorder buffer's registered return
lanes, the register port's capture of the access on ``reg_clk``, and the
per-entry clocking with a shorter slice root-gate window. The last one was
not merged at the time. Its RTL was reviewed as of commit fd76bc8, which is
written on commit 768e643, and run on commit 831e83a with that RTL applied.
That review gave R19 to R24. The change has since been merged (commit
136f107), and the runs named for R20 to R22 are those of the bench that added
their cases, on the RTL of commit ac86450. The clock-gating change of commit
3c7bc3e, which puts the top's event counters, route counts, return valids and
verdict words behind clock gates, got the same review after it landed, with
rows R25 onward. Its claim is that the ports of ``qsa_top`` behave cycle for
cycle as at its parent, commit 6035daa.

Each row gives the failing case, its severity, the fix (for R1 to R18 the one
now in *Carnotite-QSA block specification*, from R19 on the one proposed)
or the reason for none, and the run that passed it, or says that it is open
and what is missing. Bench runs are named by their
``test=`` argument. The 12 bench runs pass at commit 831e83a (sign-off's
bench, coverage and mutants checks, and a separate build of the same bench
at seed 1), and ``make bench-depth`` passes at commit 3020313, whose RTL and
bench are the same. Figures marked as from a review build come from that
separate build, from monitors added to it, or from trial copies of the RTL.
For R25 onward the review build runs the RTL of commit 3c7bc3e and that of
commit 6035daa side by side on the same inputs, under the bench and under a
directed testbench of its own, and compares every output port in every
cycle. It also holds formal equivalence proofs of the changed modules
(SymbiYosys, k-induction) and copies of the RTL with planted faults.
None of these is in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An entry moves from the router into the slice, the router queue
       empties and the slice clock stops with the entry still in the lane
       queue. Its ticket never completes, and a credit register frozen high
       overruns the queue.
     - high
     - The enable is held by the router queues (whose heads drive the slice
       lanes), outstanding entries, ``busy``, forced enables, pending scrubs
       and reset, plus one cycle. ``busy`` covers every slice output register.
     - passed: ``idle_latency`` and ``quarter_load``, and in every run the
       slice control's assertion that no return or credit pulse is held over
       a closed gate
   * - R2
     - A 4-entry router queue at the slice pins with a 3-cycle credit loop
       carries 1.33 entries a cycle per slice, which limits the top to 2.67.
     - medium
     - The router sits beside the release stage (1-cycle loop), and
       point-to-point links feed lane queues of depth ``INGRESS_DEPTH`` (at
       least 4) that cover the 4-cycle link loop.
     - passed: ``peak`` (at least 3.96 entries a cycle into two slices, 4.000
       at depths 4 and 8 in ``make bench-depth``) and ``full_load``
   * - R3
     - A 2-entry verdict skid buffer with a 3-cycle loop gives 2.67 verdict
       words a cycle.
     - medium
     - A 4-entry verdict FIFO returns credits to the reorder buffer.
     - passed: ``backpressure`` and ``full_load`` (R19 gives the rate that
       is left)
   * - R4
     - Entries looked up before a slot-map drain kept the old map. After a
       swap of groups 0 and 8 an entry for slot 0x805 overwrote the state of
       slot 0x005.
     - medium
     - The map is looked up at release, and the map changes only through a
       commit that drains the pool, release, router and slices first (see
       R16).
     - passed: ``csr`` (swap of groups 0 and 8 under a held verdict port,
       every verdict checked against the bench's slot model)
   * - R5
     - A slot last written at T judges an entry at T + 2^31 + 1 late, and
       every later entry too, until the timestamp passes T + 2^32. The 24-bit
       quote ID has the same fault.
     - high
     - A 2^30 release window, a paced scrub through the compare-and-swap
       stage, and the quote-ID rule (see R17).
     - passed: ``wrap``, and the slice-pipeline Murphi model (no error, as
       *Carnotite-QSA model checks* records)
   * - R6
     - Same fault as R1, found from the idle-latency case.
     - high
     - Merged with R1.
     - passed, as R1
   * - R7
     - A slot-map write stalled behind a held verdict port, ``reg_rst_n``
       pulsed, and the next request took the old access's acknowledge, so
       its own write was lost.
     - medium
     - The core captures address and data at acceptance, finishes an access
       whose request fell without acknowledging it, and treats the next
       rising request as new.
     - passed: ``reg_reset`` (access in the first ``reg_clk`` cycle after
       reset, verdict port held). R20 covers a reset in the last cycles of an
       access.
   * - R8
     - BIST started in mid-traffic failed a good SRAM on a buffered write,
       and BIST stopped early left words at all ones that were then judged
       as state.
     - medium
     - ``test_bist_run`` is synchronized, its rise drains the block with
       ready low, and its fall runs the init sweep.
     - passed: ``bist`` (started in mid-traffic, stopped early and withdrawn
       during the drain, each followed by checked traffic)
   * - R9
     - A one-cycle core reset reached a sleeping slice in the cycle before
       its forced enable, so the slice missed it.
     - low
     - The synchronized core reset lasts at least 4 cycles, and each slice's
       reset is registered behind its enable force.
     - passed: ``core_reset`` (one-cycle pulse while slices sleep)
   * - R10
     - One bump per 5,000 um2 per rail and about 1 W/mm2 of SRAM power in the
       slices left too little of a 1.8% top IR share.
     - high
     - The split is 2.0% top and 0.4% slice (3.0% at 1.25 times full load),
       bumps are fed over their footprint on wide M9 and M8 straps, and a
       top-grid IR run sets the strap widths before the floorplan is frozen.
     - passed: the top-grid IR run on the floorplanned top (1.76%), then the
       IR check of the top-9 sign-off (1.19%) and of slice-7 (0.18%), and of
       the release build (top-14 1.18%, slice-9 0.18%; 1.69% summed at 1.25
       times full load). All are estimates on the SRAM's typical-only model.
   * - R11
     - A router queue written from any of four release lanes costs about
       12,800 cells, and the reorder buffer about 10,500, twice their budget.
     - medium
     - The reorder buffer is banked by ticket mod 4. The router keeps one
       three-place queue per slice lane whose head register is also the link
       to the slice, so it needs neither age state nor link registers. With
       the places of R18 it is estimated at about 15,500 cells, and the top
       at about 39,500.
     - passed: the cell count by unit at the first synthesis (top-5 and
       slice-6) and the size check (commit 768e643). The top's own logic came
       to 51,651 cells, well above this row's estimate, so the plan was
       corrected to 52,000 cells.
   * - R12
     - Same fault as R2, found from the budgets.
     - medium
     - Merged with R2. The FIFO-occupancy to release path is on the list of
       longest paths.
     - passed: the routed top-9 missed setup by 66.2 ps; with R19's return
       lane registers the released top of run top-14 meets setup by +12.4 ps
       at SS in sign-off and flat timing. The rate passed, as R2.
   * - R13
     - At one entry per 8 cycles a slice's root gate is open about half to
       two thirds of the time, so slices do not sleep at quarter load.
     - low
     - The quarter-load budget assumes the root gate open about 60% of the
       time and limits each slice's ungated tree to 2.5% of full-load
       standard-cell power.
     - open: quarter-load power is 40.3% of full load on the released top of
       run top-14 (``make power-final``; top-9 44.3%, top-13 40.5%) after the
       per-entry clocking of R22 to R24, and is listed as a miss after three
       attempts.
   * - R14
     - After a long idle period or a core reset the newest timestamp stands
       still, so live entries are judged late once real time has moved on by
       the window.
     - high
     - ``newest_valid`` is cleared by a core reset and set by the first
       release, and while it is set ``newest_ts`` grows by ``TS_RATE`` every
       1,024 cycles. The scrub therefore keeps clearing stale state during
       idle. ``TS_RATE`` = 0 brings the fault back, and the specification
       says so.
     - passed: ``wrap`` (timer over a long idle at a large ``TS_RATE``, and
       the idle clear), ``core_reset`` and ``idle``. The lag at the reset
       ``TS_RATE`` is open (see Open points).
   * - R15
     - The merge sorted only the heads present in one cycle, so entries that
       arrived a cycle apart left out of timestamp order.
     - high
     - A 16-slot merge pool with an order matrix ranks every waiting entry.
       A released entry is never newer than an entry that was taken at least
       two cycles before and still waits.
     - passed: ``full_load`` (the merge rule is checked on every verdict),
       ``same_slot``, and the reference model's self-test (28 checks)
   * - R16
     - A slot-map change made a group compare against another group's state,
       and single-entry writes left the map briefly not a permutation.
     - high
     - Writes go to a shadow map. A commit drains the block, switches the
       whole map at once and clears the rows of every moved group, so a moved
       group starts as never written.
     - passed: ``csr``, and the message-flow Murphi model (no error)
   * - R17
     - The scrub cleared words whose timestamp trailed ``epoch`` by 4 epochs,
       which is still inside the window, so duplicates were accepted.
     - high
     - A word is cleared when d = (epoch - word.ts[31:28]) mod 16 is in 5..14.
       d = 5 proves an age above 2^30, and excluding 15 protects a word that
       is newer than a lagging ``epoch``.
     - passed: ``wrap``, the reference model's self-test (distances 4, 5, 14
       and 15) and the slice-pipeline Murphi model
   * - R18
     - With one-entry router slots and random slots, a batch covers 3.64 of
       16 slice lanes on average, about 4.5% of batches need a second cycle,
       and full load reaches only 3.83 entries a cycle.
     - medium
     - Each slice lane has a three-place queue, written by the release lanes
       of one cycle in lane order, whose head drives the lane. Two places
       would still stall in about 2.4% of batches (about 3.95 entries a
       cycle). With three the estimate is about 3.99 entries a cycle.
     - passed: ``full_load`` (3.978 entries a cycle at seed 1, and router
       room cuts the release prefix in at most 4 of 2,000 cycles at seeds 1,
       2, 14 and 27 in a review build) and ``peak``. The rate that other seeds leave below the goal is
       R19.
   * - R19
     - The return lane registers make the uncontended ticket lifetime 9
       cycles. At full load every ticket is then in use (the fewest free is
       0), the mean reuse distance sits at 48/4 = 12 cycles (at most 16 at
       the seeds probed), and the rate depends on how often a verdict word
       leaves with fewer than four lanes. ``full_load`` gives 3.945 entries a cycle at seed 14 and
       3.958 at seed 27, against the specification's 3.96. Over seeds 1 to 30
       the lowest is 3.945 and the mean 3.976, the same two seeds miss at
       depths 4 and 8, and the lowest 200-cycle window is 3.785. Without the
       registers (a trial copy) the same seeds give 3.977 lowest and 3.990 on
       average. Sign-off's bench runs seed 1 (3.978) and ``make bench-depth``
       seeds 1 to 3, so neither sees the miss.
     - medium
     - The release stage counts the tickets that the reorder buffer retires
       in a cycle as free in that same cycle, which brings the uncontended
       lifetime back to 8 cycles with every return lane still registered.
       The retiring entry is read at the edge where the new release is
       registered, and the release writes it one edge later. Two other
       trials fell short in trial copies. Leaving the near slices' returns
       (2, 4 and 5) unregistered gave 3.962 lowest, too little and not
       timed. Holding back partial verdict words in the reorder buffer
       lowered the mean (3.971), because the tickets stay owned longer.
       The new path from the buffer's head flags through the retire count
       into the release decision and the merge pool must be timed at the
       next placement.
     - passed: ``make bench-seeds`` (3.977 lowest at seed 19, 3.990 mean,
       seeds 14 and 27 at 3.985 and 3.981), ``make bench-depth`` (3.989 to
       3.994 at depths 4 and 8, ``idle_latency`` 11) and the sign-off bench
       (3.989 at seed 1). Sign-off's bench alone would not notice the
       change undone (3.978 at seed 1 passes), but ``make bench-seeds``
       would (seeds 14 and 27). Open for setup: no placed run of the change. The
       earlier figures come from ``full_load`` at seeds 1 to 30 on commit
       831e83a and from review builds.
   * - R20
     - The synchronized reg reset clears the port's flops only at the fourth
       ``reg_clk`` edge after ``reg_rst_n`` falls, so an access that the core
       finishes before then is still acknowledged. A ``TS_RATE`` write raised
       one to three ``reg_clk`` cycles before ``reg_rst_n`` falls gets
       ``csr_ack`` at the third, second or first edge after the fall, held
       until the fourth, also when the host drops ``csr_req`` with the reset,
       and the write takes effect. The interface says that ``csr_ack`` never
       rises during a reg reset and that such an access finishes without an
       acknowledge. The reset synchronizer's latency is older than the port's
       capture change.
     - low
     - No RTL change, since the port's flops have only a synchronous reset.
       *Carnotite-QSA interface*, section *Resets*, now gives the reg side
       the same latency as the core side: ``csr_ack`` can still rise up to the
       third ``reg_clk`` edge after ``reg_rst_n`` falls, also for a request
       dropped with the reset, and it is low from the fourth. The bench's
       check on ``csr_ack`` during a reg reset allows exactly those edges.
     - passed: ``reg_reset``, which sweeps a reg reset over the first 13
       ``reg_clk`` cycles of a ``SHADOW_MAP`` write with the request held and
       with it dropped, reads the write back each time and checks ``csr_ack``
       and ``csr_rdata`` at every edge of every reg reset. 6 of its 26 writes
       are acknowledged during the reset (seed 1). A copy of the RTL with the
       port's reset one ``reg_clk`` edge later fails it.
   * - R21
     - A ``TS_RATE`` write meets a one-cycle ``core_rst_n`` pulse d core
       cycles after its request. For d up to 22 the write waits out the
       reset and is carried out. For d from 23 to 33 the core has written
       ``TS_RATE`` and raised its response before the reset acts, the port
       acknowledges the write about 34 cycles after the request, and
       ``TS_RATE`` reads back 1200. The host sees an acknowledge after the
       reset fell, for a write that the reset has cleared. The interface
       gives the outcome only for a request raised during a core reset.
     - low
     - No RTL change. *Carnotite-QSA interface*, section *A register request
       during either reset*, now states that an access the core has taken
       when ``core_rst_n`` falls is either acknowledged with its effect
       cleared by the reset, or taken again and carried out after the reset,
       and that the host rewrites its registers after any core reset.
     - passed: ``core_reset``, which sweeps a one-cycle ``core_rst_n`` pulse
       from 0 to 59 core cycles after a ``TS_RATE`` write is raised. The
       write is carried out after the reset for d up to 9, acknowledged
       after the reset with ``TS_RATE`` at 1200 for d from 10 to 30, and
       acknowledged before the reset and then cleared from d = 31 (seed 1,
       with the core's 31-cycle wait after a core reset).
       The run fails if an acknowledged write survives the reset or
       ``TS_RATE`` reads any other value, and RTL copies with either fault
       fail it.
   * - R22
     - With the per-entry clocking, ``busy`` is ignored in the cycle after a
       slice's outstanding count reaches zero. If ``scrub_req`` reaches a
       sleeping slice in cycle 6 or 7 of an isolated entry (edges as in the
       latency table), its banks are still scrubbing when the count empties
       at edge 8, so the root gate skips edge 10 and opens again for edge 11,
       and the slice holds its scrub for that cycle. The outcome is right:
       in a review build that times entries against the scrub tick, the hold
       happens twice, every bank reads every scrub it takes, no entry or
       scrub reaches a slice on a closed edge, and every verdict matches the
       bench's model. No bench run reaches the hold.
     - low
     - No RTL change. A bench case should place an isolated entry's return
       on the scrub tick for a sleeping slice. Two scrub periods (about 2,100
       cycles) are enough.
     - passed: ``idle_latency``, which finds the scrub tick from the ports
       (``newest_ts`` steps on it) and sends one isolated entry to each
       sleeping slice so that the next tick lands at edges 2 to 9 of them.
       Two slices take it at edge 7 or 8 (cycles 6 and 7 above). The run
       counts them and fails with none, and checks their latency, that every
       bank's scrub cleared its stale word and that the following tick comes
       where predicted. A monitor in a review build saw slices 5 and 6 hold
       with their scrub pending (seed 1). On the merged RTL the same monitor
       also finds a slice held while busy with a scrub pending in
       ``full_load``, ``quarter_load``, ``csr``, ``reg_reset``, ``wrap`` and
       ``backpressure``, and held without one in ``peak`` and ``core_reset``
       (seed 1), so the statement that no run reaches the hold held only for
       the review build on the unmerged change.
   * - R23
     - The per-entry clocking puts slice outputs in front of new clock-gate
       enables. Each router queue's gate loads on its lane's credit, and the
       outstanding count's gate and the flop that marks an emptied count take
       the slice's return valid. On top-9 the return from slice 7 crossed
       393 ps of wire, and a gate enable must settle earlier than a flop's
       data. These paths are not timed, since the change has no placed run.
     - low
     - Time the change at its first placement. If the return path misses,
       the outstanding count can take the reorder buffer's registered return
       valid, which keeps the gate open one cycle longer. The credit must stay
       unregistered, because its loop has no cycle to spare at depth 4, so a
       miss there means giving up that queue's gate.
     - covered: sign-off's slack check times every gate enable and meets
       setup at SS (+10.6 ps) and hold at FF (+8.7 ps) on the routed top of
       run top-13, and again (+12.4 and +9.8 ps) on the released top of run
       top-14, where flat timing finds no miss into or out of a slice
   * - R24
     - The per-entry clocking is written on commit 768e643, before the return
       lane registers and the port's capture. Its specification text rewrites
       the latency paragraph as it stood there (9 planned and 10 measured
       cycles, where the main line now has 10 and 11), so it does not merge
       without a conflict, and its run record quotes 3.989 entries a cycle
       and 10 cycles of latency, both measured without the return lane
       registers. Applied to commit 831e83a, its RTL merges without a
       conflict, the 12 runs pass at seed 1, ``idle_latency`` measures 11 and
       ``full_load`` 3.978, and seeds 1 to 30 give the same lowest rate as
       without it (3.945), so it does not change R19.
     - low
     - Rebase the change on the main line, keep the current latency and
       lifetime sections, and repeat its bench and power figures on the
       merged RTL.
     - open: the merged change has no run of its own yet. The figures come
       from a review build.
   * - R25
     - No fault found. Verdict words of one to four lanes pass the reorder
       buffer and the verdict FIFO as at the parent. The buffer writes lanes 1
       to 3 of ``verdict_word`` only to take a verdict into them or to clear
       one, and ``lane_filled``, which resets to ones, marks the lanes that may
       still hold one. The first word after any reset therefore writes all four
       lanes, although ``verdict_word`` has no reset. The FIFO stores a lane
       only when its code is non-zero and reads a lane outside the stored mask
       as zeros. For example, with ``vrd_ready`` low, words of 4, 1 and 2 lanes
       wait in the store. When the 1-lane word reaches the head, its lanes 1 to
       3 load zeros because the head had verdicts there, and when the 2-lane
       word follows, lane 1 loads and lanes 2 and 3 keep their zeros. This
       rests on two properties that the parent already has: every lane that
       the buffer takes has a code from 1 to 5, and every lane that it leaves
       empty is all zeros.
     - none
     - No change needed.
     - passed: the lock-step comparison of every output port in every cycle
       found no difference, under the 12 bench runs at seeds 1 to 5
       (1,354,466 ``core_clk`` and 159,269 ``reg_clk`` cycles, all 60 runs
       with BENCH PASS) and under the review's directed testbench at 8 seeds
       (2,773,489 and 326,156 cycles). Each seed sends all 256 orders of four
       words of 1 to 4 lanes with three of them waiting in the store (515
       stored sequences of 4, 1 and 2 lanes in all), and the first words after
       392 resets carried 1, 2, 3 and 4 lanes 144, 114, 61 and 73 times. The
       FIFO is proved equal to the parent's by k-induction for any input that
       keeps the two properties and never overflows the store. The buffer's
       verdict word and return valids are proved equal for equal ``take`` and
       lane words. The whole buffer with its 48 entries is checked only to 3
       cycles from reset, because its induction did not finish in 40 minutes.
       A planted fault in either unit fails the comparison. Review build.
   * - R26
     - No fault found. ``CNT_RELEASED``, ``CNT_EXPIRED``, ``CNT_DISABLED`` and
       ``CNT_VERDICTS`` hold the parent's 32-bit value in every cycle, so a
       read that the core samples in the cycle in which a counter updates
       returns what it returned before. The low four bits load only on a count
       and bits 31 to 4 only on the carry, and a count of at most 4 carries at
       most one. For example, at low bits 14 an increment of 4 gives 18, so the
       low part loads 2 and the high part adds one.
     - none
     - No change needed.
     - passed: the three release counters and ``cnt_verdicts`` are proved
       equal to the parent's in every cycle after reset by k-induction with
       free inputs. The directed testbench sweeps a counter read over a
       release of four entries at low bits 13, 14 and 15, and over 8 seeds the
       core sampled the read in the very cycle of that carry 14, 9 and 9 times
       for ``CNT_RELEASED``, 10, 9 and 6 for ``CNT_EXPIRED``, 5, 3 and 14 for
       ``CNT_DISABLED`` and 8, 6 and 6 for ``CNT_VERDICTS``, with no difference
       in ``csr_rdata``. Review build.
   * - R27
     - No fault found. After a core reset in mid-traffic every changed
       register holds what the parent's holds. From the first cycle after the
       synchronized reset the counters, ``route_count``, ``newest_ts``,
       ``newest_valid``, ``return_valid``, ``vrd_valid`` and ``vrd_data`` are
       zero, ``lane_filled`` is all ones and the FIFO's store is empty.
       ``verdict_word`` and the stored words keep their contents as in the
       parent, and so do the new lane masks of the store, but no stored word is
       read before it is written again. A reg reset changes none of these
       registers, since all of them are in the core domain.
     - none
     - No change needed.
     - passed: the lock-step comparison in ``core_reset`` and ``reg_reset``
       (seeds 1 to 5) and in the directed testbench. Its 384 core resets (1 to
       6 cycles at the pin) all fall with counters mid-count, 277 of them with
       words in the store, 338 with the verdict port held and 64 with route
       counts set, and each is followed by a counter read raised in the first
       ``reg_clk`` cycle after the pin rises. Its 192 reg resets fall during
       counter reads under traffic. A monitor checks the reset values in the
       first cycle after every core reset. Review build.
   * - R28
     - No fault found. A slice's eight ``route_count`` bits load when one of
       them is set or when a valid pool lane names the slice. They change only
       through ``release_lane``, which the pool's ``lane_clear`` allows, and
       the merge pool raises ``lane_clear`` only on a lane whose
       ``lane_valid`` is high. The count and the enable take the slice from the
       same ``lane_slice``, so no cycle exists in which a count would change
       while its enable is off. The enable rests on that property of the pool.
       Without it the proof fails in the first cycle after reset, on a clear
       lane that is not valid.
     - none
     - No change needed, because the pool derives both flags from its
       population count. A later change to the pool's lane flags must keep
       every clear lane valid.
     - passed: proved by k-induction on the release stage, which is also
       proved equal to the parent's in every output and register, given that
       property of the pool. A monitor in the lock-step build checks every
       slice in every cycle of the runs of R25 and found no such cycle. A
       planted fault that drops the set bits from the enable fails the
       comparison. Review build.
   * - R29
     - The bench passes on the change, but its runs do not reach some of the
       cases in which the change could fail. No core reset in ``core_reset``
       finds a word in the verdict FIFO's store (0 of 62 at seed 1), and in no
       run at seeds 1 to 5 does the core sample a counter read in the cycle of
       a carry out of the low bits. Planted faults show the effect at seed 1.
       A ``lane_filled`` that resets to zeros fails only ``core_reset``, a
       ``CNT_DISABLED`` that loses its carry whenever four entries are
       disabled in one cycle fails only ``backpressure``, and FIFO head lanes
       that ignore the present lane's flag fail 11 of the 12 runs.
     - low
     - Add to the bench a core reset with the verdict port held and three
       words in the store, followed by words of fewer lanes, and counter reads
       swept over a release of four entries at low bits 13 to 15, as the
       review's directed testbench does.
     - passed: ``make directed`` (``tests/directed``), a self-checking
       directed test of the top's RTL with its own reference model, passes
       at seeds 1 to 8 and runs in CI. Each seed makes 32 core resets with
       the verdict port held and three words in the store, whose first
       words carry 1, 2, 3 and 4 lanes 8 times each (24 of them fewer lanes
       than the last word before the reset), and samples each of the four
       counters in the cycle of a carry at low bits 13, 14 and 15 three
       times, every verdict word and counter value checked against the
       model. ``make directed-mutants`` plants the three faults above, a
       ``CNT_RELEASED`` whose bits 31 to 4 ignore the carry and a route-count
       enable without its set bits, with the RTL's assertions off, and the
       test fails on each at all 8 seeds. The bench itself still lacks these
       cases and gets them when it is next changed. The test predicts how
       verdicts group into words, which rests on every slice having the same
       latency, so a legal change of slice timing would also fail it.
   * - R30
     - The change is timed only at the clock tree of run top-15, which has its
       RTL with the tree scripts of commit 3a9f4d3 and placement parasitics.
       There the worst setup endpoints are the newly gated
       ``u_dispatch.route_count[45]``, ``[46]`` and ``[8]``, at +0.7 to +1.3 ps
       against the 30 ps that repair aims at, where top-15a, with the parent's
       RTL and the release 1.0 tree scripts, had +20.6 ps at worst. The two
       runs differ in both RTL and tree, so the share of each is not known.
       The change also puts ``take[1]`` to ``take[3]``, the end of the reorder
       buffer's release count, and the FIFO's lane flags behind ``vrd_ready``
       in front of new gate enables, which must settle before the gate's clock
       edge. No top with this RTL is routed.
     - medium
     - Build the RTL of commit 3c7bc3e with top-15a's tree scripts to separate
       the two causes, and time every new enable at the next routed top. If
       the route counts stay critical, their gate can be given up alone, since
       no other gate of the change sits on the release decision.
     - passed on the routed top of run top-17 (release 1.1 build, commit
       5eaeed0), which carries this RTL: sign-off's worst setup endpoints at
       SS are still the gated route counts (``u_dispatch.route_count[47]``
       at +25.8 ps from ``u_dispatch.g_slice[7].u_ctrl.send_enable_flop``,
       then ``[25]``, ``[45]`` and ``[46]`` at +27.8 to +31.3 ps), and the
       worst new gate enable is ``_107971_/ENA`` at +37.0 ps from
       ``u_dispatch.u_pool.valid[12]``, with ``vrd_ready`` to ``_107947_/ENA``
       at +46.8 ps; hold at FF is +12.2 ps in every mode (*Release 1.1
       build*, section *Top*). The split between the RTL's and the tree's
       share was not measured, and the route counts' gate stays the first
       to give up if setup is short in a later layout.

Open points
===========

These weaknesses were found by reasoning while the specification was
written. They are not yet covered by any run.

* The newest-timestamp timer runs slow by design, and its lag grows during
  idle (0.39% with the reset ``TS_RATE`` and nanosecond timestamps). The
  release stage clears ``newest_valid`` once the timer alone has moved the
  newest timestamp by 2^31 units, which bounds the lag, but no bench run
  lasts long enough to reach that point at a realistic ``TS_RATE``. The
  ``wrap`` run covers the long idle at a large ``TS_RATE`` only.
* A commit waits for the verdict port when it is held long enough for the
  tickets to run out, because entries still in the pool cannot be released.
  R7's fault is fixed by the handshake rules, but a held verdict port can
  still hold a commit, and with it the register port.
* The quote-ID rule has to hold over 1.5 windows rather than one, because a
  stored word can be compared until it is scrubbed.

Mutants that no port shows
--------------------------

At commit 694aaa3 the top's mutants check catches 28 of 30 mutants over all
modules and 19 of 20 in control logic. Three survive there. Mutant 15 changes
what the ports show, and the bench of commit 83725d3 catches it. With both
benches merged (commit c949792 and the ``wrap`` checks), 29 of 30 are caught
and only mutant 18 survives, because no behavior in the specification was
found by which a test could tell it from the design.

* Mutant 18 inverts ``test_mode`` at the test enable of slice 1's root clock
  gate, so in functional mode that gate is always open and the slice sees
  every edge. Every input that the slice acts on arrives while its enable is
  high, and ``busy`` covers every slice output, so no verdict, credit or
  counter changes. What changes is the slice's clock power and the cycles in
  which the design's gate holds a slice that still has work (*Carnotite-QSA
  block specification*, section *Slice clock enable*). With the gate open the
  slice finishes that work a cycle sooner, so ``busy`` and then the enable
  flop fall one or two cycles earlier. The specification allows that, since
  it keeps the enable high only while the slice has work, and fixes the exact
  window only for an isolated entry, which the mutant leaves as it is. A
  review build with every root gate open gave the same output as the design
  in the ``idle_latency``, ``quarter_load``, ``same_slot``, ``csr`` and
  ``peak`` runs, and the same enable flops in ``idle_latency``, with earlier
  falls in up to three places in each of the others. Only power would show
  this mutant.
* Mutant 103 resets the scrub timer's count to 32 instead of 0, so the first
  scrub tick after a core reset comes 32 cycles early, and the later ticks keep
  their 1,024-cycle spacing. The specification gave the spacing of the ticks
  but not their phase after a reset. It now gives the phase (*Carnotite-QSA
  block specification*, section *Scrub rule*), and ``idle_latency``, which
  finds the tick at the ports, catches the mutant.

The slice is tested where it stands, by the same bench at ``dut.u_slice_0``,
and its mutants check puts each mutant into all eight slices. On the slice
RTL and bench of commit 102d670, which stay the same up to commit 4be9170,
that check catches 27 of 30 mutants over all modules and 19 of 20 in control
logic, and four survive. Mutants 17, 19 and 30 change what the ports
show, and the bench of commit 34482ed catches them, so the check there
catches 30 of 30 and 19 of 20. The draw on the RTL with the banks' scrub
request count (commit 5c7e256) numbers the return-lane mutant 103, and with
the ``bist`` run of commit 803c6fc mutant 30 survived. The ``bist`` run of
release 1.2 catches it, so the check again catches 30 of 30 and 19 of 20.
Mutant 103 survives, because the specification leaves open the only pins on
which it differs.

* Mutant 17 drops the compare stage (``cas_valid`` and ``result_write``) from
  bank 2's share of ``busy``, and mutant 19 drops the write buffer
  (``buffer_valid[0]``) from bank 3's share. While entries flow, other terms
  keep ``busy`` high, so both show only after a scrub that clears a word in
  that bank alone. In a review build the slice's enable, as ``STATUS[15:8]``
  reads it, then skips one edge in the middle of the wake window and passes
  one more at its end (17), or closes one edge early (19). The specification
  has ``busy`` cover the compare stage and the write buffer of every bank
  (*Carnotite-QSA interface*, section *Slice ports*), so the window cannot
  depend on which bank holds the cleared word. ``idle_latency`` now gives
  slices stale words in different banks at 16 scrub ticks and requires equal
  enables for all slices whose scrubs clear a word. In the review build 17
  fails 4 and 19 fails 3 of its 16 reads.
* Mutant 30 lets bank 2 read its scrubs while BIST runs. Its pointer then
  moves once for every tick in BIST, while the other banks count at most
  three requests and read them after the init sweep. With BIST over about
  2.5 ticks both give the same moves. ``bist`` therefore holds
  ``test_bist_run`` high for six ticks in one pass, makes words of every bank
  of slice 5 stale after it, and probes them after each of the next three
  ticks. Every bank must clear one word a tick, the next one each time, at
  the place that the three dropped requests give, and each word after the
  same tick in all four banks. With the mutant, bank 2 clears word 9 at the
  tick at which the others clear word 6.
* Mutant 103 makes each return lane register load in every clocked cycle, so
  in a cycle without a verdict for its lane ``retL_verdict`` goes to zero
  instead of holding the last verdict. The specification defines
  ``retL_verdict`` only together with ``retL_valid`` (*Carnotite-QSA
  interface*, section *Slice ports*). Both readers of these pins, the slice
  counters and the reorder buffer's return lane registers, load only where
  the valid is high, so nothing after them changes. A review build with the
  mutant on both lanes ran all 12 runs at commit 4be9170 and was compared
  with the design in every core cycle. The top's ports (ready, verdict port,
  register port and BIST outputs) and the eight slice enables matched in every
  run, while slice 0's ``ret0_verdict`` and ``ret1_verdict`` differed in
  2,403 (``full_load``) to 150,073 (``wrap``) cycles, and in none in
  ``idle``. Only the value of the verdict pins between verdicts shows this
  mutant, and no test of the ports can judge it.
