Power breakdown of top-9 and slice-7, and the quarter-load RTL change
======================================================================

``make power-final`` on the routed top-9 and slice-7 gave a quarter-load
ratio of 44.3% against the specification's 40%. To find out where the power
goes, ``make power-breakdown`` splits it into the clock tree above the
local gates, the gate cells, the gated branches, registers, logic and leakage,
for every unit of both levels.

Method
------

The breakdown reads the same databases, SPEF and dumps as ``power-final``
(one session per level and workload, all eight slice instances). Each cell is
placed by its role. Walking from ``core_clk`` and ``reg_clk``, buffers and
inverters ahead of any gate form the tree, which is split again by the script
that built each cell (trunk stations, taps, balance pads, tree buffers, dummy
loads, delay buffers). At the slice the root gate and the buffers down to the
local gates count as the tree. Buffers below a gate form its branch. A
register's unit comes from its name, a gate and its branch belong to the unit
that owns most of its registers, and a logic cell is split among the units
whose register, gate-enable or SRAM inputs it reaches. A cell that reaches
none of these (a repeater into a slice pin) takes the units of the registers
that feed it. The cells add up to the ``power-final`` figures within 0.2%,
which the summary checks, and they matched to the last digit.

Before: top-9 and slice-7
-------------------------

From ``build/power_breakdown/breakdown.txt`` (mW at the typical corner, the
slice rows are all eight instances)::

    workload      level      tree    gates branches registers    logic  leakage    total
    full_load     both      6.730    0.652    4.557    7.500   14.294    0.356   34.089
    quarter_load  both      5.365    0.393    1.301    2.966    4.706    0.367   15.098
    idle          both      2.385    0.126    0.004    0.628    0.022    0.395    3.560
    quarter_load/full both      79.7%    60.2%    28.6%    39.6%    32.9%   103.1%    44.3%
    Slice root gate open, mean of the eight slices: full_load 99.6% quarter_load 68.5% idle 1.0%

The top's tree above its gates (2.355 mW) is the same on all three workloads.
It reaches 355 gates, 577 ungated flops and the eight slice pins.

============================  =========  ============  =========
Top tree above the gates      Full (mW)  Quarter (mW)  Idle (mW)
============================  =========  ============  =========
Tree buffers on the tap nets  1.807      1.807         1.807
Balance pads                  0.224      0.224         0.224
Dummy loads                   0.142      0.142         0.142
Trunk stations                0.100      0.100         0.100
Taps                          0.082      0.082         0.082
============================  =========  ============  =========

The units of the top (``clk`` is the number of registers clocked per cycle):

==============  =====  =========  ============  ============  =========  =========  ============
Unit            Flops  Full (mW)  Quarter (mW)  Quarter/full  Idle (mW)  clk, full  clk, quarter
==============  =====  =========  ============  ============  =========  =========  ============
Router          3,568  3.439      1.104         32%           0.232      479        233
Release         589    2.580      1.070         41%           0.226      565        295
Merge pool      1,368  2.470      0.763         31%           0.083      378        109
Reorder buffer  1,624  2.190      1.063         49%           0.118      388        196
Ingress ports   296    1.040      0.418         40%           0.014      296        81
Verdict FIFO    525    0.604      0.335         55%           0.016      137        97
Slice control   88     0.288      0.163         56%           0.097      88         88
Register block  571    0.124      0.095         77%           0.068      44         44
Test and reset  24     0.039      0.028         71%           0.014      11         11
==============  =====  =========  ============  ============  =========  =========  ============

And of the slice, all eight together:

==========================  ======  =========  ============  ============  =========  ============
Unit                        Flops   Full (mW)  Quarter (mW)  Quarter/full  clk, full  clk, quarter
==========================  ======  =========  ============  ============  =========  ============
Bank units                  10,656  10.760     3.294         31%           1,072      325
Tree above the local gates  0       4.377      3.013         69%
Lane queues                 18,720  2.361      0.785         33%           427        145
Counters                    1,280   0.716      0.322         45%           373        207
Return                      288     0.409      0.119         29%           84         28
BIST and status             232     0.257      0.148         58%           96         66
Crossbar                    8       0.079      0.022         28%           0          0
==========================  ======  =========  ============  ============  =========  ============

