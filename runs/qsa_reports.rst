Timing and IR reports and hand-off views (release 1.2: top-19h, slice-11)
=========================================================================

Release 1.2 (top-19h, slice-11)
-------------------------------

``make timing-reports`` (4 threads) and ``make ir-reports`` (3 threads) ran on
the release 1.2 build: the routed top of run top-19h and the routed slice of
run slice-11 (``qsa_release_1_2.rst``); ``make views-top`` wrote and read back
the top's views on the same build (PASS). Both summaries passed with no miss
and no unreadable report; they, the worst paths and the IR maps are copied
into ``runs/reports_top19h/``.

=====  =====  ========================  ======================
Mode   Level  Setup SS / TT / FF (ps)   Hold SS / TT / FF (ps)
=====  =====  ========================  ======================
func   slice  +28.4 / +107.4 / +148.7   +20.7 / +11.4 / +4.5
func   top    +27.1 / +199.7 / +260.1   +14.2 / +18.1 / +9.2
shift  slice  +3,117 / +3,196 / +3,237  +20.7 / +11.4 / +4.5
shift  top    +4,379 / +4,553 / +4,647  +14.2 / +18.1 / +9.2
func   flat   +27.1 / +199.7 / +260.2   +14.2 / +17.2 / +7.0
shift  flat   +4,360 / +4,542 / +4,645  +23.4 / +17.2 / +7.0
=====  =====  ========================  ======================

Mode ``bist`` gives the same figures as ``func``. Static IR drop at full load:
top 1.180% VDD and 1.074% VSS, slice 0.178% on each rail; both levels added
and scaled to 1.25 times full load, 1.697% VDD and 1.565% VSS against 3%
(an estimate, since the SRAMs count the specification's 3.0 mW per enabled
macro).

Release 1.1 (top-17, slice-9)
-----------------------------


These are the hand-off reports of the release 1.1 build: the routed top of
run top-17 and the routed slice of run slice-9, commit 5eaeed0
(``qsa_release_1_1.rst``). ``make ir-reports`` and ``make timing-reports``
wrote them on that build at 3 threads, and the views were written and read
back by ``make views`` in the build (steps ``views-check-slice`` and
``views-top``, both PASS). The summaries, the worst paths and the IR maps are
copied into ``runs/reports_top17/``. Release 1.0's (top-14) are in the
history of this file.

Where each figure comes from
----------------------------

The sign-off command measures almost everything here. Each report runs it on
its own checks with a folder of its own, and the summary scripts only collect
what it wrote (``report.json``, ``setup.rpt``, ``hold.rpt`` and ``sta.tsv`` of
each mode and corner, the IR voltage files). The project's scripts add flat
timing, the top's clock insertion and skew, and the sum of the two levels' IR
drop.

==========================================  ======================================================
Report                                      Source
==========================================  ======================================================
setup, hold, TNS, worst paths               ``signoff run ... --only slack,clocks,electrical,sdc``
slew and capacitance                        the same run
port skew at the port registers, clock      the same run
slew
budgets in the constraints                  the same run (``sdc``: 29 and 30 of 30 items pass)
port paths against their budgets            the same run's ``sta.tsv``, grouped by port
flat timing, SS, TT and FF                  ``tests/flat_timing``
top clock insertion and skew, each corner   ``tests/design_checks/clock_tree.tcl``
IR drop per rail and level                  ``signoff run ... --only power,ir`` (slice: ``lvs`` too)
both levels' drop against 3%                ``tests/reports/ir_summary.py``
==========================================  ======================================================

Timing
------

Both levels are timed alone, the top reading each slice by its Liberty view.
Mode ``bist`` gives the same figures as ``func`` at every corner.

