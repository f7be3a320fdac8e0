Closure of the top, class by class (top-9 to top-14)
====================================================

Run top-9 was the first full pass of the top: routed to GDS with 954
violations left by the pass cap, setup -66.2 ps, hold -14.1 ps, and sign-off
open on slack, clocks, electrical, routing, drc, lvs, macros, crossings and
size. Run top-12 rebuilds the top from synthesis on the final RTL (commit
a488c40 with the bench of c949792) and the flow of commit c6440af, against
the routed views of slice-8. Slice-8 is the slice rebuilt on the same RTL;
its layout came out the same as slice-7's and it signs off (SIGNOFF PASS, 29
checks). Each section below gives the tool's lines, the cause, the fix and
the figures before and after.

Runs top-10 and top-11 were judged at global route in the session before and
their builds were lost with their machine, top-11 during its first detailed
pass. Their figures stand in ``runs.csv``.

Run top-13 rebuilds the top from synthesis once more, at commit 4be9170 with
the finish step of 6b6b446, against the same slice-8 views. It takes up what
top-12 left open, and the sections below end with its figures. The release
run (``make signoff`` from a clean checkout of commit 74920f0) built the top
once more as run top-14, a layout of its own since global placement does not
repeat between builds; its figures are in the last column and in
``qsa_release.rst``. In short:

==========================================  ======================  ======================  ======================
figure                                      top-12                  top-13                  top-14
==========================================  ======================  ======================  ======================
violations after each detailed pass         38,215, 9,179, 6,262,   29,864, 4,753, 3,112,   30,114, 4,935, 3,176,
                                            274, 0                  45, 5, 5, 0             68, 10, 2, 0
setup at SS / hold at FF (sign-off)         -28.0 / -2.3 ps         +10.6 / +8.7 ps         +12.4 / +9.8 ps
pins over the slew limit                    1                       0 (worst 0.3167 ns)     0
RTL check, registers differing              3,763 of 7,130          0                       0
slice registers against the top mean        -121.1 ps (slice 7)     -14.1 to +6.1 ps        -18.6 to +15.8 ps
skew across top flops (routed, SS)          91.1 ps                 73.1 ps                 77.8 ps
M6.AUX.3 ('M6 may not bend')                79,388                  0                       0
M2 stubs missing from the GDS               0                       10; 0 in top-13b        0
sign-off routing and DRC                    pass / M6.AUX.3         fail (patches dropped   pass
                                                                    by the finish step);
                                                                    both pass in top-13b
==========================================  ======================  ======================  ======================

Routing convergence (routing, drc, lvs)
---------------------------------------

Top-9's detailed route went 54,855, 19,576, 17,497, 2,692 and 954 violations
and was stopped by the pass cap of five. Its M2 to M4 shorts and end-of-line
errors lay in the hub, where the placer had packed the top's cells into the
inner corner at a target density of 0.55, and its M6 errors sat on the
grid's M5-M6 via pads. Since then the flow redraws those pads along each
layer (``flow/qsa_top/pdn_pads.tcl``), places the top at a density of 0.38
with one site of padding on each side of a cell, and routes without a cap on
12 threads (``TOP_ROUTE_CORES``). Global route of top-12 has no overflow, and
no layer over the hub is above a third of its tracks::

    M2   1604864   484477   30.19%   0 / 0 / 0
    M3   2087982   520394   24.92%   0 / 0 / 0
    M4   1564132   374860   23.97%   0 / 0 / 0
    M5   1556338   103332    6.64%   0 / 0 / 0
    M6   1075244   123587   11.49%   0 / 0 / 0

The first detailed pass of top-12 ended with 38,215 violations (top-9:
54,855) and the second with 9,179 (top-9: 19,576). The breakdown after the
second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     71      0     51      0      3      0
    EOL                  0    677      0     97      0     48      0      1      0      1
    Metal Spacing      156    184      0    224      0     65      0     10      0   3090
    Recheck             10    279      0    217      0     37      0      0      0      0
    Short                0    384      9     99      0     24      0      2      0     56
    eolKeepOut           0   2769      0    397      0    206      0      9      0      3