What the figures say
--------------------

The plan assumed that the gated part falls to 25% at quarter load and that a
slice's root gate is open 60% of the time. The records give 32% and 68.5%.

- The merge pool and the router queues already clock one entry per write:
  the pool's 16 entries have a gate of 77 flops each and the router's 48
  places one of 71 flops each. What the pool did wrong was its order matrix,
  which synthesis had given one gate per bit (120 gates of one flop each,
  because each bit's next value was a select that returned the bit itself).
  Those gates are likely most of the 125 flops alone on a gate's output that
  set the top's skew in ``runs/qsa_top_eco.rst``.
- The top clocks 577 flops in every cycle. The release stage has 185 of them
  (its counters and route counts), the router 160 (credit counters and valid
  flags), slice control 88, the reorder buffer 52 and the register block 44.
  Each costs about 1.1 uW at any load (the router's 160 take 0.171 mW at
  idle), and each is a sink of the always-on tree.
- The verdict path clocks whole 128-bit words. At quarter load a retirement
  usually carries one verdict, so the reorder buffer clocks 196 registers per
  entry where it clocks 97 at full load, and the verdict FIFO 97 where it
  clocks 34.
- A slice's root gate passed edges 3 to 11 for an isolated entry, which needs
  edges 4 to 9. At quarter load each entry gets 5.5 open root-gate cycles
  (2 at full load), and every one clocks the slice's tree, its local gates'
  clock pins, its ungated flops and its SRAM clock pins.

RTL change
----------

The reason for each change is the quarter-load ratio of 44.3% on top-9 and
this breakdown.

- ``qsa_slice_ctrl``: the enable no longer takes the merge pool's wake and no
  longer stays high one cycle after its last reason. ``busy`` is ignored in
  the cycle after the outstanding count falls to zero, because that register
  lags the slice's work by a cycle and then only reports the verdict just
  returned. An isolated entry now gets exactly edges 4 to 9 and a scrub visit
  5 edges (6 before), counted on the RTL in the ``idle_latency`` run. A
  credit or verdict register always belongs to an outstanding entry, so the
  edge after it still comes, and the existing check that no return or credit
  is seen while the gate is closed passes in every run. The outstanding count
  now loads only on a send or a return.
- ``qsa_merge_pool``: the order matrix is clocked in 10 blocks, one for each
  pair of ports, loaded when one of the two ports inserts. Its next values are
  written as AND-OR terms so that synthesis keeps the block enables. The
  unused ``slice_wanted`` output is removed.
- ``qsa_router``: each queue's valid flags and credit counter (10 flops) load
  only when the queue sends, is written or gets a credit back.
- ``qsa_dispatch``: the pool's wake is no longer connected.

In the flow's synthesis the top keeps 8,653 flops, its gates go from 355 to
269 and its ungated flops from 577 to 361, so 95.8% of its flops are gated
(93.3% on top-9). Lone gated flops go from 126 to 6. The cell count falls
from 60,048 to 58,523 (all cells of the synthesized top). The bench passes all
twelve runs with 3.989 entries a cycle and an idle latency of 10 cycles,
and coverage and mutants pass (``signoff run signoff/qsa_top.toml --only
lock,design,bench,coverage,mutants``).

Estimate after
--------------

There is no layout of the new RTL. The top was synthesized from the frozen
RTL and from the new one with the flow's script, each was simulated with the
routed slice-7 netlist on the three workloads (``power-final`` with
``POWER_TOP_STAGE=1_synth``), and the breakdown ran on both. The slices
therefore carry their real netlist and parasitics and only their activity
changes, while the top has neither wires nor a clock tree. The old
synthesized top reproduces the routed slices' figures exactly (18.956,
7.701 and 0.336 mW), which shows that it drives them as top-9 does.

