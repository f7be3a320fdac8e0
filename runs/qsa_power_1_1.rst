Toward release 1.1: repeatable top builds, hold buffers and quarter-load power
==============================================================================

Release 1.0 (slice-9 and top-14, built at commit 74920f0) missed one target,
quarter-load power at 40.3% of full load against 40%. This record covers the
work after it, in the order it was done: a top build that repeats, the hold
buffers that the clock-tree step inserts, and the power steps. Every figure
below comes from the clock-tree database (``4_cts``) of the run named, with
the top's parasitics estimated from placement and the slices as routed in
slice-9. The release build of this work (top-16, then top-17) is described
at the end.

Runs
----

=========  ================================  ==========================================
Run        Inputs                            Built to
=========  ================================  ==========================================
top-15a    commit ba5f408 (pin order fixed)  clock tree, two builds side by side
top-15b    top-15a's placement, gates moved  clock tree (the tree builder moved them back)
top-15     commit 3c7bc3e RTL, 3a9f4d3's     clock tree (gates moved but not FIRM)
           tree scripts without FIRM
top-15c    commit 3a9f4d3                    clock tree (gates FIRM beside their taps)
top-16     commit a5deb24, clean checkout    detailed route, stopped (see below)
top-17     commit 5eaeed0, top-16 through    routed and signed off as release 1.1
           the tree
=========  ================================  ==========================================

The slice is slice-9 throughout. Its RTL and flow did not change.

A top build that repeats
------------------------

Two clean builds of one commit had given four different first HPWL values
at global placement (top-13, an earlier rebuild, top-14 and a third clean
build). Commit 9ca7e28 was built twice side by side at 8 threads and each
stage's database compared as DEF. Synthesis gave identical netlists, and the
first difference was already in the floorplan: 293 pin positions on the
notch edges and the south edge. ``flow/qsa_top/pins.tcl`` sorted the objects
that ``get_ports`` returns, and an object's string is its address, so the
pins of each interface came out in a different order in every run. The
cause was in the project's own script and not in a tool.

