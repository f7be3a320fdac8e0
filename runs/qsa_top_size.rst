Top cell count against the size check
=====================================

The top's own logic synthesizes to 51,143 logic cells (run top-3), and the
sign-off size check allows 48,000 (one and a half times the specification's
32,000). The merge pool and the three-deep router queues that answer the
second review are the large units. Three attempts were made to bring the count
under the limit without giving up throughput or function. Each was measured
with the flow's own synthesis of the whole top and counted by
``signoff run signoff/qsa_top.toml --only size``. The bench ran all twelve
runs on each adopted candidate at 1.176 ns.

Attempts
--------

1. Router rewrite (commit 98598c1). Per-release-lane FIFOs with age
   matrices and separate link registers became one three-deep queue per
   slice lane whose head drives the link. The router fell from 19.5k to
   15.5k cells, full load stayed at 3.998 entries a cycle and idle latency
   fell to 9 cycles. Adopted, but the top stayed over the limit.

2. Cheaper router place storage. The place data muxes cost about 16.8k cells
   for 3,408 stored bits. Registered place selects in the release stage
   should let each bit become a plain AND-OR, and storing the inverted word
   should drop the output inverters of the QN-only flops that the dont-use
   list leaves. Each saved 0.6k to 1.5k cells in the router synthesized
   alone, but the whole top came out larger, because the release registers
   already feed the router through their inverted outputs.

3. One shared third place. A queue needs its third place only when a batch
   brings it a third entry (about 1.5% of batches at full load), so each
   queue keeps two places of its own and the third is one register shared
   by a group of queues.

=====================================  ============  ==================  ==============
Variant                                Logic cells   Full load (seeds)   Placed setup
=====================================  ============  ==================  ==============
RTL at top-3 (ef79842)                 51,143        3.988 to 4.000      -58.3 ps (top-3)
RTL at top-5 (213dd19)                 51,651        3.998               -16.2 ps (top-5)
Attempt 2, registered selects          52,044        3.998               not placed
Attempt 2, inverted storage            52,613        not run             not placed
Attempt 3, shared by 2 queues          49,538        3.964 to 3.981      not placed
Attempt 3, shared by 8 queues          48,352        3.971 to 3.980      not placed
Attempt 3, shared by all 16 queues     47,189        3.970 to 3.981      -61.9 ps (top-6)
Router places two deep                 45,443        3.948 to 3.965      not placed
=====================================  ============  ==================  ==============

Result
------

Synthesis itself moves the count by about 1,000 cells for small unrelated
edits, so the current RTL counts 51,651 at top-5 against 51,143 at top-3.
Only the 16-way shared place meets the size check. It passes all twelve bench
runs, coverage and mutants, but the offer logic of the shared place sits in
the release decision loop (router valid flops, offer, room rule, release
decision), and the placed top lost 45.7 ps of setup against run top-5 on the
same floorplan::

    top-5  3_place  wns max -16.23  tns max -83.21
    top-6  3_place  wns max -61.85  tns max -2688.23

Its throughput margin over the 3.96 goal also shrinks to about 0.01 entries a
cycle. Two faster offer rules (a registered choice, and a choice taken
straight from the valid flops) lost throughput down to 3.956. Two-deep
queues fail the throughput goal under other seeds. Attempt 3 was not adopted,
because timing is a hard target and the placed top has little margin, so the
size check stays open with 51,651 cells (top-5) and is listed in ``signoff/pending``.
The unit figures that guide any later attempt are in the specification
(Sizes and status): the merge pool's comparators take about 3.35k cells, its
16-to-1 lane select about 2.9k and the reorder buffer's 16 return lanes
about 5k.