A third of what was left after the second pass is M6 spacing to the grid,
3,089 markers 0.054 um wide, every one at an M7 strap (x = 1.053 um modulo
the 2.7 um strap pitch). The database shows what sits there: between the
redrawn M5-M6 via (M6 pad 0.070 x 0.032 um) and the M6-M7 via (M6 pad 0.054
x 0.032 um) pdngen leaves a square M6 patch of 0.054 x 0.054 um::

    VDD via qsa_via5_6_24_32_1_1_58_66 33445 153588 33515 153672
    VDD wire M6 33453 153603 33507 153657
    VDD via via6_7_544_54_1_1_66_66 33208 153603 33752 153657

At 0.054 um the patch is wider than the 0.033 um from which the M6 spacing
table asks 0.072 um, so it closes the horizontal tracks next to it at each
rail under each strap, as the old pads did. Without the patch the M6 shape is
the union of the two via pads, 0.070 x 0.032 um, the size that the redrawn
pad was given for the layer's minimum area. The next build should remove the
patch in ``pdn_pads.tcl`` and check the grid's vias with the deck.

The router worked round the patches all the same. The third pass ended with
6,262 violations (2,058 of them the M6 spacing above), the fourth with 274
and the fifth with none, 1 hour 41 minutes on 12 threads (28 GB at the
peak), with no antenna violation::

    [INFO DRT-0199]   Number of violations = 6262.
    [INFO DRT-0199]   Number of violations = 274.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

=================================  =====================  =====================
figure                             top-9                  top-12
=================================  =====================  =====================
global route overflow              0                      0
violations after each pass         54,855, 19,576,        38,215, 9,179, 6,262,
                                   17,497, 2,692, 954     274, 0
                                   (capped at five)
signal wire                        842,559 um             935,125 um
=================================  =====================  =====================

Sign-off's routing check passes on top-12, and so does LVS (metal and vias
traced to the cells' pins, as the kit has no LVS deck), so the pending rows
``qsa_top:routing`` and ``qsa_top:lvs`` are gone. The deck (379 of 1,891 windows) fails on one rule alone, 79,388 M6.AUX.3 errors ('M6 may not bend'), most likely at the grid's M6 patch and via pads; that is not yet confirmed.

Top-13 is built with the square patch removed (``pdn_pads.tcl``), which
leaves the union of the two via pads, a 0.070 x 0.032 um rectangle, at each
rail under each strap. The M6 spacing errors after the second pass fell from
3,090 to 74, and the route took seven passes and 1 hour 25 minutes::

    [INFO DRT-0199]   Number of violations = 29864.
    [INFO DRT-0199]   Number of violations = 4753.
    [INFO DRT-0199]   Number of violations = 3112.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The bends that the deck found on top-12 sit exactly where the patch crossed
