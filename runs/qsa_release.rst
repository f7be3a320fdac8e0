Release run: ``make signoff`` from a clean checkout (slice-9, top-14)
=====================================================================

``make signoff`` (``tests/signoff.sh``) ran at commit 74920f0 in a fresh clone
of the repository whose ``build/`` folder was empty, on a machine on which
nothing of this design had been built before. It rebuilt the slice (run
slice-9) and the top (run top-14) from the RTL to GDS and their views, ran the
sign-off command at the release bars (``--release``) on both levels, and ran
the project's own checks on that build. It started at 22:03 UTC and its steps
ran side by side as ``tests/signoff.sh`` describes.

=====  ======================================  ==========  =======  =========
Group  Step                                    Beside      Verdict  Time
=====  ======================================  ==========  =======  =========
1      ``views-slice`` (slice flow and views)  RTL checks  PASS     53 min 41 s
1      ``reset-x``                             slice flow  PASS     1 s
1      ``bench-seeds`` (seeds 1 to 30)         slice flow  PASS     3 min 46 s
2      ``views-top`` (top flow and views)      slice runs  PASS     3 h 2 min
2      ``signoff-slice`` (``--release -j 3``)  top flow    PASS     21 min
2      ``floorplan-check``                     top flow    PASS     7 s
3      ``signoff-top`` (``--release -j 10``)   own checks  PASS     39 min 46 s
3      ``floorplan-check-top``                 sign-off    PASS     4 s
3      ``design-checks``                       sign-off    PASS     1 min 41 s
3      ``scan-shift``                          sign-off    PASS     6 min 13 s
3      ``scan-capture``                        sign-off    PASS     7 min 12 s
3      ``bist-final``                          sign-off    PASS     9 min 6 s
3      ``flat-timing``                         sign-off    PASS     16 min 2 s
3      ``power-final``                         sign-off    FAIL     24 min 37 s
=====  ======================================  ==========  =======  =========

The run ended at 03:05 UTC, 5 h 2 min after it started, with::

    failed: power-final
    13 passed, 1 failed

``power-final`` fails on the quarter-load ratio alone, the miss listed in
``signoff/pending`` after three attempts::

    idle/full_load standard-cell power 7.4% (limit 15%) pass
    quarter_load/full_load standard-cell power 40.3% (limit 40%) FAIL
    POWER RATIOS FAIL

Slice (slice-9)
---------------

The slice came out equal to slice-8 in every figure recorded for slice-8:
16,732 synthesized cells, 17,933 cells in the routed block, 2,826 um2 of cell
area, setup +15.935 ps at SS and hold +5.327 ps at FF over 24,795 endpoints,
22.798 mW at full load. It has 105,780 um of wire, and its detailed route took seven
passes (8,181, 1,212, 969, 42, 3, 3 and 0 violations, 43 min on 8 threads).
The slice flow took 54 min. Sign-off at the release bars, 21 min on 3 cores::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         [the reference copy of the limits is not beside the clone; see below]
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  lvs          7 of 7 items passed, 66 s
    PASS  crossings    4 of 4 items passed, 265 s
    PASS  routing      6 of 6 items passed, 500 s
    PASS  grid         7 of 7 items passed, 506 s
    PASS  power        3 of 3 items passed, 518 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  macros       7 of 7 items passed, 711 s
    PASS  rtl          6 of 6 items passed, 720 s
    PASS  electrical   19 of 19 items passed, 744 s
    PASS  parasitics   3 of 3 items passed, 744 s
    PASS  slack        54 of 54 items passed, 745 s
    PASS  corners      14 of 14 items passed, 745 s
    PASS  bench        15 of 15 items passed, 756 s
    PASS  coverage     3 of 3 items passed, 776 s
    PASS  clocks       15 of 15 items passed, 1016 s
    PASS  exceptions   3 of 3 items passed, 1016 s
    PASS  constrained  26 of 26 items passed, 1016 s
    PASS  sdc          29 of 29 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1184 s
    PASS  gatesim      24 of 24 items passed, 1221 s
    PASS  mutants      2 of 2 items passed, 1254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qsa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top (top-14)
------------

The top's layout is a layout of its own, as the earlier clean rebuild found
(section below): the first conjugate-gradient iteration of its initial
placement reads 1,122,670,764 of HPWL, against 1,122,698,892 for top-13 and
1,122,725,388 for the earlier rebuild, on the same thread count. What followed:

==========================================  =====================================
Stage                                       top-14
==========================================  =====================================
repair after the clock tree                 49 setup buffers, 1,454 resized cells;
                                            7,117 hold buffers to the 20 ps
                                            margin (40 min in all)
global route                                no overflow (M2 30.7%, M3 25.3%,
                                            M4 23.4%, M5 7.1%, M6 9.5%,
                                            M7 0.1%); setup +24.5 ps and hold
                                            +20.0 ps in the flow after 67 setup
                                            and 238 hold buffers
