Release 1.1 build (slice-9, top-17)
===================================

Release 1.1 was built at commit 5eaeed0. Its slice is slice-9, whose RTL and
flow have not changed since release 1.0, and its views were taken from
release 1.0's build and came out byte for byte equal (Liberty at each
corner, LEF, netlist, SPEF and GDS). Its top through the clock tree is that
of run top-16, a clean checkout of commit a5deb24, since commit 5eaeed0
changes only the global route. From there the top was routed, finished and
given its views, and the steps of ``tests/signoff.sh`` ran on the build,
with the slice's view step replaced by its view check, so that build was
not one ``make signoff`` from an empty build folder. That run was made
afterwards, and rebuilt the same layout byte for byte (below).
``runs/qsa_power_1_1.rst`` says why top-16 was stopped.

One ``make signoff`` from an empty build (slice-10, top-18)
-------------------------------------------------------------

``make signoff`` ran once more from a clean checkout of commit 60271aa, whose
build inputs are those of commit 5eaeed0 apart from the top floorplan check's
walk limit (commit 72e604b), in an empty build folder, at the pinned thread
counts of ``tests/signoff.sh``. It rebuilt both levels from the RTL as runs
slice-10 and top-18 and repeated slice-9 and top-17:

==========================================  ==========================================
Stage                                       slice-10 and top-18 against slice-9 and
                                            top-17
==========================================  ==========================================
slice placement, tree                       ``3_place.odb`` and ``4_cts.odb`` equal
                                            byte for byte
slice route                                 ``5_route.odb`` and ``6_final.odb`` of
                                            equal size, differing in some bytes; the
                                            same detailed-route figures
slice views                                 Liberty at each corner, LEF and netlist
                                            equal byte for byte; SPEF equal but for
                                            its date line; GDS geometry equal (its
                                            header dates differ)
top synthesis, floorplan, placement         ``1_synth.odb``, ``2_floorplan.odb`` and
                                            ``3_place.odb`` equal byte for byte;
                                            first HPWL 1,122,666,360
top clock tree                              ``4_cts.odb`` equal byte for byte
top global route                            database 8 bytes shorter, DEF equal;
                                            1,085,505 um, repair ends at
                                            +24.761 ps setup and +20.002 ps hold with
                                            715 hold buffers, as in top-17
top detailed route                          30,839, 5,319, 3,548, 86, 4, 4 and 0
                                            violations, as in top-17, in 2 h 8 min;
                                            ``5_route.odb`` equal byte for byte
top finish                                  no swap needed (+25.8 / +10.5 ps);
                                            ``6_final.odb`` and ``6_final.v`` equal
                                            byte for byte, SPEF equal but for its date
==========================================  ==========================================

Its steps, and their times at the pinned thread counts:

=====  ======================================  =======  ===========
Group  Step                                    Verdict  Time
=====  ======================================  =======  ===========
1      ``views-slice`` (RTL to views)          PASS     51 min
1      ``reset-x``                             PASS     1 s
1      ``bench-seeds`` (seeds 1 to 30)         PASS     2 min 44 s
2      ``views-top`` (RTL to views)            PASS     4 h 1 min
2      ``signoff-slice`` (``--release -j 3``)  PASS     18 min 55 s
2      ``floorplan-check``                     PASS     7 s
3      ``signoff-top`` (``--release -j 10``)   PASS     41 min 31 s
3      ``design-checks``                       PASS     2 min 2 s
3      ``scan-shift``                          PASS     8 min 1 s
3      ``scan-capture``                        PASS     7 min 18 s
3      ``bist-final``                          PASS     10 min 44 s
3      ``floorplan-check-top``                 PASS     8 s
3      ``flat-timing``                         PASS     17 min 10 s
3      ``power-final``                         PASS     24 min 50 s
=====  ======================================  =======  ===========

It ended with ``14 passed, 0 failed`` after 5 h 35 min. The clone sat beside
the lock of the specification's limits, so ``lock`` ran there:

::

    SIGNOFF PASS qsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off and the own checks read the same figures as on top-17: setup