=====  =====  ========================  ======================  ========================
Mode   Level  Setup SS / TT / FF (ps)   Hold SS / TT / FF (ps)  Setup TNS at SS (ps)
=====  =====  ========================  ======================  ========================
func   slice  +15.9 / +87.7 / +122.0    +20.8 / +14.3 / +5.3    0
func   top    +25.8 / +186.3 / +250.6   +33.7 / +22.9 / +12.2   0
shift  slice  +3,104 / +3,176 / +3,210  +20.8 / +14.3 / +5.3    0
shift  top    +4,481 / +4,605 / +4,663  +33.7 / +22.9 / +12.2   0
func   flat   +25.8 / +186.3 / +244.1   +28.9 / +16.9 / +8.2    0
shift  flat   +4,475 / +4,600 / +4,653  +28.9 / +16.9 / +8.2    0
=====  =====  ========================  ======================  ========================

Nothing misses. The top's worst setup path at SS ends at the gated route
counts (``u_dispatch.g_slice[7].u_ctrl.send_enable_flop`` to
``u_dispatch.route_count[47]``), its worst hold path at SS starts at a scan
input (``test_scan_in[2]``), and at FF it is a scan link
(``slice_lane_entry[464]`` to ``rob_word[47]/SI``). Flat timing finds every
path into and out of a slice met: into a slice +225.0 ps of setup at SS and
+24.3 ps of hold at FF, out of a slice +89.3 ps and +24.8 ps. No pin is over
the slew or capacitance limit at either level, at any corner (the top's worst
slew 0.3073 ns at SS against 0.32 ns). The top's clock check reads 70.8 ps of
skew across its flops at SS against 150 (46.7 ps at TT, 32.2 ps at FF),
525.2 ps of insertion against 700 on the flow's parasitics, and clock slew
of 56.8 ps at TT against 60; sign-off's port skew is 30.8 ps at SS against
58.8 ps. The slices' registers sit -33.2 to +13.6 ps from the top flops'
mean at SS.

The port budgets in the constraints are the specification's (the ``sdc``
check), and every port group has positive setup and hold slack inside at all
three corners. At SS in ``func`` the ingress data keep 360.7 ps,
``ing*_valid`` 187.5 ps and ``vrd_ready`` 46.8 ps after their budgets, and the
verdict outputs 382.5 ps (``vrd_data``) and 341.7 ps (``vrd_valid``); the
register port keeps more than 4.7 ns of its 5 ns.

Fanout is not reported, because neither the kit's Liberty nor the constraints
set a fanout limit, and the sign-off command judges none.

IR drop
-------

========  ====  ====================  ========  =====================
Level     Rail  Drop at full load     Limit     Worst point
========  ====  ====================  ========  =====================
slice     VDD   0.178% (1.25 mV)      0.4%      SRAM of bank 1
slice     VSS   0.178% (1.25 mV)      0.4%      SRAM of bank 3
top       VDD   1.177% (8.24 mV)      2.0%      ``u_slice_0`` pins
top       VSS   1.073% (7.51 mV)      2.0%      ``u_slice_5`` pins
========  ====  ====================  ========  =====================

Added per rail, VDD drops 1.356% at full load and VSS 1.251%, which makes
1.694% and 1.564% at 1.25 times full load against the specification's 3%.
The sign-off command measures only at the workload's power and has no setting
that scales it, so the 1.25 factor is applied to the measured drop. That holds
because the analysis is static and linear in the load current. Every figure
rests on the specification's 3.0 mW per enabled SRAM and is an estimate. The
top is fed at the 216 bump points and counts each slice with the 22.8 mW of
the slice's own run (196.47 mW for the whole block at full load). The drop
equals release 1.0's (top-14) to the digits shown.

The summary fails when the top's run does not count the slices at the slice
run's power; it was seen to fail that way on an earlier build, whose slice IR
run neither reported power nor read the GDS::

    the top's run did not count each slice at the slice run's 23.08 mW
    IR REPORTS FAIL: 0 misses, 1 unreadable or missing reports

The slice's IR run therefore includes ``power`` and ``lvs``.

