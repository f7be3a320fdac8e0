# Carnotite-QSA

Carnotite-QSA is the mass-quote sequence arbiter of an options exchange gateway chip. Four
ingress ports deliver up to four bulk-quote entries a cycle. A merge pool releases them in
timestamp order with a ticket each, a router steers each entry to one of eight slices by its
slot, and each slice runs a compare-and-swap against the slot's state in SRAM, rejecting late,
duplicate and reordered entries. A 48-ticket reorder buffer returns the verdicts in ticket
order, four a cycle, on a 128-bit verdict port. The block targets ASAP7 at 850 MHz (1.176 ns)
and is built in two levels: `qsa_slice` (hardened once, placed eight times, 4 SRAMs each) and
`qsa_top` (an L-shaped outline around the packet-decode block's notch).

![routed top, M4 to M7](runs/qsa_top_route.png)

The picture shows the routed top of run top-12 (M4 to M7, from its GDS with the eight slices
merged). The routed slice is in `runs/qsa_slice_route.png` (run slice-7, whose layout slice-8
repeats).

## Status

Not signed off. The slice signs off: `signoff run signoff/qsa_slice.toml` gives SIGNOFF PASS
(29 checks) on run slice-8, rebuilt from the committed flow on the final RTL at commit ac86450.
Its layout came out the same as slice-7's. The top was rebuilt from synthesis on the final RTL
as run top-12 (flow of commit c6440af, RTL of a488c40, against slice-8's routed views). At
global route it has no overflow, setup and hold are met in the flow, and the project's design
checks pass, skew across the top's flops included (106.8 ps against 150). Its detailed route, without a pass cap, went 38,215, 9,179, 6,262, 274 and 0 violations in five passes (1 h 41 min on 12 threads). Sign-off ran on the routed top in three parts (function checks, layout checks, DRC), to fit the time left, and routing, LVS, macros, crossings, clocks, structure, equivalence, the grid, IR drop and gate-level simulation pass. Open are setup (-28.0 ps on 33 endpoints at SS) and hold (-2.3 ps on one endpoint at FF), one pin 3 ps over the slew limit, and the rtl check, which counts 3,763 registers as differing from the RTL while the final netlist is proved equal to the synthesized one and passes every gate-level bench run (cause not found). The DRC part fails on one rule, 79,388 M6.AUX.3 ('M6 may not bend') errors, listed with its likely cause.

Since top-9 the reorder buffer registers its return lanes, which takes the slice-7 path off
the critical list, and the release stage counts retiring tickets as free in their own cycle,
which keeps `full_load` at 3.977 entries a cycle or more over 30 seeds. The register port
captures the host's access on `reg_clk`. The clock tree pads lone gated flops to the latest
gate of their own tap and splits the long leaf nets that the tree builder had given a dummy
load. The top is floorplanned with the routed slice's views, and its own abstract keeps the
decode block's notch free. Each class of violation, its cause and fix, and the figures before
and after are in `runs/qsa_top_closure.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained throughput, full load | at least 3.96 entries a cycle | 3.977 lowest and 3.990 mean over seeds 1 to 30 (`make bench-seeds`); 3.989 in sign-off's bench | rtl-b, f846f8d; slice-8 sign-off |
| throughput at `INGRESS_DEPTH` 4 and 8 | at least 3.96, two a cycle into each of two slices | 18 of 18 pass (3.989 to 3.994) | `make bench-depth`, f846f8d |
| latency from idle | at most 16 cycles | 11 | bench `idle_latency`; slice-8 sign-off |
| bench, coverage, mutants (RTL) | all pass | 12 runs pass; lines 99.9%, branches 99.8%; mutants 28 of 30 and 19 of 20 in control logic at the top (29 of 30 with both new benches), 27 of 30 and 19 of 20 at the slice | `signoff run --only design,bench,coverage,mutants`, 694aaa3 and 83725d3 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-8, ac86450 |
| slice setup SS, hold FF, routed | no violation | +15.9 ps, +5.3 ps | slice-8 sign-off |
| slice DRC, LVS, routing | clean | clean | slice-8 sign-off |
| top detailed route | no violation | 0 after five passes (38,215, 9,179, 6,262, 274, 0); no antenna violation | top-12, c949792 |
| top sign-off | SIGNOFF PASS | not signed off; in parts: 20 checks pass (routing, lvs, macros, crossings, clocks among them); open: slack, electrical; failed: rtl, drc (M6.AUX.3) | top-12, 0e7c702 and 03a8f2f |
| top setup SS / hold FF, routed | no violation | -28.0 ps (33 endpoints) / -2.3 ps (1 endpoint); top-9: -66.2 / -14.1 | top-12 sign-off |
| top slew, capacitance | within the limits | one pin at 0.3223 ns against 0.32 ns; top-9: 46 pins and one load | top-12 sign-off |
| flat timing, both levels | no violation | setup -28.0 ps SS, hold -2.3 ps FF, the same paths as sign-off; no miss into or out of a slice | `make flat-timing`, top-12 and slice-8 |
| top clock: skew across top flops | at most 150 ps | 91.1 ps (top-9: 164.4); sign-off's clock slew 58.2 ps and port skew 56.0 ps pass | design checks, routed top-12 (SS) |
| top clock: insertion, slices against top flops | at most 700 ps, within 100 ps | 575.1 ps; slice 7 at -121.1 ps (missed), the others within 100 | design checks, routed top-12 (SS) |
| top static IR drop | at most 2.0% | 1.18% VDD, 1.07% VSS, fed from the 216 bump points (estimate: each slice counts with its own run's power) | top-12 sign-off |
| scan shift, every chain | every bit through | 17 top chains and 2 slice chains, 17,605 cycles: pass | `make scan-shift`, top-12 and slice-8 |
| scan capture | each chain observes its logic | pass | `make scan-capture`, top-12 and slice-8 |
| memory BIST on the final netlists | done, no fail; a planted stuck cell fails | done after 2,573 cycles with `test_bist_fail` low; every planted stuck cell raises it | `make bist-final`, top-12 and slice-8 |
| four-state reset simulation | no X after reset | pass | `make reset-x`, 0e7c702 |
| idle power, standard cells | at most 15% of full load | 8.1% (2.90 of 35.79 mW) | `make power-final`, routed top-12 and slice-8 |
| quarter-load power, standard cells | at most 40% of full load | 40.8% (14.61 of 35.79 mW, missed; top-9: 44.3%) | `make power-final`, routed top-12 and slice-8 |
| SRAM enabled only in access cycles | every bank within its bound | 32 of 32 banks, every workload | `make power-final`, routed top-12 |
| top own logic cells | at most 78,000 (1.5 times the planned 52,000) | 60,040 counted by the size check on top-9's netlist: pass | `signoff run --only size`, 768e643 |
| flops behind clock gates | at least 92% at each level | slice 98.2%, top 96.3% | design checks, slice-8 and top-12 at global route |
| SLVT share | at most 35% of instances | top 1.2%, whole design 1.1% | design checks, top-12 at global route |
| slice utilization at start | 54% | 54.0% | slice-8 design checks |
| channel width between slices | at most 12 um | 10.75 um | top-12 design checks |

What is open:

- Setup misses by 28.0 ps at SS on 33 endpoints, worst from the merge pool's valid flags into the
  route registers, the path that the release stage's ticket count joined; hold misses by 2.3 ps
  at FF on one endpoint. The flow met both at global route. The timing ECO (run top-12e) repairs both before routing (+10.2 and +8.0 ps); its detailed route had not finished.
- One pin (`_099023_/Y`) is 3 ps over the slew limit at SS.
- The rtl check counts 463 registers whose next states differ from the RTL, 3,300 left
  unmatched and 357 undecided, all in the merge pool, release stage, route registers and router,
  although those registers are in the netlist under their RTL names, the final netlist is proved
  equal to the synthesized one and all 24 gate-level bench runs pass. Top-9's netlist, before the
  per-entry clocking and the ticket change, proved every register. The cause is not found.
- Slice 7's registers are clocked 121.1 ps before the top flops' mean (limit 100 ps).
- Quarter-load power is 40.8% of full load against 40%; the top's clock tree above its gates
  runs every cycle.
- DRC finds 79,388 M6.AUX.3 errors ('M6 may not bend'), most likely at the grid's M6 patches (not confirmed).
- Every one of the listed misses stands in `signoff/pending` with its figure and cause.
- The grid still carries a 0.054 um square M6 patch at each rail under each M7 strap, a third of
  the violations after the second detailed pass, which the router cleared by the fifth. Its
  removal is written but not yet in a layout (`runs/qsa_top_closure.rst`).
- The slice's mutants check passes on its rate with survivors 17, 19, 30 and 101 that have no
  better test yet; at the top, mutant 18 (a slice root gate held open) has no behavior the
  specification defines apart from power (*Carnotite-QSA design review*, section *Mutants that
  no port shows*).
- Design review R23 (new clock-gate enables fed from slice outputs): the routed top's misses
  are not sorted by kind of endpoint, so the row stays open.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: sign-off of sources, bench, coverage and mutants at both levels, model self-test, four-state reset check, the slice through placement with its floorplan and scan check, the top's synthesis, and early constraint checks on both levels; its last line counts passed and failed steps |
| `make signoff` | rebuilds every level from a clean checkout to GDS and its views, runs the sign-off command on both levels and then the project's own checks (`tests/signoff.sh`, which counts passed and failed steps) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/qsa_slice/views` and `build/qsa_top/views`, each read back by the tool that uses it; `make views-slice` builds the slice's alone |
| `make design-checks` | utilization, channels, clock-gated share and SLVT share of each level's database, skew and insertion at the top, and the register port's capture behind its request synchronizer |
| `make flat-timing` | both levels flat in sta with each level's parasitics, every mode at SS and FF, one session each |
| `make scan-shift` | traces every scan chain in the final netlists and shifts patterns through all of them |
| `make power-final` | standard-cell power of the final netlists on the three workloads, the power ratios, and the check that each SRAM is enabled only for accesses |
| `make power-breakdown` | standard-cell power of both levels per workload, split into clock network, registers, logic and leakage per unit (`runs/power_breakdown.rst`) |
| `make timing-reports` | the sign-off command's timing, clock and electrical reports at both levels for every mode and corner, flat timing at SS, TT and FF and the top's skew and insertion, summarized with the worst path of each |
| `make ir-reports` | the sign-off command's static drop of slice and top, their sum at 1.25 times full load against 3%, and the drop maps |
| `make final-top` | the top to GDS; its finish step repairs the last setup misses on the routed layout by Vt swaps in place (`flow/qsa_top/final_eco.tcl`) |
| `make bench-seeds` | `full_load` at the package depth under seeds 1 to 30 against the specification's 3.96 entries a cycle (in `make signoff`) |
| `make bench-depth` | the top bench at `INGRESS_DEPTH` 4 and 8: `full_load`, `peak` and `idle_latency` under three seeds against the specification's goals (in CI) |
| `make bist-final` | March C- on all 32 SRAMs through the test port, on the top's final netlist with the eight slice netlists, then with planted stuck cells that must fail |
| `make scan-capture` | one capture edge in every scan chain of the final netlists, checked flop by flop at the scan outputs |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make image-slice-route`, `make image-top-route` | the pictures of the routed slice and top in `runs/` |

Build outputs go to `build/`, which is never committed.

Tools: the installed `signoff` command is the project's sign-off and must be on the PATH. The
flow uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The models
need rumur and a C compiler.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `qsa_pkg`, wrappers in `lib/`, the slice in `slice/`, the top's units in `top/`, `qsa_top.sv` |
| `tb/` | the self-checking top-level testbench and the bench's SRAM model |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library: `common/`, `qsa_slice/`, `qsa_top/` |
| `signoff/` | sign-off configurations and the specification's limits |
| `tests/` | CI and release scripts, floorplan, design, scan shift, flat timing, power and four-state reset checks, test inputs |
| `doc/` | the specification (`plan.rst`), the interface, the design review, integration notes, model checks |
| `runs/` | the runs table, run records and layout pictures |