+25.8 ps at SS and hold +12.2 ps at FF, 196.47 mW, 10,382 um2 of cell area,
74,955 placed cells, 933,462 um of wire, no DRC marker over the 379 windows,
1.18% VDD drop; quarter load 39.5% (14.037 of 35.563 mW) and idle 6.6%
(2.337 mW). So top builds now repeat from an empty folder through routing,
and the release 1.1 layout can be rebuilt bit for bit from its commit.

Steps
-----

=====  ======================================  =======  =========
Group  Step                                    Verdict  Time
=====  ======================================  =======  =========
1      ``views-check-slice``                   PASS     1 min 4 s
1      ``reset-x``                             PASS     2 s
1      ``bench-seeds`` (seeds 1 to 30)         PASS     3 min 14 s
2      ``views-top`` (route to views)          PASS     2 h 49 min
2      ``signoff-slice`` (``--release -j 3``)  PASS     20 min 18 s
2      ``floorplan-check``                     PASS     8 s
3      ``signoff-top`` (``--release -j 10``)   PASS     48 min 59 s
3      ``design-checks``                       PASS     2 min 26 s
3      ``scan-shift``                          PASS     9 min 22 s
3      ``scan-capture``                        PASS     8 min 43 s
3      ``bist-final``                          PASS     10 min 29 s
3      ``floorplan-check-top``                 FAIL     7 s
3      ``flat-timing``                         PASS     19 min 36 s
3      ``power-final``                         PASS     28 min 53 s
=====  ======================================  =======  =========

``floorplan-check-top`` failed on its scan-enable item: repair had put 85 scan
cells of the verdict FIFO 31 buffers behind ``test_scan_en``, and the check
followed a scan enable through at most 30. The cells are on the enable. With
the walk bounded only against a loop (commit 72e604b) the same check passes on
this build's placed database, with 9,021 of 9,021 flops on 17 chains and none
off ``test_scan_en``. A chain of 31 buffers on the scan enable is a weakness
of the repair and is listed in the README.

