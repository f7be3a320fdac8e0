Timing and IR reports and hand-off views (top-9, slice-7)
=========================================================

These are the hand-off reports of the routed top of run top-9 (its ``base``
variant, 954 routing violations left) and of the signed-off slice of run
slice-7. ``make timing-reports`` and ``make ir-reports`` wrote them, and the
views were written and read back by the view recipes of ``make views`` on the
same two databases. The summaries, the worst paths and the IR maps are copied
into ``runs/reports_top9/``.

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

=====  =====  ======================  ======================  ========================
Mode   Level  Setup SS / TT / FF (ps)  Hold SS / TT / FF (ps)  Setup TNS at SS (ps)
=====  =====  ======================  ======================  ========================
func   slice  +15.9 / +87.7 / +122.0   +20.8 / +14.3 / +5.3    0
func   top    -66.2 / +180.6 / +242.8  -14.1 / -11.3 / -12.4   -1,207.0 (87 endpoints)
shift  slice  +3,104 / +3,176 / +3,210  +20.8 / +14.3 / +5.3   0
shift  top    +4,485 / +4,615 / +4,677  -14.1 / -11.3 / -12.4  0
func   flat   -72.4 / +185.1 / +245.6  -24.0 / -18.2 / -16.2   -1,433.8 (92 endpoints)
shift  flat   +4,478 / +4,610 / +4,673  -6.1 / -5.2 / -7.8     0
=====  =====  ======================  ======================  ========================

The misses are those already on the pending list: the path from slice 7 into
the reorder buffer at SS, hold on two or three scan inputs, ``vrd_valid``'s
register 90.9 ps (SS) and 61.4 ps (TT) ahead of the port registers' mean
against 58.8 ps, clock slew of 77.7 ps at TT on three flops, data slew on 46
pins at SS (10 at TT, 12 at FF) and one output at 54 fF against 46 fF. Flat
timing finds every path into a slice met. Paths out of a slice miss setup at
SS on 35 endpoints. The ten that the report lists start at return registers of
slices 0, 6 and 7 and end in the reorder buffer or at clock-gate enables, with
the slice-7 path worst, as the top alone shows it through the slice views. The
flat TT corner is new in this run. The top's clock check reads 164.4 ps of skew
across its flops at SS against 150 (125.6 ps at TT and 103.2 ps at FF),
521.9 ps of insertion against 700, and every slice's registers between
69.6 ps and 3.8 ps ahead of the top's mean.

The port budgets in the constraints are the specification's (the ``sdc``
check), and every output port group has positive setup and hold slack inside
at all three corners. At SS in ``func`` the ingress data keep 426.6 ps,
``ing*_valid`` 269.9 ps and ``vrd_ready`` 50.5 ps after their budgets, and the
verdict outputs 323.8 ps (``vrd_data``) and 357.8 ps (``vrd_valid``).

Fanout is not reported, because neither the kit's Liberty nor the constraints
set a fanout limit, and the sign-off command judges none.

IR drop
-------

========  ====  ====================  ========  =====================
Level     Rail  Drop at full load     Limit     Worst point
========  ====  ====================  ========  =====================
slice     VDD   0.180% (1.26 mV)      0.4%      SRAM of bank 1
slice     VSS   0.180% (1.26 mV)      0.4%      SRAM of bank 3
top       VDD   1.190% (8.33 mV)      2.0%      ``u_slice_0`` pins
top       VSS   1.080% (7.56 mV)      2.0%      ``u_slice_5`` pins
========  ====  ====================  ========  =====================

Added per rail, VDD drops 1.370% at full load and VSS 1.261%, which makes
1.713% and 1.576% at 1.25 times full load against the specification's 3%.
The sign-off command measures only at the workload's power and has no setting
that scales it, so the 1.25 factor is applied to the measured drop. That holds
because the analysis is static and linear in the load current. Every figure
rests on the specification's 3.0 mW per enabled SRAM and is an estimate. The
top is fed at the 216 bump points and counts each slice with the 23.08 mW of
the slice's own run.

The first top run read 0.466% and 0.475%. Its power note said that the slices
were taken only at what their Liberty states, which is nothing. The top finds
a slice's power only in a slice run on the same GDS, and the slice's IR-only
run neither reported power nor read the GDS. The summary failed on it::

    the top's run did not count each slice at the slice run's 23.08 mW
    IR REPORTS FAIL: 0 misses, 1 unreadable or missing reports

The slice's IR run now includes ``power`` and ``lvs`` (31 s, 7 of 7 items
pass), and the top then read 1.190% and 1.080%, the figures of its full
sign-off.

.. figure:: reports_top9/ir_qsa_top_VDD.png

   Top VDD drop on its cells' supply terminals, blue at none to red at the
   top's 2.0%. Each slice draws its power at three points. VSS is in
   ``ir_qsa_top_VSS.png``.

.. figure:: reports_top9/ir_qsa_slice_VDD.png

   Slice VDD drop, blue at none to red at the slice's 0.4%. The four SRAMs
   show as blank blocks with one supply point each. VSS is in
   ``ir_qsa_slice_VSS.png``.

Hand-off views
--------------

Each level's views were written by the view recipes (the view sessions were
started with ``-o final-slice`` and ``-o final-top``, on the existing
databases) and read back by ``tests/views``.

=====================  ==============================================================
View                   Read back
=====================  ==============================================================
LEF                    OpenROAD: class BLOCK, 91.206 x 109.620 um and 602 x 302 um,
                       242 and 578 signal pins, each with a shape, VDD and VSS
Liberty, 3 corners     OpenSTA: every LEF pin with its direction and no other,
                       408 and 861 timing arc sets
GDS                    KLayout: one top cell of the LEF's extent, no empty cell but
                       the SRAM, 8 merged copies of ``qsa_slice`` in the top
netlist and SPEF       OpenSTA at SS, TT and FF: links with the kit's cells, ports
                       equal to the LEF's, every loaded driver annotated
SDC, 3 modes           OpenSTA at SS: the mode's clocks and periods, ``test_scan_en``
                       held as the mode holds it, slack computed
=====================  ==============================================================

The SDC views are written by ``write_sdc`` from the committed constraints. In
``func`` and ``bist`` they give the sign-off slack exactly (top -66.2 and
-14.1 ps, slice +15.9 and +20.8 ps at SS). In ``shift``, plain OpenSTA passes
no edge through a clock gate whose test enable is held at 1, so its registers
behind such gates are untimed there (top setup +4,479 ps and hold +31.6 ps,
against sign-off's +4,485 and -14.1).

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

On 3 threads, with other runs on the machine:

=======================================  ========
Step                                     Time
=======================================  ========
sign-off timing run, slice               4 min
sign-off timing run, top                 26 min
flat timing, 9 sessions                  24 min (3.5 GB at most)
clock check, 3 corners                   2 min
sign-off power, IR and LVS run, slice    4 min
sign-off power and IR run, top           13 min
views of the slice, with their check     2 min
views of the top                         7 min
read-back of the top's views             4 min
=======================================  ========

What was not checked
--------------------

- Fanout, for want of a limit (above).
- The drop at 1.25 times full load is scaled from the measured one, not run.
- The kit has one set of extraction rules, so one SPEF serves all corners and
  the read-back reads that one file at each corner.
- The GDS check counts the merged slice copies and their cells; it does not
  compare them shape by shape with the slice's own GDS.
- The views were not rebuilt from a clean checkout here, and DRC was not run.