.. figure:: reports_top17/ir_qsa_top_VDD.png

   Top VDD drop on its cells' supply terminals, blue at none to red at the
   top's 2.0%. Each slice draws its power at three points. VSS is in
   ``ir_qsa_top_VSS.png``.

.. figure:: reports_top17/ir_qsa_slice_VDD.png

   Slice VDD drop, blue at none to red at the slice's 0.4%. The four SRAMs
   show as blank blocks with one supply point each. VSS is in
   ``ir_qsa_slice_VSS.png``.

Hand-off views
--------------

Each level's views were written by the view recipes and read back by
``tests/views`` in the same build (``VIEWS CHECK PASS qsa_slice`` and
``VIEWS CHECK PASS qsa_top``). The slice's views are release 1.0's, byte for
byte.

=====================  ==============================================================
View                   Read back
=====================  ==============================================================
LEF                    OpenROAD: class BLOCK, 91.206 x 109.620 um and 602 x 302 um,
                       242 and 578 signal pins, each with a shape, VDD and VSS
Liberty, 3 corners     OpenSTA: every LEF pin with its direction and no other,
                       408 and 906 timing arc sets
GDS                    KLayout: one top cell of the LEF's extent, no empty cell but
                       the SRAM, 8 merged copies of ``qsa_slice`` in the top
                       (1,064,118 shapes in the top cell)
netlist and SPEF       OpenSTA at SS, TT and FF: links with the kit's cells, ports
                       equal to the LEF's, every loaded driver annotated
SDC, 3 modes           OpenSTA at SS: the mode's clocks and periods, ``test_scan_en``
                       held as the mode holds it, slack computed
=====================  ==============================================================

The SDC views are written by ``write_sdc`` from the committed constraints. In
``func`` and ``bist`` they give the sign-off slack exactly (top +25.8 and
+33.7 ps, slice +15.9 and +20.8 ps at SS). In ``shift``, plain OpenSTA passes
no edge through a clock gate whose test enable is held at 1, so its registers
behind such gates are untimed there (top setup +4,474.8 ps and hold +41.5 ps,
against sign-off's +4,480.8 and +33.7).

The check was seen to fail on a damaged copy of the slice views, with ten
failures, among them::

    FAIL qsa_slice_shift.sdc is missing or empty in .../build/views_damaged/qsa_slice
    FAIL qsa_slice_slow.lib: 241 LEF pins, 0 missing or turned {}, 1 not in the LEF {busy}, 408 timing arc sets
    FAIL qsa_slice_typical.lib does not read: Error: 164 ... line 5930, syntax error
    FAIL qsa_slice.gds does not read: Unexpected end-of-file (position=999992, record number=79868, cell=qsa_slice) ...
    FAIL qsa_slice.spef does not read at slow: Error: 1670 ... line 533509, syntax error
    VIEWS CHECK FAIL qsa_slice: 10 failures

and on a copy with the shift SDC in place of the bist one::

    FAIL qsa_slice_bist.sdc at slow: clocks {core_clk 10000.000000}, test_scan_en 1, ...

The timing summary was seen to fail on a flat folder whose sessions had never
run (``flat timing gave no verdict``, ``missing build/reports/timing/flat/slow.tsv``).

Run times
---------

On 3 threads, beside the release build's first sign-off record run:

=======================================  ========
Step                                     Time
=======================================  ========
sign-off timing run, slice               5 min
sign-off timing run, top                 34 min
flat timing, 9 sessions                  25 min
sign-off power, IR and LVS run, slice    4 min
sign-off power and IR run, top           13 min
=======================================  ========

What was not checked
--------------------

- Fanout, for want of a limit (above).
- The drop at 1.25 times full load is scaled from the measured one, not run.
- The kit has one set of extraction rules, so one SPEF serves all corners and
  the read-back reads that one file at each corner.
- The GDS check counts the merged slice copies and their cells; it does not
  compare them shape by shape with the slice's own GDS.
- DRC reads a sample of windows (379 of the top's 1,891), as in sign-off.