In the final database the enable's tree is 32 buffers deep from the port to
the farthest 85 flops (the check's walk counts from the first buffer). It is
the placement-stage repair's fanout buffering: 231 of its 252 buffers are
named ``place*``, mostly BUFx5, with 12 ``load_slew*``, 8 ``wire*`` and the
port's ``input*`` buffer, and the deepest branch runs from the port at the
south edge (254.5, 1.4 um) to the west end of the hub (8.9, 148.0 um) with a
buffer every 5 to 30 um. The flow leaves the enable free, so the repair builds
the tree for slew and capacitance only, and sign-off holds the enable by case
analysis in every mode, so no sign-off timing check reads its delay.
``make scan-enable-delay`` times it in a session of its own, with the enable
switching at the port against both clocks at the 10 ns test period, at SS on
the flow's routed parasitics. On this build the enable reaches all 9,353 of
its pins (scan flops, clock gates' test enables and the eight slices'
``test_scan_en``), the last one, ``vrd_data[43]/SE``, 3,522.6 ps after the
port, 35% of the period, with 6,854.2 ps of setup slack; the tree has 252
buffers. The check fails at a 3 ns period (-145.8 ps). So scan runs at its
10 ns clock, but the enable takes a third of a cycle to settle; a buffer tree
built for delay (or a timed enable in the flow) would shorten it, and needs
a new top build.

Top (top-17)
------------

==========================================  ======================================
Stage                                       top-17
==========================================  ======================================
placement (top-16's, equal to top-15's)     first HPWL 1,122,666,360; 753,669 um
                                            after detailed placement
repair after the clock tree (top-16's)      setup +31.1 ps; 9,287 hold buffers
global route, resistance-aware              no overflow; 1,085,505 um; repair ends
                                            at +24.8 ps setup and +20.0 ps hold,
                                            715 hold buffers added
detailed route, 12 threads                  30,839, 5,319, 3,548, 86, 4, 4 and 0
                                            violations; 933,462 um; 2 h 23 min
finish, Vt-swap ECO                         setup +25.8 ps and hold +10.5 ps
                                            before, no swap needed
hold buffers in the final database          10,002 (7,214 scan links, 2,374 from
                                            input ports, 413 register to register,
                                            1 into a slice)
==========================================  ======================================

Sign-off of the top at the release bars, ``-j 10``, beside the own checks:

::

    SIGNOFF PASS qsa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    setup slack +25.8 ps at SS and hold slack +12.2 ps at FF, every mode
    DRC: no marker in the judged rules over 379 of the die's 1,891 windows
    196.47 mW at full load with the SRAM estimate; 10,382 um2 of cell area

The slice's sign-off at the release bars gave SIGNOFF PASS with 28 checks.
``lock`` is not applicable in the build's clone and passes 3 of 3 items at
both levels in the working tree. The run ended with ``13 passed, 1 failed``,
the failed step being ``floorplan-check-top`` as described above.

Own checks on the same build
----------------------------

==========================  ==========================================================
Check                       Result on slice-9 and top-17
==========================  ==========================================================
design checks               pass: top 67.2% of the L core, 98.4% of 9,021 flops
                            gated, 2.8% SLVT (1.6% over the whole design); skew
                            70.8 ps across the top's flops at SS, insertion
                            528.1 ps, slices within 100 ps of the top flops' mean
                            of 487.3 ps; slice 98.2% gated, 1.0% SLVT
scan shift                  pass: 17 top chains and 2 slice chains
scan capture                pass
memory BIST, final netlist  pass: every run as expected, planted stuck cells fail
flat timing, SS and FF      pass: setup +25.8 ps and hold +28.9 ps at SS, setup
                            +244.1 ps and hold +8.2 ps at FF; into a slice
                            +225.0 / +24.3 ps, out of a slice +89.3 / +24.8 ps
                            (setup at SS / hold at FF)
four-state reset            pass
bench, seeds 1 to 30        pass
power                       pass: quarter load 39.5% (14.037 of 35.563 mW), idle
                            6.6% (2.337 mW); SRAM enable check passes on all 32
                            banks
==========================  ==========================================================

Two more DRC draws
------------------

The sign-off command's DRC reads 379 of the die's 1,891 windows in a run.
On the same build it ran twice more, alone and at 3 cores each
(``signoff run signoff/qsa_top.toml --only drc --seed N``, N = 2 and 3), and
``make drc-windows`` names each run's windows by the box of their shapes
(``runs/reports_top17/drc/``):

================  =======  ==========================  =================  ========
Run               Windows  Judged markers              Stock markers      Time
================  =======  ==========================  =================  ========
release run       379      0 (gds/wires, gds/cells     482,165 in 19      49 min
                           and deck pass)              rules              (10 cores)
``--seed 2``      379      0 (same three items pass)   487,348            2 h 12 min
``--seed 3``      379      0 (same three items pass)   497,749            2 h 13 min
================  =======  ==========================  =================  ========

The draws share most of their windows: the release run and seed 2 have 283 in
common, the release run and seed 3 288, and the two seeds 279, so the three
runs together read 521 distinct windows, 28% of the die (a lower bound, since
two windows with equal boxes count once). Each draw spans the whole L, with
152 to 161 of its windows in the hub band between the slice rows. No judged
rule fires in any of them; the stock markers are those of the rules that the
kit's own blocks break too, which the command lists and does not judge.

What changed from release 1.0
-----------------------------

==============================  ===================  ===================
Figure                          1.0 (top-14)         1.1 (top-17)
==============================  ===================  ===================
quarter/full, standard cells    40.3%                39.5%
idle/full                       7.4%                 6.6%
full load, standard cells       35.345 mW            35.563 mW
top flops behind gates          96.3% of 8,990       98.4% of 9,021
top cell area                   10,337 um2           10,382 um2
top placed cells                74,910            74,955
wire                            928,270 um           933,462 um
setup at SS, sign-off           +12.4 ps             +25.8 ps
hold at FF, sign-off            +9.8 ps              +12.2 ps
hold buffers in the database    10,225               10,002
skew across top flops, SS       77.8 ps              70.8 ps
==============================  ===================  ===================