With the port names sorted (commit ba5f408) the two builds of top-15a gave
identical DEF at every stage from ``2_1_floorplan`` to ``3_place``::

    [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00007645 HPWL: 1122615276   (both builds)
    [INFO DPL-0022] HPWL after           745273.2 u                                   (both builds)
    COMPONENTS 71296 ;                                                                 (both builds)

The clock-tree step then differs between them only by the tree scripts that
each was given. The slice already repeated bit for bit.

Hold buffers
------------

``make hold-buffers`` counts the buffers that repair named ``hold*`` in a
database after the tree and follows each to its start and end points. The
repair's own log line undercounts: its counter falls back whenever it
removes a buffer, so top-14's ``Inserted 7117 hold buffers`` are 10,225 in
its database, and the 1,581 of the third clean build are no better a count.
By database, every top built so far carries about ten thousand.

==========================  =======  =======  =======  =======
Class                       top-14   top-15a  top-15b  top-15
==========================  =======  =======  =======  =======
Scan links                  7,281    7,313    7,325    7,165
From input ports            2,582    2,762    2,364    2,311
Register to register        362      404      561      301
Into or out of a slice      0        0        0        1
Total                       10,225   10,479   10,250   9,778
==========================  =======  =======  =======  =======

Scan links are the bulk, and their clock offset is 0 to 20 ps for 5,555 of
the 7,165 on top-15, so they do not come from skew. A link from one flop's
``QN`` to the next flop's ``SI`` has 10 to 16 ps of hold slack at FF, and the
flow's 20 ps hold margin puts one buffer on nearly every link. Run top-12
showed that the margin is needed (repaired to 10 ps, it routed to -2.3 ps at
FF), and on top-14's routed database the flow's own timing reads -15.1 ps on
one scan link (``u_reorder_buffer.metadata[2][208]/SI``), so the links are
no place to take it back. Sign-off of the routed top-17 (release 1.1 build)
confirms it: its worst hold at FF is a scan link, ``rob_word[47]/SI`` at
+12.2 ps, 5 of its 8 worst hold endpoints are scan links, and 137 of the
9,021 links read under 20 ps (6 under 16 ps) after being repaired to 20 ps
at the clock tree, so a link loses up to 8 ps between the tree and sign-off.

Input port paths count from the reference register that the port budgets
name, with its early clock and no common-path credit, so 5% of derate on
each side of a 520 ps tree stands between the two registers even when both
sit behind one gate. In top-14 the reference ``u_dispatch.entry_qid[29]`` and
``u_dispatch.entry_slot[43]`` were 96.4 ps apart at SS, of which 29.7 ps is
real skew and the rest derate. Of the real part, 9.6 ps came from the gate
balance and 36 ps from a BUFx4 that the long-net split hung below one tree
buffer, which put 20 of the gate's 72 flops a level deeper. Top-15 copies
the tree buffer for each part instead, and clocks the ingress gates 20 ps
ahead of the other gates of their tap, which took the input class from
2,762 to 2,311 and the register class from 404 to 301 against top-15a.

Power steps
-----------

The budget in *Carnotite-QSA block specification*, section *The budget*,
asks for four steps beyond the per-entry clocking: gated release counters
and route counts, gated reorder-buffer and register-block counters, verdict
words clocked per 32-bit lane in the reorder buffer and the verdict FIFO,
and a third less in the top's tap-tree buffers. The first three are in the
RTL of commit 3c7bc3e, which leaves 142 of the top's flops ungated instead of
351 (with 34 more gates) and passes the bench as before.

For the tree, each top gate was to stand beside its tap, so that the
always-on tap nets stay short and the long wire to the flops runs behind
the gate. Top-15b and top-15 moved the gates there before the tree, but the
tree builder places the driver of every net that it builds at the centre of
its loads, and so it put each gate back among its flops (gate ``_107566_``:
placed at 251.5, 136.1 um, moved to 244.6, 149.6 beside tap 25, and found
at 276.9, 121.1 after ``clock_tree_synthesis``). The tree therefore did not
change in these runs. With the gates FIRM through the tree builder (commit
3a9f4d3) the gates stay beside their taps through the tree (top-15c, built
from a clean checkout of that commit). Its placement repeated top-15's, with
the same first HPWL (1,122,666,360). The gates of four of its gate taps stand
1 to 7 um from their tap on average and those of a fifth 20 um, where
top-15's stood 33 to 63 um away.

Standard-cell power at the typical corner (mW, both levels):

====================  =========  ============  ======  =============  ==========
Run                   Full load  Quarter load  Idle    Quarter/full   Idle/full
====================  =========  ============  ======  =============  ==========
top-14, routed        35.345     14.254        2.626   40.3%          7.4%
top-15a, tree         35.305     14.329        2.700   40.6%          7.6%
top-15b, tree         35.288     14.313        2.721   40.6%          7.7%
top-15, tree          35.619     14.079        2.376   39.5%          6.7%
top-15c, tree         36.508     14.381        2.368   39.4%          6.5%
====================  =========  ============  ======  =============  ==========

The RTL steps alone (top-15, whose tree is top-15a's in effect) take the
ratio from 40.6% to 39.5% at the same stage, with quarter load 0.25 mW lower
and idle 0.32 mW lower. Full load rose by 0.31 mW, mostly in the top's
internal power, which is not yet broken down. ``power-final`` passes on
this database (idle 6.7%, every SRAM bank within its enable bound), but only
as an estimate at the tree; the routed top-17 reads 39.5% as well, and the
plan's 38% aims at a margin that 39.5% does not give.

Top-15c reads 39.4%, but only because full load rose by 0.89 mW: quarter
load rose by 0.30 mW and idle fell by 0.01 mW against top-15. The always-on
tree did not shrink, the longer gated trees and their 1,206 gate pads cost
power at every load with traffic, and the enables miss setup. The move is
therefore switched off (``QSA_GATE_MOVE_SLACK`` empty), which leaves the
tree of top-15, and the budget's tap-tree step is not achieved this way.

Top-15a against top-14 shows what the stage costs the estimate: the same
design reads 0.3 points higher at the tree with placement parasitics than
routed. The top's tree above its gates is 1.724 mW on top-15a at every
load (tap-tree buffers 1.289, balance pads 0.223, trunk stations 0.107,
taps 0.104).

Timing at the tree, both corners, with placement parasitics (ps)::

    top-15a   worst slack max 20.6   tns max 0.0   worst slack min 5.6
    top-15    worst slack max  0.7   tns max 0.0   worst slack min -2.0
    top-15    worst setup endpoints u_dispatch.route_count[45], [46], [8] (0.7 to 1.3 ps)

    top-15c   worst slack max -34.6  tns max -937.3 worst slack min -5.0
    top-15c   worst setup endpoints _107914_/ENA, _107966_/ENA, _107878_/ENA (-34.6 to -30.5 ps)

Repair did not reach its 30 ps setup margin on top-15, and hold misses by
2.0 ps before routing, so top-15 is not a layout to route as it stands.
With the gates at their taps (top-15c) the worst setup paths are the gates'
enables, as the move's slack threshold expected, and the tap balance aims
566.5 ps instead of 520.1 ps because the gated trees now start at the
corridor. Its hold buffers rise to 11,345 (8,176 on scan links, 2,199 from
input ports, 951 between registers, 19 into or out of a slice), against
top-15's 9,778, since the gated flops' clocks now come through longer trees.

The release build
-----------------

Top-16 is the first release run of this work: ``make signoff`` in a clean
checkout of commit a5deb24, with the gate move off. The slice's RTL and flow
had not changed since release 1.0, so its stages were taken from release
1.0's build of slice-9 rather than rebuilt. Its views came out byte for byte
as before (Liberty at each corner, LEF, netlist, SPEF and GDS). Top-16's
placement is top-15's byte for byte (``2_floorplan.odb`` and ``3_place.odb``
equal, first HPWL 1,122,666,360 in both), so the build repeats across the
commits that changed only the tree and the records.

At its clock tree top-16 reads:

=======================  ==============================================
Figure                   top-16 at the tree
=======================  ==============================================
setup after repair       +31.1 ps (margin 30 ps), worst
                         ``u_dispatch.route_count`` as in top-15
standard-cell power      35.546 mW full, 14.041 mW quarter, 2.394 mW
                         idle (estimate)
quarter/full, idle/full  39.5%, 6.7%
hold buffers             9,287 (7,063 scan links, 1,930 from input ports,
                         293 register to register, 1 into a slice)
=======================  ==============================================

``make hold-buffers`` on top-16 finds 76% of the hold buffers on scan links,
most with a clock offset of 0 to 20 ps, and 21% on the ingress inputs with
an offset of 20 to 40 ps, which is the derate between the reference register
and the port registers. The input class fell from 2,762 (top-15a) to 1,930.

Its global route, with no overflow, kept two long single-load nets of the
south row on M2 and M3, going round the slices, and repair left one path at
-61 ps: ``u_slice_7/test_scan_out[0]`` to the port ``test_scan_out[14]``,
whose wires took 82 ps and 74 ps on two hops of about 150 um. On top-14 the
same route took 47 ps and 33 ps, with one hop on M5 and M6, and met with
+66 ps at global route. A path that is 61 ps short at global route does not
close in detailed routing or in the finish step's Vt swaps, so top-16 was
stopped in detailed routing.

A buffer ECO on the routed database was tried on top-16's global-route
database first. The legalizer moved the new buffers up to 33 um away from the
net's span (the south row leaves room only in the channels and above the
slices) and the path came out worse (-83.5 ps), so it was dropped. The global
router's resistance-aware mode (``ENABLE_RESISTANCE_AWARE``, commit 5eaeed0)
weighs each layer's resistance for the critical nets. On top-16's tree it
starts the global-route repair at -5.7 ps instead of -111 ps, and the repair
ends at +24.8 ps of setup and +20.0 ps of hold, with no overflow and 1,085,505
um of global wire (top-16: 1,087,045 um). The same global route at 3 and at 8
threads gave the same wire length and the same repair figures.

Top-17 is the release build of commit 5eaeed0: top-16's stages through the
clock tree, whose inputs that commit does not change, followed by the
resistance-aware global route, detailed route, finish and views, the sign-off
command at the release bars and the project's own checks.

What is open
------------

- Top-15c, with the gates at their taps, misses setup on the gates' enables
  by up to 34.6 ps at the tree. Either the slack threshold for the move has to
  rise, or the enables need a register near each gate.
- Top-17 was not a single ``make signoff`` from an empty build folder; that
  run was made afterwards at commit 60271aa (runs slice-10 and top-18) and
  rebuilt the same layout (*Release 1.1 build*). The two extra DRC draws and
  the renewed ``runs/signoff.csv`` were made on top-17.
- The scan-link hold buffers stay, for the reason above.
- The slice's delay buffers on its gated clock (0.461 mW at full load on
  slice-9, 55.7% of that at quarter load) were not trimmed.