the pads: the marker corners at x = 176.552 and 176.606 um are the patch's
edges and y = 160.903 and 160.935 um the pad's. Sign-off's LVS check on
top-13 finds 10 wires of the database missing from the GDS, each a 6 nm stub
of M2. The router ended each of those wires with a segment 3 nm long and no
extension, and KLayout, which the flow uses to stream the DEF into the GDS,
ends such a wire at its last point, while the database extends the segment
before it by half the wire's width. Reading with joined paths changed
nothing. The stubs open or short no net (the check's other items pass).

Sign-off's routing check fails on top-13 with 40,909 M2 and 4,256 M3
minimum-area errors and 10,332 corner-spacing errors, and its DRC with
58,784 V1.M2.EN.2 and 7,417 M2 and M3 corner-spacing markers in the hub,
where the router had ended with no violation. Its note gives the cause::

    note: no wire has a patch: extract_parasitics drops them, so write the
    database and the DEF before it

The finish step's ECO extracted the layout in the session that then writes
6_final.odb. It now runs the extraction in a session of its own (commit
af43f94). The same route finished again that way (run top-13b) passes
sign-off's LVS check, with all 10 M2 stubs back in the GDS and no path that
KLayout has to join, so the stubs came from the dropped patches as well, and
the row ``qsa_top:lvs`` is gone. Its routing check passes as well, so
``qsa_top:routing`` is gone. Its DRC check passes as well (``signoff run
signoff/qsa_top.toml --only drc -j 6``, 60 min), so ``qsa_top:drc`` is gone::

    drc: gds/wires   0 wires, vias or pins of the database are missing from the GDS
    drc: gds/cells   0 cells differ between the GDS and the database
    drc: deck        ran 258 rules; 0 markers in the judged rules
    note: the deck ran on 379 of the die's 1891 windows; --seed draws others

M6.AUX.3 appears neither in the 379 windows of top-13 nor in those of
top-13b.

Setup out of the slices into the reorder buffer (slack)
-------------------------------------------------------

Top-9's worst path left slice 7 at 0.662 ns, crossed 393 ps of repeated
wire to the hub and spent 539 ps in the reorder buffer's entry select::

     0.6624 v u_slice_7/ret1_verdict[2] (qsa_slice)
     1.0556 v place23500/Y (BUFx2_ASAP7_75t_L)
     1.5952 ^ u_reorder_buffer.outcome[1][46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -0.0662   slack (VIOLATED)

The reorder buffer now registers its 16 return lanes, so the select starts
from a flop (idle latency 10 to 11 cycles). The added cycle made the
uncontended ticket lifetime 9 of the 12 cycles that 48 tickets allow at four
a cycle, and ``full_load`` fell below 3.96 on 2 of 30 seeds (3.945 at seed
14). The release stage now counts the tickets that retire in a cycle as free
in that cycle, which gives the cycle back (lifetime 8). The cost is a longer
path from the buffer's head flags through the retire count into the release
decision, and it is the one that the tree stage of top-12 started from::

    0  ... WNS -223.968  ... 218 endpoints  epoch[3]$_DFF_P_/D
    final  WNS   +0.047  ...   0 endpoints

On the routed top-12 the slice-7 path is gone from the list. What misses is
the merge pool's release into the route registers, 28.0 ps at SS on 33
endpoints, and one hold endpoint at FF by 2.3 ps. The flow met both at
global route (+0.6 and +10.0 ps), so routing cost 28 ps here, where the note
on this kit expected a gain. Flat timing gives the same two figures to the
tenth of a picosecond, so the disagreement between flat timing and sign-off
that top-9 showed (-24.0 against -14.1 ps of hold) does not appear on
top-12. Its cause on top-9 was not found::

    fail setup/func/SS: -0.027997 ns, u_dispatch.u_pool.valid[12]$_DFF_P_/QN
         to u_dispatch.route_entry[278]$_DFF_P_/D; 33 of 19546 endpoints miss
    fail hold/func/FF: -0.002343 ns, clear_rows[30]$_DFF_P_/QN to clear_req[7]$_DFF_P_/D

===============================  ==========================  ==========================
figure                           top-9                       top-12
===============================  ==========================  ==========================
setup at SS                      -66.2 ps, 87 endpoints      -28.0 ps, 33 endpoints
setup TNS                        -1.207 ns                   -0.356 ns
hold                             -14.1 ps, 2 to 3 endpoints  -2.3 ps, 1 endpoint (FF)
flat timing, setup / hold        -72.4 / -24.0 ps            -28.0 / -2.3 ps
===============================  ==========================  ==========================

Top-13 keeps 30 ps of setup and 20 ps of hold back in repair after the tree
and at global route, and met both there (+29.6 and +20.0 ps). After routing
the flow read +1.0 ps of setup, and the finish step repairs what is short of
10 ps in place (``final_eco.tcl``): it swaps the logic cells of each such path
to SLVT, which changes no footprint, pin or wire. ``repair_timing`` could not
be used for that on a routed database. It hands the nets of every changed
cell to the global router, which deleted the detailed wires of 246 nets when
it was tried on top-12's database, and the script now stops if any routed
net loses its wires. On top-12's database the swaps took sign-off's setup
from -28.0 to +12.4 ps, and on top-13 79 swaps took the flow's from +1.0 to
+10.6 ps::

    final_eco: round 0, 8 paths below 10 ps, 79 cells swapped
    final_eco: 0 drivers over the slew limit swapped to SLVT
    pass setup/func/SS: 0.010571 ns, u_dispatch.u_pool.valid[4]$_DFF_P_/QN
         to u_dispatch.route_entry[118]$_DFF_P_/D
    pass hold/func/FF: 0.00866 ns, u_dispatch.route_entry[80]$_DFF_P_/QN
         to u_dispatch.u_pool.row[9][1]$_DFF_P_/SI

Flat timing (``make flat-timing``) gives +10.6 ps of setup at SS and +8.2 ps
of hold at FF, and nothing into or out of a slice comes within 18 ps. The
rows ``qsa_top:slack`` and ``flat_timing`` are gone.

Clock tree (clocks and the skew target)
---------------------------------------

Top-9's skew across the top's flops (164.4 ps against 150) came from flops
alone on a clock gate's output, a leaf level ahead of the rest, and its clock
slew (77.7 ps at TT against 60) from long leaf nets of one gate. Top-11, with
long leaf nets split and lone gated flops padded to the mean of all top
flops, still had 169.8 ps at global route. On the final RTL's placement two
causes remained. A gate's flops were padded up to the global mean, and the
tap balance then moved the whole tap, so a padded gate stayed early against
its own tap (``vrd_valid``, alone on its gate, 26 ps ahead of its tap). And
the tree builder had hung a dummy load on a 141 um leaf net of four
``clear_rows`` flops, so the split took it for a branch and left it whole
(100.4 ps of slew at TT). The tree stage now pads each gate's flops to the
latest gate of the same tap and counts a cell with an unconnected output as a
leaf load.

=======================================  ==============  ==============  ==============
SS, tree stage before repair             main's tree     pad per tap     both fixes
=======================================  ==============  ==============  ==============
skew across top flops (at most 150)      116.2 ps        83.3 ps         108.3 ps
clock slew at TT (at most 60)            100.4 ps        100.4 ps        51.0 ps
``vrd_valid`` from the port's mean       65.7 ps         (not run)       5.6 ps
balance pads below gates                 239             737             728
=======================================  ==============  ==============  ==============

These come from a placement with early slice views (written before the
slice's tree), so their insertion and slice offsets are not meaningful. On
top-12's global route with slice-8's routed views the clock check gives::

    core_clk top flops  min 528.6  mean 568.2  max 635.4  skew 106.8 ps
    u_slice_7  registers 472.9 (449.5 to 496.3)  from the top mean  -95.3 ps
    PASS core_clk_skew      106.8 ps across top flops, at most 150
    PASS core_clk_insertion 635.4 ps at the latest sink, at most 700

On the routed top-12 sign-off's clocks check passes (clock slew 58.2 ps at
TT, port skew 56.0 ps), so its pending row is gone. The project's clock check
gives 91.1 ps of skew across the top's flops and 575.1 ps of insertion, both
within their targets, but slice 7's registers now sit 121.1 ps before the top
flops' mean against 100 ps (-95.3 ps at global route). Slice 7's clock pin is
the earliest of the eight (251.0 ps at global route against 281 to 328 ps).
With the routed parasitics the top flops' mean came 41.5 ps earlier (568.2
to 526.7 ps) and slice 7's registers 67.3 ps earlier (472.9 to 405.6 ps).
That stays listed as ``top_clock_slices``.

Slices 0, 3 and 7, the ones at the ends of the trunk, were wired straight to
their stations on the view that they would come latest. After the gated
groups and the top taps were padded they came earliest instead, with no tap
to pad. Top-13 gives every slice a tap, removes the tree builder's 745 dummy
loads before the balance (0.13 mW on top-12 in every cycle, with arrivals
that are balanced again anyway) and pads with BUFx2. On the routed top::

    core_clk top flops  min 454.4  mean 484.3  max 527.5  skew 73.1 ps
    u_slice_7  registers 470.2 (446.8 to 493.6)  from the top mean  -14.1 ps
    PASS core_clk_slices    slice registers within 100 ps of the top flops' mean of 484.3 ps
    PASS core_clk_insertion 527.5 ps at the latest sink, at most 700

Sign-off's clocks check passes (port skew 43.9 ps at SS against 58.8), and
the row ``top_clock_slices`` is gone.

Slew, capacitance and hold at the ports (electrical)
-----------------------------------------------------

Top-9 had 46 pins over the slew limit (worst 0.83 ns on a scan input) and
one 54 fF load. The flow now repairs with a fifth of each limit kept back
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20) at placement and global route,
stitches scan chains between neighbouring flops, and repairs hold at the
``core_clk`` inputs against an external delay 20 ps below the budget. On
top-12 one pin is left, ``_099023_/Y`` at 0.3223 ns against 0.32 ns at SS,
and no load is over its limit.

