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

The picture shows the routed slice (M4 to M6, run slice-7). The routed top of run top-9 (M4 to
M7, with its 954 routing violations left) is in `runs/qsa_top_route.png` and its placement in
`runs/qsa_top_place.png`.

## Status

Not signed off. The slice is routed to GDS and signed off: `signoff run signoff/qsa_slice.toml`
gives SIGNOFF PASS on run slice-7, rebuilt from the committed flow at commit f486ee9
(`runs/runs.csv`). The top is routed to GDS with violations in run top-9 (commit f486ee9, build
steps in `runs/qsa_top_route.rst`): the detailed route was stopped after its fifth pass with
954 violations. Its first full `signoff run signoff/qsa_top.toml` failed 11 checks, four of them
on faults of the top's sign-off configuration. With the configuration fixed (commit 5f043e1), a
second full run on the same layout ends in `SIGNOFF OPEN qsa_top (not signed off): 20 passed;
open: size, crossings, macros, routing, drc, lvs, slack, clocks, electrical`: structure, equiv
and rtl pass, and crossings fails only on the register port's data pins, a fault of the check
that a project check stands in for (`runs/qsa_top_eco.rst`). Every failing check is listed in
`signoff/pending` with its figure and cause. The timing ECO on top-9 (run top-9e, `make eco-top`) repairs setup and hold to
+10.1 and +8.0 ps before routing, but its detailed route stopped twice with DRT-1231 in the third pass,
so no ECO layout exists yet. The RTL is frozen at commit 213dd19.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained throughput, full load | at least 3.96 entries a cycle | 3.998 (3.989 in sign-off's bench) | bench `full_load`, 213dd19; top-9 sign-off |
| latency from idle | at most 16 cycles | 10 | bench `idle_latency`; top-9 sign-off |
| bench, coverage, mutants, gate simulation (top) | all pass | pass (gatesim 24 of 24 on the routed top's netlist) | top-9 sign-off, f486ee9 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice-7, f486ee9 |
| slice setup SS, hold FF, routed | no violation | +15.9 ps, +5.3 ps | slice-7 sign-off |
| slice DRC, LVS, routing | clean | clean | slice-7 sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 checks passed; failed: slack, clocks, electrical, routing, DRC, LVS (89 shorts), structure, crossings, equiv, rtl, macros; open: size (`signoff/pending`) | top-9 sign-off, f486ee9 |
| top sign-off with the fixed configuration | SIGNOFF PASS | SIGNOFF OPEN, 20 checks passed (structure, equiv, rtl with 8,674 of 8,674 registers proved, gatesim, mutants among them); open: slack, clocks, electrical, routing, DRC, LVS, macros, crossings (tool row: 43 register-port data crossings in mode bist), size | second top-9 sign-off, cc65032 |
| register-port capture (stands in for the crossing check) | every access register behind the request synchronizer | 43 of 43 | `make design-checks-top`, top-9 |
| top timing ECO | routed, no violation | +10.1 ps setup, +8.0 ps hold before routing; detailed route stops with DRT-1231 | top-9e (`runs/qsa_top_eco.rst`) |
| top detailed route | no violation | 954 after five passes (54,855, 19,576, 17,497, 2,692, 954) | top-9 |
| top setup SS / hold, routed | no violation | -66.2 ps (87 endpoints) / -14.1 ps (2 scan inputs) | top-9 sign-off |
| flat timing, both levels | no violation | setup -72.4 ps SS, hold -24.0 ps SS and -16.2 ps FF; no miss into or out of a slice | `make flat-timing`, top-9 and slice-7 |
| scan shift, every chain | every bit through | slice 2 chains (1,950 and 1,948), top 16 chains of 2,486 to 2,489 and the 42-flop reg_clk chain: pass on the final netlists | `make scan-shift`, top-9 and slice-7 |
| four-state reset simulation | no X after reset | pass | `make reset-x`, f486ee9 |
| top own logic cells | at most 78,000 (1.5 times the planned 52,000) | 51,651 logic cells, 60,040 counted by the size check: pass | top-9 synthesis; `signoff run --only size`, 768e643 |
| flops behind clock gates | at least 92% at each level | slice 98.2%, top 93.3% | design checks, slice-7 and top-9 |
| SLVT share | at most 35% of instances | slice 1.0%, top 0.9%, whole design 1.0% | design checks, slice-7 and top-9 |
| top clock: insertion, slices against top flops | at most 700 ps, within 100 ps | 521.9 ps; slices -67.3 to -0.2 ps | design checks, routed top-9 (SS) |
| top clock: skew across top flops | at most 150 ps | 164.4 ps (missed) | design checks, routed top-9 (SS) |
| top static IR drop | at most 2.0% | 1.19% VDD, 1.08% VSS, fed from the 216 bump points (estimate: each slice counts with its own run's power) | top-9 sign-off |
| idle power, standard cells | at most 15% of full load | 10.4% (3.56 of 34.09 mW) | `make power-final` on the routed top-9 |
| quarter-load power, standard cells | at most 40% of full load | 44.3% (missed) | `make power-final` on the routed top-9 |
| SRAM enabled only in access cycles | every bank within its bound | 32 of 32 banks, every workload | `make power-final` on the routed top-9 |
| slice utilization at start | 54% | 54.0% | slice-7 design checks |
| channel width between slices | at most 12 um | 10.75 um | top-9 design checks |
| cells in all | about 216,000 | 8 x 17,933 + 62,995 = 206,459 placed and routed | slice-7, top-9 |

What is open:

- The top's detailed route was stopped after five passes with 954 violations (204 shorts),
  so LVS finds 89 shorts and the layout is not clean. The deck's M6.S.1 errors all sit on the
  grid's M5-M6 via pads, which `flow/qsa_top/pdn_pads.tcl` redraws (in the flow after commit
  f486ee9, not yet in a routed layout).
- Timing of the routed top misses: setup -66.2 ps from slice 7 into the reorder buffer, where
  the path spends 393 ps of repeated wire across the hub and 539 ps in the buffer's select
  logic; hold -14.1 ps on two scan inputs; port skew on vrd_valid and skew across the top's
  flops, both from flops alone on a clock gate's output, a leaf level ahead of the rest; clock
  slew on three flops of two long leaf nets; and data slew and capacitance on 47 pins.
- The timing ECO (`make eco-top`, run top-9e) corrects all of these before routing and takes
  the pad fix and the routed slice's implant obstructions, but its detailed route stopped twice
  with DRT-1231 on the D pin of one flop whose surroundings it did not change, most likely
  because that pin kept top-9's wire while the new cell masters changed its access point. The
  script now clears every wire for a full reroute, which is not yet measured, so the views, the
  layout picture, sign-off and the project's checks read top-9.
- The sign-off crossings check fails on the register port's 43 data crossings in mode bist:
  it takes the data pins as asynchronous inputs and accepts only a synchronizer of an
  asynchronous input as their qualifier, while theirs synchronizes the reg_clk register
  `csr_request`. The row in `signoff/pending` starts with 'tool:', and
  `tests/design_checks/register_port.tcl` stands in (`make design-checks-top`).
- Run top-9 was placed against slice views written from the placed slice (to start the top
  while the slice routed), so sign-off's macros check finds the routed slice's SLVT implant
  obstructions missing from the abstract that the top was built with. `make signoff` builds
  the top from the routed slice's views.
- Quarter-load power is 44.3% against
  40% on the routed top-9 (7.40 mW of the quarter load's 15.10 mW is the top's, whose clock
  tree above its gates runs every cycle; coarse gates for whole top units are not built).
- Flat timing finds no setup or hold miss on paths into or out of a slice; its worst hold
  misses are the top's input ports (test_scan_in first, then vrd_ready and ingress data at FF).
  Its setup miss (-72.4 ps) is the same slice-7 path that sign-off reports.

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