==========================================  ======  =======  ======  ============
Step (mW)                                   Full    Quarter  Idle    Quarter/full
==========================================  ======  =======  ======  ============
Routed top-9 and slice-7                    34.089  15.098   3.560   44.3%
Slices, root gate open 54.0% (was 68.5%)    -0.147  -0.765   -0.006
Top without tree and wires                  -0.171  -0.190   -0.257
Top tree above the gates, 940 to 638 sinks  -0.626  -0.626   -0.626
Estimate after the RTL change               33.145  13.517   2.671   40.8%
==========================================  ======  =======  ======  ============

Idle is then 8.1%. The tree row assumes that the tree buffers and dummy loads
(1.949 mW) scale with the number of sinks, which is only a first guess: the
pads, stations and taps are kept as they are. Without that row the estimate
is 41.9% at quarter load and 9.8% at idle. The SRAM estimate at quarter load
falls from 54.3 to 43.6 mW, because the SRAM clock pins follow the root gate.

What else is needed
-------------------

The RTL change alone leaves the ratio near 41%. The plan's budget
(*Power budgets*) lists what closes it with a 2-point margin, each a rough
estimate from the figures above:

- Release stage: gate its 96 counter flops and 48 route-count flops (about
  0.43 mW at every load, most of it in the always-on tree).
- Reorder buffer (48 done flags) and register block (32-bit verdict counter):
  the same (about 0.23 mW).
- Clock the verdict words per 32-bit lane in the reorder buffer's output and
  the verdict FIFO (about 0.3 mW at quarter load, little at full load).
- Flow: the top's tap trees cost about 2.1 uW per sink. Smaller leaf buffers
  than BUFx12, gates placed at their taps and fewer dummy loads and balance
  pads (together 0.37 mW) would take a third off the tree buffers (about
  0.44 mW). The slice's tree has 0.47 mW of delay buffers on the gated clock
  at full load, which run at quarter load too whenever the root gate is open.

Not checked
-----------

- The new RTL has not been placed or routed, so its timing is not measured.
  The pool's block enables come from the ports' insert flags. The router's
  queue enables and the outstanding counts' enables also take slice pins
  (credits and return valids), which now meet a gate's setup as well. On the
  routed top-9 at SS those pins reach the credit flops with at least
  +453 ps and the outstanding counts with +248 ps, the latter through the
  count's adder, which the enables do not pass.
- The estimate's top figures have no wires and no clock tree, and the tree
  row is a scaling guess. Only a routed run of this RTL gives the final ratio.
- The dump of the new netlist had a real-valued signal of the dump module
  whose identifier began with '#', and ``read_vcd`` stopped on it with
  "stoll". For the estimate the two real signals were removed from copies of
  the dumps. ``tests/power/qsa_power_final.vlt`` now leaves the dump module
  out of the trace (an RTL build with it dumps no real signal), but
  ``power-final`` has not been rerun with it.
- Mutant 15 of the top's draw survives: ``outstanding_next == '0`` inverted
  in the logic of ``emptied``. It adds one enabled edge after an entry's last
  return, which only power and the ``STATUS`` awake bits show, and a test would
  have to read those at a known cycle after an isolated entry. It still needs
  that better test. The
  mutants check passes its bars with it (the other four survivors were there
  before).
- The breakdown's checks were each seen to fail: a register that matches no
  unit rule (the reorder buffer's rule removed, 1,495 registers), a scope
  that is not in the dump, cells that do not add up to the design's power (a
  copy that counts the SRAMs), a summary held against a changed
  ``power_final.tsv`` (7.3956 against 7.4457 mW), a missing table and a
  level with 7 of 8 scopes. The annotation floor was not seen to fail here,
  only in ``slice_power.tcl``, which uses the same test.
