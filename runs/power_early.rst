Early slice power on the clock-tree database
=============================================

The slice dominates the block's power, since it is placed eight times, so it
was measured first, on the slice's clock-tree database (``4_cts.odb``) with the
activity of the bench's three power workloads. The run is ``make power-early``
(``tests/power/power.mk``). All figures are for one slice at the kit's typical
corner.

Method
------

The top bench runs with all eight slices replaced by the clock-tree netlist
written from the database, so the dump carries the database's instance and pin
names. Cell models are derived by Yosys from the typical Liberty files at run
time, and the clock gates and the tap cell have small models of the project's own
(``tests/power/qsa_power_cells.v``). The SRAM is the bench's own model. Every
workload first runs in full, where it must end with ``BENCH PASS`` on the
netlist and prints its window (``FIGURE power_window_start_ns`` and
``power_window_end_ns``). A second run dumps slice 0 from the start of that
window and stops at its end, so the dump spans exactly the window.

OpenROAD then reads the database with the typical LVT and SLVT libraries,
estimates parasitics from placement, reads each dump with ``read_vcd`` and
reports power. No ``set_power_activity`` was needed. The dump annotates 66,164
pins (98.4%). The other 1,068 pins belong to clock buffers below the local
gates whose names end in ``/_N_`` (for example
``clkbuf_0_0_0_g_lane[0].u_queue/_1234_``), which the Verilator trace leaves
out. OpenSTA propagates their activity from the gated clock that drives them,
which is annotated, and a buffer passes on its input's activity, so this
changes little.

================  ==============  ========  =========  =======  ===============  =============
Workload          Standard cells  Internal  Switching  Leakage  SRAM (estimate)  Ungated tree
================  ==============  ========  =========  =======  ===============  =============
``full_load``     2.310 mW        1.338     0.942      0.031    9.65 mW          0.580 mW
``quarter_load``  1.041 mW        0.595     0.415      0.032    7.24 mW          0.423 mW
``idle``          0.042 mW        0.005     0.003      0.034    0.57 mW          0.004 mW
================  ==============  ========  =========  =======  ===============  =============

The ungated tree is the 68 buffers below the root gate plus the internal power
of the 96 local gates, whose clock pins it drives. It also feeds 74 other clock
pins (the ungated flops and the four SRAMs). Nothing stands between
``core_clk`` and the root gate, whose own clock pin takes 6 uW at full load.

Results against the budgets
---------------------------

===================================  ===========  ==========================================
Item                                 Limit        Measured
===================================  ===========  ==========================================
``idle`` over ``full_load``          15%          1.8%
``quarter_load`` over ``full_load``  40%          45.0%, missed
Ungated tree, one slice              2.5%         25.1% of the slice, at most 3.1% of the block
===================================  ===========  ==========================================

The full-load report for the slice::

    Sequential             3.92e-04   2.85e-05   1.13e-05   4.32e-04   3.6%
    Combinational          4.53e-04   5.55e-04   1.23e-05   1.02e-03   8.5%
    Clock                  4.93e-04   3.58e-04   7.13e-06   8.58e-04   7.2%
    Macro                  9.14e-03   0.00e+00   5.16e-04   9.65e-03  80.7%

Idle is far inside its budget, because every slice sleeps between scrub visits
and leakage at the typical corner is small. Quarter load misses. Its ungated
tree runs at 73% of its full-load power (0.423 against 0.580 mW), where the
plan assumed the root gate open about 60% of the time. The gated flops and the
logic take 35% of their full-load power, where the plan assumed 25%. The
ungated tree alone is a quarter of the slice's standard-cell power at full
load, which is 0.58 mW per slice. Against the whole block, the share is 3.1%
of eight slices' power, and it falls to the 2.5% limit only if the top's own
logic draws at least 4.7 mW at full load. So both the quarter-load ratio and
the tree limit rest on the tree's size. The root gate's 68 buffers and the 96
local gates are the place to look first, for example fewer and larger gated
groups.

Estimates and what was not checked
----------------------------------

- The SRAM figures come from the kit's typical-only ``fakeram_256x64`` model,
  so they are estimates and are kept out of every ratio.
- Parasitics are estimated from placement. No routed database was used.
- The top's own logic was not measured. On the flat placed top, an RTL dump
  names nets, while ``read_vcd`` annotates only pins, so it would annotate the
  ports alone. That needs a netlist simulation of the top. The block-level
  ratios therefore stand for the slice alone.
- Slices 1 to 7 were simulated but not dumped. The full-load run uses
  uniformly random slots, so their load is taken to match slice 0.
- The simulation has no delays, so glitches are not counted.
- The target rebuilds the simulation every time, which takes about 29 minutes
  (4 threads), almost all of it in compiling the netlist model.
- The checks in ``tests/power/slice_power.tcl`` were each seen to fail: a
  missing dump, an empty dump, a dump read under the wrong scope (0 pins
  annotated) and a dump with half its signals removed (49.3% annotated, below
  the 95% the script requires).
