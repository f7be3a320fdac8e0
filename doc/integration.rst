=================================
Carnotite-QSA integration notes
=================================

Carnotite-QSA is delivered as a hardened top level (``qsa_top``) that
contains eight copies of one hardened slice (``qsa_slice``). The chip sees
only ``qsa_top``, an L-shaped block that wraps the packet-decode block on its
west and south sides. These notes cover what the chip team needs to place it,
connect it, power it, test it and program it. Ports and registers are
specified in *Carnotite-QSA interface*.

Hand-off views
==============

The Makefile builds every view from a clean checkout, as the README
describes, and ``make views`` then reads each one back in the tool that uses
it (``tests/views``): the LEF in OpenROAD, the GDS in KLayout, and the
Liberty, netlist, SPEF and SDC files in OpenSTA. A missing or unreadable view
fails the target.

===========  ============================  ====================================================
View         Levels                        Notes
===========  ============================  ====================================================
GDS          qsa_top, qsa_slice            the top's GDS holds the slice's layout, merged
LEF          qsa_top, qsa_slice            the slice LEF is the abstract used inside the top
Liberty      qsa_top, qsa_slice            one file per corner, written from one corner at a time
Netlist      qsa_top, qsa_slice            final netlists after scan insertion
SPEF         qsa_top, qsa_slice            one file for all corners, as the kit has one set of extraction rules
SDC          qsa_top, qsa_slice            one file per mode (func, shift, bist), written out by the timer
===========  ============================  ====================================================

The SDC views are plain SDC in ps and fF. Their port delays refer to the
clock pin of one register near the mean clock arrival (``-reference_pin``),
so they hold only for this layout. In ``shift`` every clock gate's test enable
is held at 1, and OpenSTA then passes no clock edge through the gate, so the
registers behind it go untimed unless the gates' ``SE`` pins are set to 0 in
the timer alone, as ``tests/flat_timing`` does.

Outline and pins
================

The outline is an L in a 602 x 302 um bounding box. The notch (x > 301,
y > 151) belongs to the packet-decode block, and the die itself is
rectilinear, so the top has no row, cell or wire there. The top routes
signals on M2 to M7. M8 and M9 carry power only.

Every pin is a 0.024 um wide, 0.6 um deep shape on its layer's track grid.
The budgets are the share of the period taken outside the block, counted from
the mean clock arrival at the block's registers. Each applies to inputs and
outputs alike. They assume a BUFx4 driving every input and 4 fF on every
output. In mode ``shift`` every clocked port gets 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 34 7 13 22

   * - Pins
     - Edge and position
     - Layer
     - Clock
     - Budget (func, bist)
   * - ``ing0_*``, ``ing1_*``
     - notch west edge, upward from 1.2 um above the inner corner, 0.144 um
       apart
     - M4
     - ``core_clk``
     - 470 ps
   * - ``core_clk``, ``core_rst_n``
     - notch south edge, from 1.2 um east of the inner corner, 2.4 um apart
     - M5
     -
     - reset asynchronous
   * - ``ing2_*``, ``ing3_*``
     - notch south edge, eastward from 6 um east of the inner corner,
       0.192 um apart
     - M5
     - ``core_clk``
     - 470 ps
   * - ``vrd_*``
     - west edge, centred on the corridor, 0.144 um apart
     - M4
     - ``core_clk``
     - 610 ps
   * - ``csr_*``
     - south edge, in one row with the pins below, centred on the area
       between slices 4 and 5, 0.192 um apart
     - M5
     - ``reg_clk``
     - 5 ns
   * - ``reg_clk``, ``reg_rst_n``
     - south edge
     - M5
     -
     - reset asynchronous
   * - ``test_scan_in[15:0]``, ``test_scan_out[15:0]``,
       ``test_bist_done``, ``test_bist_fail``
     - south edge
     - M5
     - ``core_clk``
     - 588 ps (half the period)
   * - ``test_scan_in[16]``, ``test_scan_out[16]``
     - south edge
     - M5
     - ``reg_clk``
     - 588 ps
   * - ``test_mode``, ``test_scan_en``, ``test_bist_run``
     - south edge
     - M5
     -
     - static, and ``test_bist_run`` asynchronous

Every clocked output comes straight from a flop. The ingress data go straight
into the port's input register, while ``ingN_valid`` and ``vrd_ready`` pass
through the port's accept or pop logic before they reach a flop. The
asynchronous inputs each enter a two-flop synchronizer, and only their arrival
within one capture period is constrained.