On top-13 no pin is over its limit (worst ``place22838/Y`` at 0.3167 ns), and
the row ``qsa_top:electrical`` is gone. The finish step would swap a logic
driver that is over the limit to SLVT; on top-12's database that was the one
pin, and on top-13 there was none.

RTL check (rtl)
---------------

On top-12 sign-off's RTL check found no partner for 2,221 registers of the
RTL and 1,862 of the netlist, and so counted 3,763 as differing. The check
pairs registers by name. The router's queues and the merge pool are arrays
written one word at a time, which synthesis takes as memories, and
``memory -nomap`` narrowed them to the bits that can change and joined their
words into wide ones before ``memory_map`` named the flops. ``valid[7][2]``
became ``valid[0][23]``, and every ``ahead[i][j]`` moved one bit down, so that
the netlist had ``ahead[i][i]``, which the RTL holds at zero. In the release
stage ``rel_expired`` and ``rel_code`` bit 2 of each lane hold the same values
as other ``rel_code`` bits and were merged with them, and ``next_ticket`` took
the name of ``lane_ticket[0]``. The top's synthesis now maps every memory to
flops at its RTL shape (``QSA_MEM_MAP_EARLY``; the slice keeps its signed-off
netlist), and those release registers carry a keep attribute. On top-13 the
check proves every register, clock, reset and output, and the row
``qsa_top:rtl`` is gone. The synthesized area of the top's own logic grew by
about 1%.

