Release sign-off runs (slice-8 and top-13b)
===========================================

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

The clean-checkout rebuild
--------------------------

``make signoff`` from a fresh clone was started alongside at fcef9c0 (moved on
to e1ea378 before its sign-off steps). Its slice came out bit for bit equal to
slice-8 (its LEF, Liberty of three corners and netlist have the same
checksums), and its top synthesis and floorplan metrics equal top-13's. Its
global placement does not: the first conjugate-gradient iteration of the
initial placement already reads 1,122,725,388 against top-13's 1,122,698,892
of HPWL, on the same thread count, and the global route that follows has
+26.9 ps of setup and +19.9 ps of hold at 0 overflow (top-13: +29.6 and +20.0).
Its layout is therefore a layout of its own, not top-13b.
