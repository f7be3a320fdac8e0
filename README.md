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

The picture shows the routed slice (M4 to M6, run slice-6). The placed top is in
`runs/qsa_top_place.png`.

## Status

Not signed off. The slice is routed to GDS and signed off: `signoff run
signoff/qsa_slice.toml` gives SIGNOFF PASS on the layout of run slice-6 at commit 3c37490
(`runs/qsa_slice_signoff.rst`). The top is placed, has its corridor clock trunk and routes
globally without overflow, but has no detailed routing, GDS or sign-off run yet: the first
detailed route (run top-7) stopped on off-track verdict pins after a first pass with 51,889
violations, and the run with both fixes (top-8, commit 3ec2b60) was still in its first
passes when these records were written (`runs/qsa_top_route.rst`). The RTL is frozen at
commit 213dd19. Open items are listed in `signoff/pending` and below.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained throughput, full load | at least 3.96 entries a cycle | 3.998 (3.989 in sign-off's bench) | bench `full_load`, 213dd19 |
| latency from idle | at most 16 cycles | 10 | bench `idle_latency`, 213dd19 |
| bench, coverage, mutants (both levels) | all runs pass, 90% lines and branches, mutant quotas | pass, 99.9% / 99.75% | CI dry run at 82c0be6 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice-6 layout, 3c37490 |
| slice setup, SS, routed | no violation | +19.5 ps | slice-6 sign-off, a26664b |
| slice hold, FF, routed | no violation | +1.2 ps | slice-6 sign-off, a26664b |
| slice static IR drop | at most 0.4% | 0.18% (estimate: SRAM power stated, typical-only model) | slice-6 sign-off, a26664b |
| slice DRC, LVS, routing | clean | clean | slice-6 sign-off, a26664b |
| slice utilization at start | 54% | 54.0% | slice-6, design checks |
| scan shift, every chain | every bit through | slice 2 x 1,949 flops pass; top 16 x 2,487/2,488 and 42 pass on the clock-tree netlist | `make scan-shift`, slice-6 and top-4 |
| top setup after global route, SS | no violation | +0.035 ps after repair | top-8 global route, 3ec2b60 |
| top own logic cells | at most 48,000 | 51,651 (missed; three attempts in `runs/qsa_top_size.rst`) | top-5 synthesis, 213dd19 |
| flops behind clock gates | at least 92% at each level | slice 98.2%, top 93.3% | design checks on slice-6 and top-7 |
| SLVT share | at most 35% of instances | slice 1.1%, top 0.6%, whole design 0.9% | design checks on slice-6 and top-7 |
| top clock: insertion, slices against top flops | at most 700 ps, within 100 ps | 562 ps, -57 to -7 ps | design checks on top-7's tree |
| top clock: skew across top flops | at most 150 ps | 180.5 ps (missed) | design checks on top-7's tree |
| idle power, standard cells | at most 15% of full load | 10.7% (estimate: top before routing) | `make power-final` on top-7's tree |
| quarter-load power, standard cells | at most 40% of full load | 44.4% (missed; estimate: top before routing) | `make power-final` on top-7's tree |
| SRAM enabled only in access cycles | every bank within its bound | 32 of 32 banks, every workload | `make power-final` on top-7's tree |
| top static IR drop (estimate) | at most 2.0% | 1.76% | top-grid run, bb02a05 |
| channel width between slices | at most 12 um | 10.75 um | top-8 floorplan |
| cells in all | about 216,000 | 8 x 16,723 + 51,651 = 185,435 at synthesis | slice-6, top-5 |

What is open:

- The top has no detailed routing, GDS, views or sign-off run, so neither the top nor the
  design is signed off. The first detailed route (top-7) found the verdict pins off their
  tracks and the grid's wide via arrays from the rails to M7 blocking a fifth of the vertical
  tracks; both are fixed in the floorplan scripts, and run top-8 with both fixes had not
  finished its detailed route when this was recorded. The timing ECO stage (`make eco-top`)
  is written but has never run, since there is no routed top yet.
- Flat timing across both levels (`make flat-timing`) has run only on the clock-tree top
  without its parasitics, which fails by design as an estimate; it needs the routed top.
  The same holds for the power ratios, the scan shift simulation and the design checks of
  the routed top.
- The top's own logic is 51,651 cells against the 48,000 that its sign-off size check
  allows. Three attempts are recorded in `runs/qsa_top_size.rst`; the one that met the size
  cost 46 ps of placed setup in the release decision loop and was not adopted.
- Quarter-load power is 44.4% of full load against 40% on the trunk's clock-tree database
  (46.2% with the stock tree). The top's clock tree above its gates runs in every cycle and
  is the largest part of the top's idle and quarter-load power; coarse gates for whole
  units of the top are the next step and are not built.
- Skew across the top's flops is 180.5 ps against the 150 ps that the specification sets
  for the trunk; the earliest flops hang on the tap next to the root.
- The slice's hold margin at sign-off is 1.2 ps; flat timing may read hold inside a slice a
  few ps worse than the slice alone, which is not yet measured.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: sign-off of sources, bench, coverage and mutants at both levels, model self-test, four-state reset check, the slice through placement with its floorplan and scan check, the top's synthesis, and early constraint checks on both levels; its last line counts passed and failed steps |
| `make signoff` | rebuilds every level from a clean checkout to GDS and its views, runs the sign-off command on both levels and then the project's own checks (`tests/signoff.sh`, which counts passed and failed steps) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/qsa_slice/views` and `build/qsa_top/views`; `make views-slice` builds the slice's alone |
| `make design-checks` | utilization, channels, clock-gated share and SLVT share of each level's database, and skew and insertion at the top |
| `make flat-timing` | both levels flat in sta with each level's parasitics, every mode at SS and FF, one session each |
| `make scan-shift` | traces every scan chain in the final netlists and shifts patterns through all of them |
| `make power-final` | standard-cell power of the final netlists on the three workloads, the power ratios, and the check that each SRAM is enabled only for accesses |
| `make eco-top` | the timing ECO on the routed top (`flow/qsa_top/eco.tcl`), written as the flow's eco variant |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make image-slice-route` | the picture of the routed slice in `runs/` |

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