Abstract (macros)
-----------------

Top-9 was floorplanned with a slice abstract written from the placed slice,
which lacks the routed slice's SLVT implant obstructions, so sign-off's
macros check failed. Top-12 is floorplanned with slice-8's routed views, as
``make signoff`` does.

Sign-off's macros check passes on top-12, and its pending row is gone.

Register port (crossings)
-------------------------

The host's ``csr_we``, ``csr_addr`` and ``csr_wdata`` went from the pins
straight into ``core_clk`` flops under a maximum delay. The port now captures
them into ``reg_clk`` registers with the request, and the core takes them
behind the request synchronizer.

Sign-off's crossings check passes on top-12 (8 of 8 items), so neither the
'tool:' row nor the project's stand-in check is needed any more.

Throughput at every accepted depth
----------------------------------

``make bench-depth`` runs ``full_load``, ``peak`` and ``idle_latency`` at
``INGRESS_DEPTH`` 4 and 8 under seeds 1 to 3, and ``make bench-seeds`` runs
``full_load`` at depth 16 under seeds 1 to 30.

==========================================  ======================  ======================
figure                                      return lane registers   retiring tickets free
                                                                    in their own cycle
==========================================  ======================  ======================
``full_load``, seeds 1 to 30, lowest        3.945 (seed 14)         3.977 (seed 19)
``full_load``, seeds 1 to 30, mean          3.976                   3.990
``make bench-depth`` (depths 4 and 8)       18 of 18                18 of 18 (3.989 to 3.994)
``idle_latency``                            11                      11
==========================================  ======================  ======================

Quarter-load power
------------------

``make power-final`` on the routed top-12 with slice-8 (mW of standard-cell
power at the typical corner; SRAM power is an estimate from the typical-only
model)::

    workload      part     std cells
    full_load     total       35.789
    quarter_load  top          7.670
    quarter_load  slices       6.937
    quarter_load  total       14.607
    idle          total        2.901
    idle/full_load standard-cell power 8.1% (limit 15%) pass
    quarter_load/full_load standard-cell power 40.8% (limit 40%) FAIL

============================  ========  ========  ========
ratio                         top-9     top-12    top-13
============================  ========  ========  ========
quarter load, both levels     44.3%     40.8%     40.5%
quarter load, top alone       48.9%     45.2%     44.5%
quarter load, slices alone    40.6%     36.9%     36.9%
idle                          10.4%     8.1%      7.6%
============================  ========  ========  ========

The per-entry clocking brought the slices to 36.9%, and the top's tree above
its gates, which runs every cycle, keeps the whole at 40.8%. Top-13 removed
the tree builder's dummy loads and padded the taps with BUFx2, which took the
top's quarter-load power from 7.67 to 7.35 mW and the ratio to 40.5%
(``make power-final``, full load 35.33 mW). After three attempts the target
stays listed with that figure.

ECO on the routed database (top-12e)
------------------------------------

``make eco-top`` on top-12's routed database, with only the 136 masters that
the database already holds, repaired setup and hold before routing::

    worst slack max 10.2
    worst slack min 8.0
    eco: 152 cells new, moved or resized
    eco: wires of 31 nets cleared

Its detailed route (``eco-top-route``, 12 threads) stopped in its second
pass after 43 minutes with DRT-1231 on a flop that the repair had not touched
(``u_reorder_buffer.metadata[0][130]``), as top-9e's had. The eco variant is
gone from the flow. Its place is taken by the Vt swaps of the finish step
(see the section on slack), which need no routing.
