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

The picture shows the routed top of run top-13 (M4 to M7, from its GDS with the eight slices
merged). The routed slice is in `runs/qsa_slice_route.png` (run slice-7, whose layout slice-8
repeats).

## Status

Signed off on the sign-off command's release bars, with one own target missed. `signoff run
signoff/NAME.toml --release` gives SIGNOFF PASS at both levels at commit e1ea378: 29 checks on
the routed slice of run slice-8 and 30 checks on the routed top of run top-13b, whose eight
slices are slice-8's layout (`runs/qsa_release.rst`). The top meets setup by +10.6 ps at SS and
hold by +8.7 ps at FF in every mode, routes and passes DRC and LVS with no marker, and proves
every register against the RTL. The project's own checks pass on top-13, whose final netlist
top-13b keeps unchanged (only the router's patches differ between the two), apart from
quarter-load power, which is 40.5% of full load against 40% after three attempts and stays
listed in `signoff/pending`.

Not yet shown: one `make signoff` from a clean checkout that ends in SIGNOFF PASS at both
levels. Such a run was started from a fresh clone of this flow; its slice came out bit for bit
equal to slice-8, but its top's global placement differs from top-13's from the first
iteration on the same thread count, so its top is a layout of its own, and its result is not
in this record. No release is tagged until it passes.

Top-13b is run top-13's detailed route (commit 4be9170, without a pass cap, clean after seven
passes in 1 h 25 min on 12 threads) finished again with the finish step of commit af43f94. The
first finish of top-13 ran the extraction of its Vt-swap ECO in the session that then wrote the
final database, and extraction drops the router's patches, so sign-off's routing and DRC
checks found 40,909 M2 minimum-area and 58,784 V1 enclosure errors that the router had
cleared, and LVS missed 10 stubs of M2. The finish step now extracts in a session of its own.

Since top-12 the top's synthesis maps the router queues and merge pool to flops at their RTL
shape, so that sign-off's RTL check can pair every register by name, and the release registers
that hold equal values are kept apart. The grid's square M6 patch between the M5-M6 and M6-M7
vias is gone. Every slice has a clock tap that the balance can pad, the tree builder's dummy
loads are removed and the balance pads are the smallest buffers. Repair keeps 30 ps of setup
and 20 ps of hold back before routing, and the finish step swaps the logic of any path still
short of 10 ps to SLVT, in place and without rerouting. Each class of violation, its cause and
fix, and the figures before and after are in `runs/qsa_top_closure.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained throughput, full load | at least 3.96 entries a cycle | 3.977 lowest and 3.990 mean over seeds 1 to 30 (`make bench-seeds`); 3.989 in sign-off's bench | rtl-b, f846f8d; top-13 sign-off |
| throughput at `INGRESS_DEPTH` 4 and 8 | at least 3.96, two a cycle into each of two slices | 18 of 18 pass (3.989 to 3.994) | `make bench-depth`, f846f8d; again in CI at 1218188 |
| latency from idle | at most 16 cycles | 11 | bench `idle_latency`; top-13 and slice-8 sign-off |
| bench, coverage, mutants (RTL) | all pass | 12 runs pass; lines 99.9%, branches 99.8%; mutants 29 of 30 and 20 of 20 in control logic at the top, 30 of 30 and 19 of 20 at the slice | `signoff run`, 1218188 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-8 layout, 2a7bc69 |
| slice setup SS, hold FF, routed | no violation | +15.9 ps, +5.3 ps | slice-8 sign-off |
| slice DRC, LVS, routing | clean | clean | slice-8 sign-off |
| top detailed route | no violation | 0 after seven passes (29,864, 4,753, 3,112, 45, 5, 5, 0); no antenna violation | top-13, 4be9170 |
| slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice-8 layout, `--release` at e1ea378 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks (top-13, finished first with the in-session extraction: 26 pass, routing and DRC fail) | top-13b layout, `--release` at e1ea378; top-13 at 1218188 |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels, own checks pass | not recorded: started, its top a layout of its own | - |
| top setup SS / hold FF, routed | no violation | +10.6 ps / +8.7 ps (top-12: -28.0 / -2.3) | top-13 sign-off |
| top slew, capacitance | within the limits | none over; worst slew 0.3167 ns against 0.32 ns | top-13 sign-off |
| flat timing, both levels | no violation | setup +10.6 ps SS, hold +8.2 ps FF; no miss into or out of a slice | `make flat-timing`, top-13 and slice-8 |
| top clock: skew across top flops | at most 150 ps | 73.1 ps (top-12: 91.1); sign-off's port skew 43.9 ps | design checks, routed top-13 (SS) |
| top clock: insertion, slices against top flops | at most 700 ps, within 100 ps | 527.5 ps; slices -14.1 to +6.1 ps (top-12: slice 7 at -121.1) | design checks, routed top-13 (SS) |
| top static IR drop | at most 2.0% | 1.18% (8.2 mV), fed from the 216 bump points (estimate: each slice counts with its own run's power) | top-13 sign-off |
| scan shift, every chain | every bit through | 17 top chains and 2 slice chains, 17,605 cycles: pass | `make scan-shift`, top-13 and slice-8 |
| scan capture | each chain observes its logic | pass (17 chains, 40,174 flops, 32 patterns) | `make scan-capture`, top-13 and slice-8 |
| memory BIST on the final netlists | done, no fail; a planted stuck cell fails | done after 2,573 cycles with `test_bist_fail` low; every planted stuck cell raises it | `make bist-final`, top-13 and slice-8 |
| four-state reset simulation | no X after reset | pass | `make reset-x`, in CI at 1218188 |
| idle power, standard cells | at most 15% of full load | 7.6% (2.67 of 35.33 mW) | `make power-final`, routed top-13 and slice-8 |
| quarter-load power, standard cells | at most 40% of full load | 40.5% (14.29 of 35.33 mW, missed after three attempts; top-12: 40.8%, top-9: 44.3%) | `make power-final`, routed top-13 and slice-8 |
| SRAM enabled only in access cycles | every bank within its bound | 32 of 32 banks, every workload | `make power-final`, routed top-13 |
| top own logic cells | at most 78,000 (1.5 times the planned 52,000) | 61,279 counted by the size check: pass | top-13 sign-off |
| flops behind clock gates | at least 92% at each level | slice 98.2%, top 96.3% | design checks, slice-8 and routed top-13 |
| SLVT share | at most 35% of instances | top 1.9%, whole design 1.3% | design checks, routed top-13 |
| slice utilization at start | 54% | 54.0% | slice-8 design checks |
| channel width between slices | at most 12 um | 10.75 um | top-13 design checks |

What is open:

- `make signoff` from a clean checkout has not finished in this record (see Status). The top's
  global placement does not repeat from run to run at a pinned thread count, so a clean
  rebuild gives a top layout other than top-13b, which it must sign off again.
- Quarter-load power is 40.5% of full load against 40%, after three attempts (per-entry
  clocking, then the top's dummy loads and balance pads). The top's clock tree above its local
  gates runs every cycle (1.9 mW of the top's 7.67 mW at quarter load on top-12, by
  `make power-breakdown`). It stands in `signoff/pending` with its figure and cause.
- The slice's mutants check catches 30 of 30 mutants and 19 of 20 in control logic. Mutant 101
  (the return verdict register loading in cycles without a verdict) and, at the top, mutant 18
  (a slice root gate's test enable inverted) change nothing that the specification defines at
  a port (*Carnotite-QSA design review*, section *Mutants that no port shows*).
- The sign-off command's DRC reads 379 of the top's 1,891 windows in a run; the release run
  read the same 379 as the earlier runs, and other windows need another `--seed`.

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