The slice abstract
==================

The slice is a 91.206 x 109.620 um rectangle, 406 row heights of 0.27 um with
398 rows in its core. Its 242 signal pins (slice-7's LEF) are on M5 along its
south edge in its own frame, and its supply pins are on M6. Inside the top it
is placed in R0 (slices 0 to 2, pins facing down) and MX (slices 3 to 7, pins
facing up), so that every pin edge faces the corridor. The row count is even
so that the mirrored copies keep their rails, and each copy stands at a
multiple of 0.432 um in x, where the slice's M5 pins meet the top's M5 tracks.

The abstract is written with every layer that the slice uses covered by one
obstruction over its whole outline. That covers M1 to M6 and the cuts between
them, and the routed slice's abstract also carries its SLVT implant layer.
The top therefore crosses a slice only on M7 and above. It connects each
slice's supply through V6 cuts from its M7 straps onto the M6 supply pins. The
slice is instantiated with no parameter override, and its lane queue depth
comes from the package (``INGRESS_DEPTH`` = 16).

The top's own abstract is written the same way, with one obstruction on each
layer that it uses. The writer draws that obstruction over the bounding box,
which for the L would cover the decode block's notch, so the flow cuts each
one to the die's two rectangles (0 0 602 151 and 0 151 301 302). The views
check fails any obstruction outside the die.

Clocks
======

===========  =====================================  ============================
Clock        Functional and BIST                    Scan shift
===========  =====================================  ============================
core_clk     850 MHz (1.176 ns), all but the        10 ns
             register port
reg_clk      100 MHz (10 ns), register port and     10 ns
             scan chain 16
===========  =====================================  ============================

The two clocks are asynchronous in every mode, at any phase, and the chip
needs no relation between them. The only crossings are the register handshake,
whose access and read data are held steady behind two-flop synchronizers, and
``test_bist_run``. Both are bounded to one ``core_clk`` period with no hold
check (``test_bist_run`` is held high in mode ``bist``). No chain mixes the
clocks, so scan shift needs no phase relation either. There are no divided or
generated clocks. The timing uses 35 ps of setup and 8 ps of hold uncertainty,
with setup judged at SS and hold at SS and FF. On the routed top of
release 1.1 (run top-17) the insertion delay from the ``core_clk`` pin to the
latest top register is 528.1 ps at SS, the skew across the top's registers is
70.8 ps, and each slice's registers are clocked within 30 ps of the top
registers' mean (-29.4 to +17.4 ps).

Resets
======

Both resets are active low and asynchronous, and they may come in any order.
Each must stay low for at least two periods of its own clock, and each is
synchronized in its own domain and takes effect from the fourth edge of its
clock after the fall. The synchronized core reset lasts at least four cycles,
and each slice's reset is released only while its clock is forced on.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Clears every core register, including both slot maps, ``SLICE_EN``,
       ``TS_RATE``, ``NEWEST_TS`` and the counters. Drops the entries in
       flight and the verdicts not yet delivered, without verdicts. Runs the
       256-cycle init sweep of every bank with every ``ingN_ready`` low, then
       opens the ports. A register request raised during the reset waits
       without an acknowledge and is carried out 31 core cycles after the
       reset has ended.
   * - ``reg_rst_n``
     - Clears the ``reg_clk`` side of the handshake (``csr_ack`` low,
       ``csr_rdata`` zero). Traffic and register contents are unaffected. An
       access that the core has already taken is finished without an
       acknowledge, and the next rising ``csr_req`` is a new access.

Two cases at the edges of an access behave otherwise (*Carnotite-QSA design
review*, R20 and R21, now in the interface and covered by the bench's
``reg_reset`` and ``core_reset`` runs). An access that the core finishes in the
first three ``reg_clk`` cycles after ``reg_rst_n`` falls can still be
acknowledged, and it takes effect. A write that the core has already carried
out when ``core_rst_n`` falls can be acknowledged after the reset has cleared
it. Software should therefore program the registers again after any core
reset.

Supply and bumps
================

The block has one VDD/VSS pair. It expects 54 bumps with 16 um pads on a
50 um grid over the L, centred at odd multiples of 25 um, VDD and VSS
alternating in both directions (27 each), none whose pad reaches over the
notch or past the edge. Each bump feeds the M9 straps of its own net under
its pad, and sign-off feeds the grid at those 432 points (216 per rail). The
top's straps are on M9 and M8 (2 um wide, in pairs every 6 um) and on M7
(every 5.4 um), and each slice joins at its M6 supply pins. A change to the
bumps over the block needs a new IR run.

The static IR limit of 3% at 1.25 times full-load power is split into 2.0% for
the top grid and 0.4% inside the slice at full load. The figures below rest
on the SRAM power of the specification (3.0 mW per enabled macro and 0.2 mW
per disabled one), so they are estimates.

======  =========  ===========  ===========  ===================================
Rail    Top-9      Slice-7      Both         Both at 1.25 times full load
======  =========  ===========  ===========  ===================================
VDD     1.190%     0.180%       1.370%       1.713%, limit 3%
VSS     1.080%     0.180%       1.261%       1.576%, limit 3%
======  =========  ===========  ===========  ===================================

Power
=====

Standard-cell power of the routed top of run top-17 with eight slices of run
slice-9, release 1.1 (``make power-final``, typical corner):

================  ================================  =========  =============  ===========
Workload          Traffic                           Power      Share of full  Limit
================  ================================  =========  =============  ===========
``full_load``     four entries a cycle, every bank  35.56 mW   reference
``quarter_load``  one entry a cycle                 14.04 mW   39.5%          40%
``idle``          no entries, scrub visits only     2.34 mW    6.6%           15%
================  ================================  =========  =============  ===========

Each slice's root clock gate opens only for the edges that an entry needs, so
the slices alone come to 36.9% at quarter load (6.94 of 18.81 mW). The top's
clock tree above its local gates runs every cycle and keeps the whole near
40% (the top alone: 7.10 of 16.75 mW, 42.4%). Release 1.0 (run top-14) read
40.3% before the top's counters, route counts and verdict lanes were put
behind gates. The power reports also give SRAM power, from the memory's
typical-only Liberty view, as an estimate (75.1 mW at full load, 43.6 mW at
quarter load and 4.5 mW at idle).

Test port
=========

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 44

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_bist_run``
     - What happens
   * - Functional
     - 0
     - 0
     - 0
     - normal traffic on both clocks
   * - Scan shift
     - 1
     - 1
     - 0
     - root gates held open by ``test_mode``, every local gate by
       ``test_scan_en``, both clocks at 10 ns
   * - Scan capture
     - 1
     - 0
     - 0
     - root gates open, local gates follow their own enables
   * - Memory BIST
     - 0
     - 0
     - 1
     - March C- on all 32 SRAMs at 850 MHz

``test_mode`` and ``test_scan_en`` are static in each mode and are timed
under case analysis.

Scan chains
-----------

=============  =========================================  ==================================
Chains         Contents                                   Flops (top-17, ``make scan-shift``)
=============  =========================================  ==================================
0 to 15        a top segment, then one slice chain        2,506 to 2,509
16             the ``reg_clk`` flops                      85
=============  =========================================  ==================================

Chain ``i`` below 16 runs through slice ``i/2`` and is shifted on
``core_clk``, and chain 16 is shifted on ``reg_clk``. Every chain is
non-inverting from pin to pin. ``make scan-shift`` shifts patterns through
every chain of the final netlists, and ``make scan-capture`` checks one
capture edge flop by flop, which passed on all 17 chains of the top of
release 1.1 (run top-17) and both of its slice (run slice-9).

Memory BIST
-----------

#. Raise ``test_bist_run`` with ``test_mode`` at 0. Ingress stops and the
   block drains. BIST starts with verdicts still held in the reorder buffer,
   and waits for the verdict port only if the tickets have run out.
#. Wait for ``test_bist_done``. March C- takes about 2,560 core cycles.
#. Read ``test_bist_fail``. It is 1 if any of the 32 SRAMs failed. Per-slice
   results are not visible at the pins.
#. Drop ``test_bist_run``. The init sweep clears every word, and ready rises
   on the ingress ports after about 256 cycles.

``STATUS[2]`` and ``STATUS[3]`` show the same results over the register port.
``make bist-final`` runs this sequence on the final netlists of release 1.1
(runs top-17 and slice-9). There ``test_bist_done`` rose 2,573 cycles after ``test_bist_run``
with ``test_bist_fail`` low, and each planted stuck cell raised the fail of
its own slice only.

Register programming
====================

The register port takes ``csr_we``, ``csr_addr`` and ``csr_wdata`` into
``reg_clk`` registers at the edge at which it raises its request to the core,
normally the first edge that sees ``csr_req`` high, but later while the core
still finishes or releases an earlier access. They must therefore be valid
with the request, within the port's 5 ns budget, and held until ``csr_ack``
rises.

After reset
-----------

#. Release both resets.
#. Read ``STATUS`` until bit 0 (init done) is 1.
#. Write ``SLICE_EN`` and ``TS_RATE`` if the reset values do not suit.
#. Load and commit a slot map if the reset map does not suit.

Slot-map commit
---------------

#. Write ``SHADOW_MAP[g]`` for every group that changes. The map must be a
   permutation of the 32 places ``{slice, row}``, or two groups will share
   state words.
#. Read ``SHADOW_MAP`` back if desired.
#. Write 1 to ``MAP_COMMIT``. The acknowledge comes when the commit has
   finished. Ingress is held for the drain, a 32-cycle scan of the map for
   moved groups and 64 cycles for each row that the busiest slice clears,
   from a little over 100 to about 300 core cycles, and the acknowledge then
   crosses to ``reg_clk``.
#. Read ``ACTIVE_MAP`` to confirm.

Every moved group starts as never written, so its first entry for each slot
is accepted. To swap groups 0 and 8 under the reset map, write 0x01 to
``SHADOW_MAP[0]`` (slice 0, row 1), write 0x00 to ``SHADOW_MAP[8]``
(slice 0, row 0), then write 1 to ``MAP_COMMIT``.

Timestamp rate
--------------

``TS_RATE`` is the number of timestamp units in 1,024 core cycles, rounded
down. For nanosecond timestamps at 850 MHz that is 1,204, and the reset value
of 1200 is a little lower. During traffic the rate must never exceed the true
rate.

During idle periods the block's newest timestamp lags the true time by the
rate error, 0.39% with 1200. Software needs no action for this. Once the timer
alone has moved the newest timestamp by 2^31 units, the block drops it, and
the first entry after the idle period sets it afresh. ``TS_RATE`` must stay
below 2^20, so that the scrub clears every stored word first. The entries'
own timestamps must also advance by less than 1,044,000 units per 1,024 core
cycles, which keeps the advance between two scrub visits of a word (at most
263,173 core cycles apart) below 2^28 units.

A small lead of ``NEWEST_TS`` over the true time is harmless, because entries
are judged late only when they trail it by 2^30 units. ``TS_RATE`` = 0 leaves
the newest timestamp standing still during idle, and then the first entries
after a long idle period can be judged late.

Estimates
=========

These figures are estimates, for the reasons given:

* SRAM timing. The memory has a typical view only, so it is derated by 10% at
  every corner instead of being timed at SS and FF.
* SRAM power, and the IR drop that rests on it. The IR analysis counts the
  specification's 3.0 mW per enabled macro (96 mW for all 32 at full load),
  and the power reports take the memory's typical-only Liberty view.
* The top's IR drop counts each slice at the power of the slice's own run
  (22.80 mW, slice-9), and the figure at 1.25 times full load scales the
  measured drop, which holds because static analysis is linear in the load.

What stays open
===============

Release 1.1 is signed off at both levels: commit 5eaeed0, built as runs
slice-9 and top-17, gave SIGNOFF PASS at the release bars for the slice and
the top, and the project's own checks pass on that build. One ``make
signoff`` from a clean checkout with the same build inputs rebuilt that
layout byte for byte and passed every step (*Release 1.1 build*). What is
open:

* Quarter-load power is 39.5% of full load, within the 40% limit but short of
  the 38% that the specification's budget aims at; the top's always-on clock
  tree is what remains of it.
* The scan enable reaches its farthest flops through 32 buffers, 3.52 ns
  after the pin at SS on top-17 (``make scan-enable-delay``). Sign-off holds
  ``test_scan_en`` by case analysis in every mode, so this path is timed only
  by that report: the tester should change the enable at least 3.6 ns before
  the next ``core_clk`` edge, which the 10 ns scan clock allows.
* Top builds since commit ba5f408 repeat bit for bit; top-14, the layout of
  release 1.0, cannot be rebuilt.
* The reset cases R20 and R21 are specified and covered by the bench.
