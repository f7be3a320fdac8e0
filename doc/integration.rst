=================================
Carnotite-QSA integration notes
=================================

Carnotite-QSA is delivered as a hardened top level (``qsa_top``) that
contains eight copies of one hardened slice (``qsa_slice``). The chip sees
only ``qsa_top``. These notes cover what the chip team needs to place it,
connect it, test it and program it. Ports and registers are specified in
*Carnotite-QSA interface*.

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

The SRAMs are ``fakeram_256x64`` macros of the kit. Their timing view is
typical only, so every figure that rests on it (SRAM timing, SRAM power) is an
estimate and is marked as such in the reports. Timing and IR reports come for
every mode and corner, and power reports for the ``idle``, ``quarter_load``
and ``full_load`` workloads.

The slice abstract
==================

The slice is a 91 x 108 um rectangle (400 rows), placed in orientations R0
and MX. All signal pins are on its north edge in its own frame, and its
supply pins are on M6. It uses M1 to M6, so the top may route over it on M7
only, and M8 and M9 carry power. A copy of the slice must not be placed with
a flip that moves its pins off the corridor side, and the row count must stay
even so that mirrored copies keep their rails. The slice is instantiated with
no parameter override. Its lane queue depth comes from the package
(``INGRESS_DEPTH`` = 16).

Outline and pins
================

The top's outline is an L in a 602 x 302 um bounding box. The notch
(x > 301, y > 151) belongs to the packet-decode block.

======================================  ==========================================
Pins                                    Edge
======================================  ==========================================
``ing0_*``, ``ing1_*``                  notch west edge, near the inner corner
``ing2_*``, ``ing3_*``                  notch south edge, near the inner corner
``core_clk``                            notch south edge, beside the inner corner
``vrd_*``                               west edge
``csr_*``, ``reg_clk``, ``reg_rst_n``   south edge
``test_*``, ``core_rst_n``              south edge
======================================  ==========================================

Timing budgets at the top's ports are the specification's: 470 ps of the
``core_clk`` period outside on the ingress ports, 610 ps on the verdict port,
and 5 ns of the ``reg_clk`` period on the register port. Each budget applies
to both directions of its port. Every ``core_clk`` output leaves a flop, and
every input goes first to a flop (after a synchronizer where it is
asynchronous).

Clocks and resets at the boundary
=================================

=============  ===============================================================
Signal         What the chip must provide
=============  ===============================================================
core_clk       850 MHz, or 10 ns in scan shift
reg_clk        100 MHz, any phase to core_clk, or 10 ns in scan shift
core_rst_n     asynchronous, active low, any pulse length
reg_rst_n      asynchronous, active low, any pulse length
test_bist_run  asynchronous level
test_mode      static: 0 in functional and BIST modes, 1 in scan test
=============  ===============================================================

There are no divided or generated clocks at the boundary. Both resets may be
asserted at any time and in any order. The synchronized core reset is
stretched to at least four cycles inside the block. A core reset drops the
traffic in flight and runs a 256-cycle init sweep, after which ready rises on
every ingress port. A reg reset affects only the register handshake.

Power
=====

The block has one VDD/VSS pair. It expects bumps on a 50 um grid over the L,
VDD and VSS alternating, none over the notch, feeding its M9 straps. The top
grid uses M7 to M9, and each slice connects on M6. The IR budget is 2.0% for
the top grid and 0.4% inside the slice at full load, which makes 3.0% at 1.25
times full-load power. That budget assumes the bump pattern above. Any change
to the bumps over the block needs a new IR run.

Scan
====

Scan test uses ``test_mode`` = 1 and ``test_scan_en`` = 1 for shift, with both
clocks at 10 ns.

===========  =========================================  =====================
Chains       Contents                                   Length (estimate)
===========  =========================================  =====================
0 to 15      a top segment, then one slice chain        about 2,300 flops
16           the ``reg_clk`` flops                      about 100 flops
===========  =========================================  =====================

Chain ``i`` below 16 runs through slice ``i/2``. No chain mixes clocks, so
chain 16 is shifted on ``reg_clk`` and the others on ``core_clk``. With
``test_mode`` high the slices' root clock gates are held open.

Memory BIST
===========

BIST runs in functional mode at 850 MHz (``test_mode`` = 0):

#. Raise ``test_bist_run``. Ingress stops and the block drains, which takes
   as long as the verdict port needs to deliver what is in flight.
#. Wait for ``test_bist_done``. March C- takes about 2,560 core cycles.
#. Read ``test_bist_fail``. It is 1 if any of the 32 SRAMs failed. Per-slice
   results are not visible at the pins.
#. Drop ``test_bist_run``. The init sweep clears every word, and ready rises
   on the ingress ports after about 256 cycles.

``STATUS[2]`` and ``STATUS[3]`` show the same results over the register port.

Register programming
====================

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
   finished. Ingress is held for the drain, the 64-cycle clear and the
   crossing, about 100 core cycles in all.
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
below 2^20, so that the scrub clears every stored word first.

A small lead of ``NEWEST_TS`` over the true time is harmless, because entries
are judged late only when they trail it by 2^30 units. ``TS_RATE`` = 0 leaves
the newest timestamp standing still during idle, and then the first entries
after a long idle period can be judged late.
