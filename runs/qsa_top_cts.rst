Top clock tree: stock builder against the corridor trunk
========================================================

The first top trees came from the stock builder, balanced against the slice
latency in the slice's Liberty views. They met setup after repair, but the
insertion was long. On top-5 the top flops saw 629 ps on average and 805 ps
at the latest sink at SS, and skew across the top flops was 244 ps. The
builder delays the top flops to meet the slices' registers, which lie about
250 ps behind the slice pins, and it drove the slice pins late as well
(316 to 423 ps).

The next run built the trunk of the plan (``flow/qsa_top/clock_trunk.tcl``): a
BUFx16f root under the ``core_clk`` pin feeding BUFx12 stations along the
corridor, one for each column of slice pins, with a tap for each slice and
tap nets for the top's flops and clock gates near the top logic. The tree
builder buffers only the tap nets and the gated clocks below them. After the
tree, ``balance_clock_taps`` adds BUFx4 pads in front of the taps until the
top registers and each slice pin plus the slice view's late latency
(250.6 ps at SS) arrive together. On top-7 it added 107 pads in three rounds
and ended within 10.9 ps of its 494.8 ps target::

    clock_trunk: 7 stations, 8 slice taps, 12 top taps
    clock_trunk: round 0, target 494.8 ps, widest gap 342.9 ps, 58 pads added
    clock_trunk: round 1, target 494.8 ps, widest gap 138.5 ps, 47 pads added
    clock_trunk: round 2, target 494.8 ps, widest gap 36.7 ps, 2 pads added
    clock_trunk: round 3, target 494.8 ps, widest gap 10.9 ps, 0 pads added

Both runs start from the same placement (top-5, commit 213dd19). Figures are
at SS with placement parasitics, measured by ``make design-checks-top`` on
each clock-tree database.

==========================================  ==================  ==================
Figure                                      top-5, stock        top-7, trunk
==========================================  ==================  ==================
Top flops, mean insertion                   629.0 ps            494.6 ps
Top flops, p5 to p95                        600.0 to 664.1 ps   471.4 to 530.1 ps
Latest sink                                 804.6 ps            562.0 ps
Skew across top flops (target 150 ps)       244.3 ps            180.5 ps
Slice pins                                  316.3 to 423.4 ps   226.1 to 277.0 ps
Slice registers from the top mean           -101.6 to +5.5 ps   -57.4 to -6.5 ps
Setup after repair                          +0.6 ps             +0.3 ps
Hold buffers after the tree                 1,875               2,336
==========================================  ==================  ==================

An earlier trial of the trunk on the top-3 placement gave 1,875 hold buffers
against 2,436 for the stock tree there, so the hold-buffer count moves with
the placement as much as with the tree. The trunk meets the insertion and
slice targets, and skew across the top flops is still over its target: the
earliest top flops (381.6 ps) hang on the tap nearest the root with little
logic below them. The trunk is in the flow from commit bdd0d2e.

Not checked here: the trunk and slice tap nets have no non-default routing
rule, and the figures need the routed database's parasitics, which the
routed top's design checks give.
