# Carnotite-QSA

Carnotite-QSA is the mass-quote sequence arbiter of an options exchange gateway chip. Four
ingress ports deliver up to four bulk-quote entries a cycle. A merge pool releases them in
timestamp order with a ticket each, a router steers each entry to one of eight slices by its
slot, and each slice runs a compare-and-swap against the slot's state in SRAM, rejecting late,
duplicate and reordered entries. A 48-ticket reorder buffer returns the verdicts in ticket
order, four a cycle, on a 128-bit verdict port. The block targets ASAP7 at 850 MHz (1.176 ns)
and is built in two levels: `qsa_slice` (hardened once, placed eight times, 4 SRAMs each) and
`qsa_top` (an L-shaped outline around the packet-decode block's notch).

![routed slice, M4 to M6](runs/qsa_slice_route.png)

The picture shows the routed slice (M4 to M6, run slice-7, whose layout slice-8 repeats). The
routed top of run top-9 (M4 to M7, with its 954 routing violations left) is in
`runs/qsa_top_route.png` and its placement in `runs/qsa_top_place.png`.

## Status

Not signed off. The slice signs off: `signoff run signoff/qsa_slice.toml` gives SIGNOFF PASS
(29 checks) on run slice-8, rebuilt from the committed flow on the final RTL at commit ac86450.
Its layout came out the same as slice-7's. The top was rebuilt from synthesis on the final RTL
as run top-12 (flow of commit c6440af, RTL of a488c40, against slice-8's routed views). At
global route it has no overflow, setup and hold are met in the flow, and the project's design
checks pass, skew across the top's flops included (106.8 ps against 150). Its detailed route, without a pass cap, went from 38,215 violations after the first pass to 9,179 after the second (top-9: 54,855 and 19,576) and had not finished when this commit was made, so no routed top-12 exists yet and the top's sign-off, views and own checks on a routed layout still come from top-9 (SIGNOFF OPEN, 20 checks passed, on the RTL before the changes listed in the specification's section *RTL freeze*). A third of the second pass's violations are M6 spacing to a square grid patch at each strap, whose removal is the next flow change (`runs/qsa_top_closure.rst`).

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
| top global route (top-12) | no overflow, timing nearly met | no overflow (M2 30.2%, M3 24.9%, M4 24.0%); setup +0.6 ps and hold +10.0 ps in the flow | top-12, c949792 |
| top detailed route | no violation | 38,215 and 9,179 after two passes, not finished (top-9: 954 after five, capped) | top-12 |
| top sign-off | SIGNOFF PASS | last full run on a routed top: SIGNOFF OPEN, 20 passed; open: size, crossings, macros, routing, drc, lvs, slack, clocks, electrical | top-9, cc65032 |
| top setup SS / hold, routed | no violation | -66.2 ps / -14.1 ps | top-9 sign-off |
| top clock: skew across top flops | at most 150 ps | 106.8 ps at global route (top-9 routed: 164.4 ps) | design checks, top-12 at global route |
| top clock: insertion, slices against top flops | at most 700 ps, within 100 ps | 635.4 ps; slices -95.3 to -18.3 ps | design checks, top-12 at global route |
| scan shift, scan capture, BIST and gate simulation on the final netlists | every chain, every SRAM | pass on top-9 and slice-7 (`make scan-shift`, `scan-capture`, `bist-final`) | top-9, slice-7 |
| quarter-load power, standard cells | at most 40% of full load | 44.3% on top-9 (missed); 40.8% estimated for the final RTL | `make power-final` on top-9; `runs/power_breakdown.rst` |
| idle power, standard cells | at most 15% of full load | 10.4% | `make power-final` on top-9 |
| top own logic cells | at most 78,000 (1.5 times the planned 52,000) | 60,040 counted by the size check on top-9's netlist: pass | `signoff run --only size`, 768e643 |
| flops behind clock gates | at least 92% at each level | slice 98.2%, top 96.3% | design checks, slice-8 and top-12 at global route |
| SLVT share | at most 35% of instances | top 1.2%, whole design 1.1% | design checks, top-12 at global route |
| slice utilization at start | 54% | 54.0% | slice-8 design checks |
| channel width between slices | at most 12 um | 10.75 um | top-12 design checks |

What is open:

- The top-12 detailed route had not finished, so routing, DRC, LVS, slack, clocks,
  electrical, macros and crossings have no sign-off figure on the final RTL. Their top-9
  figures and causes stand in `signoff/pending`.
- M6 spacing between signal wires and a 0.054 um square grid patch at every rail under every M7
  strap is a third of the violations after the second detailed pass; the flow does not yet
  remove the patch.
- Quarter-load power is 44.3% of full load on top-9 against 40%, and the estimate for the final
  RTL (40.8%) still misses; no routed run has measured it.
- The slice's mutants check passes on its rate with survivors 17, 19, 30 and 101 that have no
  better test yet; at the top, mutant 18 (a slice root gate held open) has no behavior the
  specification defines apart from power (*Carnotite-QSA design review*, section *Mutants that
  no port shows*).
- Design review R23 (the new clock-gate enables fed from slice outputs) is covered at global
  route only, where top-12's flow timing has no setup miss, gate enables included.
- The timing ECO on a routed database (`make eco-top`) has no routed result; its last runs on
  top-9 stopped with DRT-1231.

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
| `make eco-top` | the timing ECO on the routed top (`flow/qsa_top/eco.tcl`), written as the flow's eco variant; its full reroute is not yet measured |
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