detailed route, 12 threads, no pass cap     30,114, 4,935, 3,176, 68, 10, 2 and 0
                                            violations in seven passes (1 h 23 min,
                                            27.7 GB at the peak); 928,271 um of wire
finish, Vt-swap ECO (``final_eco.tcl``)     setup +3.0 ps before and +12.4 ps after
                                            52 swaps to SLVT, none undone for hold;
                                            the flow's own hold figure -9.0 ps
                                            (sign-off: +9.8 ps at FF, as for
                                            top-13's -6.8 and +8.7)
top flow with views                         3 h 2 min
==========================================  =====================================

The worst hold endpoint after the tree, ``u_dispatch.entry_slot[43]``, is a
port register whose clock arrives 98 ps after that of the port register that
the ingress inputs' budget is referred to (``u_dispatch.entry_qid[29]``); it
held the repair's worst hold slack at -72.6 ps for several thousand
iterations until the repair met it. The repair ended with every endpoint at
the 20 ps margin.

Sign-off at the release bars, ``-j 10``, beside the own checks::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         [the reference copy of the limits is not beside the clone; see below]
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  crossings    8 of 8 items passed, 111 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  grid         7 of 7 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 344 s
    PASS  macros       7 of 7 items passed, 380 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 431 s
    PASS  electrical   19 of 19 items passed, 431 s
    PASS  corners      14 of 14 items passed, 434 s
    PASS  slack        45 of 45 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  ir           2 of 2 items passed, 876 s
    PASS  exceptions   3 of 3 items passed, 883 s
    PASS  constrained  26 of 26 items passed, 883 s
    PASS  clocks       24 of 24 items passed, 884 s
    PASS  sdc          30 of 30 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 1261 s
    PASS  routing      6 of 6 items passed, 1547 s
    PASS  drc          3 of 3 items passed, 2370 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qsa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures of the top's run: setup slack +12.367 ps at SS and hold slack
+9.798 ps at FF over 59,229 timed endpoints, 61,279 synthesized cells,
10,337 um2 of cell area in a 181,800 um2 die, 928,270 um of wire, full-load
power 196.31 mW with the SRAMs at the specification's estimate, full-load
throughput 3.989 entries a cycle and 11 cycles of latency from idle. DRC read
379 of the die's 1,891 windows and found no marker in the judged rules; its
465,267 markers in 19 rules that stock blocks break too are not judged.

The command's notes for this run are those of the earlier release runs: DRC
reads a sample of the top's windows (another ``--seed`` draws others), and
markers in rules that stock blocks break too are not judged; the kit has no
LVS deck, so the GDS was traced to the cells' pins; the top reads each slice
through its Liberty view (flat timing is the project's own check); one set of
RC rules serves the slow and fast corners; the top's mutants check leaves
survivor 18 (a slice root gate's test enable inverted), and the slice's
survivor 101, both listed in the README.

The ``record`` check compared the figures with ``runs/signoff.csv``, which
still holds those of slice-8 and top-13 as an earlier ``--record`` run wrote
them; the release run did not rewrite it.

``lock`` is not applicable in this clone: the check compares the limits with
a reference copy that is found only beside the project's own working tree. In
the working tree, at the same commit and with the same ``signoff/`` files,
``signoff run signoff/NAME.toml --only lock`` passes 2 of 2 items at both
levels.

Own checks on the same build
----------------------------

==========================  ==========================================================
Check                       Result on slice-9 and top-14
==========================  ==========================================================
floorplan, slice            pass: 54.0% utilization at start, 98.2% of 3,898 flops
                            gated
floorplan, top              pass: the L outline 602 x 302 um frozen, channels
                            10.75 um, corridor 80.46 um west and 40.30 um east,
                            8,990 of 8,990 flops on 17 chains
design checks               pass: slice 98.2% gated and 1.0% SLVT; top 67.2%
                            utilization of the L core, 96.3% of 8,990 flops gated,
                            1.9% SLVT (1.3% over the whole design); skew 77.8 ps
                            across the top's flops at SS (48.0 ps at FF),
                            insertion 528.2 ps, slices -18.6 to +15.8 ps from
                            the top flops' mean
scan shift                  pass: 17 top chains and 2 slice chains, 17,605 cycles
scan capture                pass: 17 chains, 40,174 flops, 32 patterns; the shift
                            and no-edge faults fail every chain, as they must
memory BIST, final netlist  pass: ``test_bist_done`` 2,573 cycles after
                            ``test_bist_run`` with ``test_bist_fail`` low; each
                            planted stuck cell raises it
flat timing, SS and FF      pass: setup +12.4 ps and hold +10.3 ps at SS, setup
                            +226.5 ps and hold +8.2 ps at FF; into a slice
                            +309.5 / +21.3 ps, out of a slice +51.2 / +29.8 ps
                            (setup at SS / hold at FF)
four-state reset            pass
bench, seeds 1 to 30        pass: 3.977 entries a cycle lowest, 3.990 mean
power                       quarter load 40.3% (14.25 of 35.34 mW) against 40%:
                            missed, listed; idle 7.4% (2.63 mW) against 15%;
                            every top pin and 98.4% of each slice's pins
                            annotated from the gate-level runs; SRAM enable
                            check passes on all 32 banks (top-13: 40.5% and
                            7.6%)
==========================  ==========================================================

Earlier release runs on slice-8 and top-13b (commit e1ea378)
-------------------------------------------------------------
``signoff run signoff/NAME.toml --release`` applies the release bars, under
which any open item fails. It was run on both levels at commit e1ea378, whose
build inputs equal those of fcef9c0 (e1ea378 removed the last pending row of
the sign-off command and brought the records up to date):

- ``qsa_slice``: the routed slice of run slice-8 (RTL and flow of commit
  2a7bc69, unchanged since), ``-j 3``, 19 min.
- ``qsa_top``: the routed top of run top-13b (top-13's route, finished again
  with the finish step of commit af43f94, against slice-8's views), ``-j 5``,
  100 min with other runs on the machine.

Both give SIGNOFF PASS. The sign-off command's own list of open items was
empty; the project's own row ``quarter_load_power`` (40.5% against 40%, after
three attempts) stays in ``signoff/pending`` and is not a check of the
command.

qsa_slice, the tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 62 s
    PASS  crossings    4 of 4 items passed, 180 s
    PASS  grid         7 of 7 items passed, 319 s
    PASS  macros       7 of 7 items passed, 405 s
    PASS  power        3 of 3 items passed, 526 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  parasitics   3 of 3 items passed, 600 s
    PASS  electrical   19 of 19 items passed, 600 s
    PASS  slack        54 of 54 items passed, 601 s
    PASS  corners      14 of 14 items passed, 601 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  bench        15 of 15 items passed, 706 s
    PASS  coverage     3 of 3 items passed, 756 s
    PASS  rtl          6 of 6 items passed, 857 s
    PASS  constrained  26 of 26 items passed, 934 s
    PASS  exceptions   3 of 3 items passed, 934 s
    PASS  clocks       15 of 15 items passed, 934 s
    PASS  sdc          29 of 29 items passed, 934 s
    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1175 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

qsa_top, the tool's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  bench        16 of 16 items passed, 469 s
    PASS  grid         7 of 7 items passed, 556 s
    PASS  rtl          6 of 6 items passed, 624 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  parasitics   3 of 3 items passed, 703 s
    PASS  electrical   19 of 19 items passed, 703 s
    PASS  corners      14 of 14 items passed, 705 s
    PASS  slack        45 of 45 items passed, 706 s
    PASS  macros       7 of 7 items passed, 714 s
    PASS  coverage     3 of 3 items passed, 734 s
    PASS  lvs          7 of 7 items passed, 745 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  constrained  26 of 26 items passed, 1716 s
    PASS  clocks       24 of 24 items passed, 1716 s
    PASS  exceptions   3 of 3 items passed, 1716 s
    PASS  sdc          30 of 30 items passed, 1717 s
    PASS  routing      6 of 6 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 3080 s
    PASS  drc          3 of 3 items passed, 5409 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the top's run: setup slack +10.571 ps at SS and hold slack
+8.66 ps at FF over 59,229 timed endpoints, 61,279 synthesized cells,
10,336 um2 of cell area in a 181,800 um2 die, 922,860 um of wire, full-load
power 196.3 mW with the SRAMs at the specification's estimate, full-load
throughput 3.989 entries a cycle and 11 cycles of latency from idle.
Slice: setup +15.9 ps, hold +5.3 ps over 24,795 endpoints, 22.8 mW.

What these runs leave out, in the command's own notes: DRC ran on 379 of the
top's 1,891 windows (another ``--seed`` draws others), and its 465,682
markers in 18 rules that stock blocks break too are not judged; the kit has
no LVS deck, so the GDS was traced to the cells' pins; the top reads each
slice through its Liberty view (flat timing is the project's own check, see
``make flat-timing``); one set of RC rules serves the slow and fast corners;
the top's mutants check leaves survivor 18 (a slice root gate's test enable
inverted), which no port shows.

An earlier clean-checkout rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a fresh clone was started alongside at fcef9c0 (moved on
to e1ea378 before its sign-off steps). Its slice came out bit for bit equal to
slice-8 (its LEF, Liberty of three corners and netlist have the same
checksums), and its top synthesis and floorplan metrics equal top-13's. Its
global placement does not: the first conjugate-gradient iteration of the
initial placement already reads 1,122,725,388 against top-13's 1,122,698,892
of HPWL, on the same thread count, and the global route that follows has
+26.9 ps of setup and +19.9 ps of hold at 0 overflow (top-13: +29.6 and +20.0).
Its layout is therefore a layout of its own, not top-13b.
