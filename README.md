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

The picture shows the routed top of run top-19h (M4 to M7, from its GDS with the eight slices
merged), the layout of release 1.2. The routed slice is in `runs/qsa_slice_route.png` (run
slice-11, release 1.2).

## Status

Release 1.2 mends two faults of release 1.1's RTL: a bank kept busy in every cycle lost scrub
requests, so expired words kept their state, and after a core reset the register core could
reload its read data while the port was still loading `csr_rdata` from it. Each bank now
counts its scrub requests and stops its entry reads while two are pending, and the register
core takes no access for 31 cycles after a core reset. The bench's `same_slot` and `bist` runs
and `make csr-reset` fail on the old RTL and pass on the new. Both levels were laid out afresh
from the layout inputs of commit 5c7e256 by `make signoff` from a clean checkout, as runs
slice-11 and top-19 (`runs/qsa_release_1_2.rst`), rather than by an ECO on release 1.1's
databases, so no patch of those databases exists; the port-skew ECO on top-19 below is a step
of the build (`make eco-top`).

Slice-11 passes sign-off at the release bars: SIGNOFF PASS with 29 checks (`lock` included),
setup +28.4 ps at SS and hold +4.5 ps at FF, after a run with `--record` renewed its figures in
`runs/signoff.csv` (its wire is 2.1% longer than slice-9's).

The top's layout is run top-19h: top-19 (routed to 0 violations, 936,829 um of wire) with the
port-skew ECO (`make eco-top`, commit 2b0bbff). It passes sign-off at the release bars: SIGNOFF
PASS with 30 checks (`lock` included), setup +27.1 ps at SS and hold +9.2 ps at FF in every
mode, after a run with `--record` renewed the top's figures in `runs/signoff.csv`. Sign-off
wants every register on a port path clocked within 5% of the period (58.8 ps at SS) of
`core_clk`'s mean arrival over all 8,941 of its registers. On top-19 the 72 entry registers of
ingress port 0, behind clock gate `_108149_`, were clocked 36 to 63 ps ahead of that mean, and
its sign-off failed `clocks`. The ECO puts one BUFx4 pad between that gate and its tree on
top-19's routed database, places it alone and routes only the changed nets and seven nets whose
wires cross the pad or its pins. The worst port register is now 47.1 ps ahead at SS
(`u_dispatch.entry_slot[38]`, 0 of 448 over). For that route the tree's non-default rules
(double spacing) are taken off and put back afterwards on every net but the gate's output
`_055571_`, now the pad's input, whose new wire keeps the default rule like the pad's output
net: with the rules in place the router counted about 1,910 spacing violations of those clock
nets, mostly against VDD and VSS, in wiring that the flow's own route had ended at 0, and left
the pad's nets short of clean; without them the route ended at 0 after its second pass. The own
checks pass on top-19h: flat timing (+27.1 ps setup at SS, +7.0 ps hold at FF), quarter-load
power 39.3% and idle 6.4% of full load, scan shift and capture on every chain, memory BIST on
the final netlists, and the top's clock checks. The layout inputs of top-19h are those of
commit 2b0bbff; later commits change only comments, documents, records, the own checks' scripts
and `make image-slice-route`. One `make signoff` from a clean checkout of commit 2cf1683, with
an empty build folder, rebuilt both levels with the ECO (runs slice-12 and top-20), repeated
slice-11 and top-19h in every recorded figure, passed all 15 of its steps and ended with
`15 passed, 0 failed` and exit status 0 after 4 h 37 min. `runs/qsa_release_1_2.rst` has the runs, including the earlier ECO runs
(top-19e to top-19g) and a first release run of top-19h that failed only `levels` (below).

Release 1.1 is commit 5eaeed0, whose layout is runs slice-9 and top-17: SIGNOFF PASS at the
release bars at both levels, setup +25.8 ps at SS and hold +12.2 ps at FF in every mode, and
quarter-load power 39.5% of full load (14.037 of 35.563 mW), which meets the 40% target but
not the plan's 38% aim; idle 6.6%, top flops gated 98.4%, 10,002 hold buffers. One
`make signoff` from a clean checkout of commit 60271aa (the same build inputs and the top
floorplan check's fix of commit 72e604b), with an empty build folder, rebuilt the same layout
as runs slice-10 and top-18, byte for byte at the top but for the global-route database
(equal as DEF), and ended with `14 passed, 0 failed`. Two more DRC draws (`--seed 2` and
`--seed 3`) found no judged marker. `runs/qsa_release_1_1.rst` has both runs and the changes
from 1.0.

Release 1.0: signed off at both levels, with one own target missed. One `make signoff` from a
clean checkout of commit 74920f0, with an empty build folder, rebuilt the slice (run slice-9)
and the top (run top-14) from the RTL to GDS and their views and gave SIGNOFF PASS at the
sign-off command's release bars on both: 28 checks on the slice and 29 on the top, with `lock`
not applicable in the clone and passing 2 of 2 at both levels in the working tree at the same
commit (`runs/qsa_release.rst`). The top meets setup by +12.4 ps at SS and hold by +9.8 ps at FF
in every mode, routes and passes DRC and LVS with no marker, and proves every register against
the RTL. The project's own checks pass on that build, apart from quarter-load power, which is
40.3% of full load against 40% (top-13: 40.5%) after three attempts and stays listed in
`signoff/pending` (the row there quotes top-13's figure and is left as the release run read
it). `make signoff` ends with `13 passed, 1 failed`, the failed step being
`power-final` on that listed miss.

Release 1.0 is commit 9ca7e28, which records this run. Its build inputs are those
of commit 74920f0, at which the run was made: the commits after 74920f0 change only the
README, `doc/` and `runs/`. Its figures are in `runs/qsa_release.rst`. The table below names
the run of each row: "the release 1.2 build" is slice-11 and top-19h with the project's own
checks run on them, the bench rows are measured on the release 1.2 RTL where they name a
commit of it, and rows that name release 1.1 (slice-9 and top-17) were not measured again.

Top-14's global placement did not repeat in other clean builds of the same inputs, because
`flow/qsa_top/pins.tcl` sorted port objects by their addresses and so placed the pins of each
interface in another order in every run. Since commit ba5f408 the names are sorted, and two
builds of that commit gave identical databases at every stage through placement
(`runs/qsa_power_1_1.rst`). Top-14 itself cannot be rebuilt bit for bit. The slice repeated
bit for bit throughout, and slice-9 equals slice-8 in every figure recorded for slice-8.

## Work after release 1.0

Commit 3c7bc3e puts the top's event counters, route counts, return valids and newest
timestamp behind clock gates and clocks verdict words per 32-bit lane, which leaves 142 of the
top's flops ungated instead of 351. Commit 3a9f4d3 copies tree buffers where long clock nets
are split, clocks the ingress registers 20 ps early and adds `make hold-buffers`; the gates'
move to their taps that it also brought is off by default since commit 242493b, because its
enables missed setup and power rose (run top-15c). At the clock tree (placement parasitics)
quarter-load power reads 39.5% against 40.6% for the same placement with the release 1.0
scripts (runs top-15 and top-15a). `make directed` (commit b43f7fc) covers the change's corner
cases that the held bench does not reach, and catches five planted faults. The power budget
in `doc/plan.rst` is redone from the breakdown of run top-16 at its clock tree, with the hold
buffers as a row of their own. `runs/qsa_power_1_1.rst` has the figures.

The first release run of these inputs (run top-16, commit a5deb24) repeated top-15's placement
byte for byte, but its global route kept `u_slice_7`'s scan output on M2 and M3 round the
slices and left that path 61 ps short after repair, so it was stopped in detailed routing.
Since commit 5eaeed0 the global route weighs layer resistance for critical nets, and on the
same tree its repair ends at +24.8 ps of setup and +20.0 ps of hold. Run top-17 is the release
build of commit 5eaeed0.

Since top-12 the top's synthesis maps the router queues and merge pool to flops at their RTL
shape, so that sign-off's RTL check can pair every register by name, and the release registers
that hold equal values are kept apart. The grid's square M6 patch between the M5-M6 and M6-M7
vias is gone. Every slice has a clock tap that the balance can pad, the tree builder's dummy
loads are removed and the balance pads are the smallest buffers. Repair keeps 30 ps of setup
and 20 ps of hold back before routing, the finish step swaps the logic of any path still short
of 10 ps to SLVT, in place and without rerouting, and extracts the parasitics in a session of
its own, so that the router's patches stay in the final database. Each class of violation,
its cause and fix, and the figures before and after are in `runs/qsa_top_closure.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels, own checks pass | SIGNOFF PASS at both levels at the release bars; 15 of 15 steps pass, last line `15 passed, 0 failed`, exit 0, in 4 h 37 min; every recorded figure equal to slice-11's and top-19h's | slice-12 and top-20, 2cf1683 (layout inputs of 2b0bbff) |
| `make signoff` from a clean checkout, release 1.1 | SIGNOFF PASS at both levels, own checks pass | SIGNOFF PASS at both levels at the release bars; 14 of 14 steps pass; every database equal to slice-9's and top-17's | slice-10 and top-18, 60271aa (build inputs of 5eaeed0) |
| `make signoff` steps on the release build | SIGNOFF PASS at both levels, own checks pass | SIGNOFF PASS at both levels at the release bars; 13 of 14 steps pass, `floorplan-check-top` failed on its walk limit (passes since 72e604b on the same database) | slice-9 and top-17, 5eaeed0 |
| slice sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `lock`; mutants 30 of 30 and 19 of 20 | slice-11, release 1.2 (bench of 3355115) |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `lock`; mutants 29 of 30 and 20 of 20 | top-19h, 2b0bbff |
| sustained throughput, full load | at least 3.96 entries a cycle | 3.977 lowest and 3.990 mean over seeds 1 to 30 (`make bench-seeds`); 3.989 in sign-off's bench | release 1.1 build, 5eaeed0 |
| throughput at `INGRESS_DEPTH` 4 and 8 | at least 3.96, two a cycle into each of two slices with their banks used evenly | 18 of 18 pass: `peak` 4.000 lowest on its equal-timestamp windows (the bench fails below 3.96); `full_load` 3.989 to 3.994 | `make bench-depth`, 803c6fc |
| latency from idle | at most 16 cycles | 11 | bench `idle_latency`; top-19h and slice-11 sign-off |
| bench, coverage, mutants (RTL) | all pass | pass at both levels; mutants: slice survivor 103, top survivor 18 (see below) | slice-11 and top-19h sign-off (bench of 3355115, unchanged since) |
| slice setup SS, hold FF, routed | no violation | +28.4 ps, +4.5 ps | slice-11 sign-off |
| slice DRC, LVS, routing | clean | clean; detailed route 0 after seven passes | slice-11 sign-off |
| top detailed route | no violation | 0 after seven passes (31,534, 5,808, 4,129, 161, 1, 1, 0); the ECO's route 77, then 0; no antenna violation | top-19, top-19h |
| top setup SS / hold FF, routed | no violation | +27.1 ps / +9.2 ps (release 1.1, top-17: +25.8 / +12.2) | top-19h sign-off |
| top slew, capacitance | within the limits | none over (worst slew 305 ps of 320, capacitance 14.5 of 23.0 fF) | top-19h sign-off |
| top DRC, LVS, routing | clean | no marker in the judged rules over 379 of 1,891 windows; LVS and routing pass; no `--seed` draw on release 1.2 | top-19h sign-off |
| flat timing, both levels | no violation | setup +27.1 ps SS, hold +7.0 ps FF; into a slice +279.7 / +15.1 ps, out of a slice +49.8 / +44.7 ps | `make flat-timing`, release 1.2 build |
| top clock: skew across top flops | at most 150 ps | 110.8 ps at SS (47.4 ps at FF) | design checks, release 1.2 build |
| top clock: insertion, slices against top flops | at most 700 ps, within 100 ps | 534.2 ps; slices -17.4 to +28.5 ps from the top flops' mean | design checks, release 1.2 build |
| top static IR drop | at most 2.0% | 1.18% (8.26 mV) VDD, 1.07% VSS, fed from the 216 bump points (estimate: each slice counts with its own run's power) | top-19h sign-off |
| IR drop, both levels at 1.25 times full load | at most 3% | VDD 1.697%, VSS 1.565% (estimate) | `make ir-reports`, release 1.2 build |
| scan shift, every chain | every bit through | 17 top chains and 2 slice chains, 17,822 cycles: pass | `make scan-shift`, release 1.2 build |
| scan capture | each chain observes its logic | pass (17 chains, 40,242 flops, 32 patterns) | `make scan-capture`, release 1.2 build |
| memory BIST on the final netlists | done, no fail; a planted stuck cell fails | done after 2,573 cycles with `test_bist_fail` low; every planted stuck cell raises it | `make bist-final`, release 1.2 build |
| four-state reset simulation | no X after reset | pass | `make reset-x`, release 1.2 RTL (step 1 of `make signoff` at 5c7e256) |
| idle power, standard cells | at most 15% of full load | 6.4% (2.283 of 35.603 mW) | `make power-final`, release 1.2 build |
| quarter-load power, standard cells | at most 40% of full load | 39.3% (13.987 of 35.603 mW); the plan aims at 38%; release 1.1: 39.5% | `make power-final`, release 1.2 build |
| SRAM enabled only in access cycles | every bank within its bound | 32 of 32 banks, every workload | `make power-final`, release 1.2 build |
| top own logic cells | at most 78,000 (1.5 times the planned 52,000) | 53,104 counted by the size check, buffers and ties aside (61,605 cells from synthesis): pass | top-19h sign-off |
| flops behind clock gates | at least 92% at each level | slice 98.3%, top 98.4% of 9,026 | design checks, release 1.2 build |
| SLVT share | at most 35% of instances | top 2.2%, whole design 1.5% | design checks, release 1.2 build |
| slice utilization at start | 54% | 54.3% | design checks, release 1.2 build |
| channel width between slices | at most 12 um | 10.75 um | design checks, release 1.2 build |

What is open:

- The port-skew ECO takes the tree's non-default rules off for its route. In the ECO's session
  the router finds about 1,910 M1 and M2 spacing violations of those clock nets, mostly against
  VDD or VSS, in top-19's untouched wiring, which the flow's own detailed route had ended at 0;
  why it counts them there and not in the flow's route is not known. The two nets at the pad are
  drawn at the default width and spacing, not at the rule's double spacing. Sign-off's routing
  check holds nets with such a rule to the LEF's spacing, not to the rule's, so nothing checks
  that the tree keeps its double spacing.
- The flow's finish step writes the slice's `6_final.gds` again whenever a make target calls it,
  with the time in the GDS header. In the release 1.2 build a call between the slice's views and
  its sign-off (most likely the one that drew the slice's picture) left the view's GDS, which
  the top's sign-off names, different from the file that the slice's sign-off judged (672 header
  bytes), so the first release run of top-19h failed `levels` and counted the slices at
  Liberty's power only (13.99 mW for the whole block). The view was copied again from the judged
  file and the second run passed. `make image-slice-route` now reads the view's GDS and runs no
  flow step, but any other call of the slice's finish step between its views and the top's
  sign-off would do the same.
- The extra DRC draws (`--seed 2`, `--seed 3`, about two hours each at the top) have not been
  run on release 1.2; its top's DRC reads 379 of 1,891 windows (below).
- Quarter-load power is 39.3% on release 1.2 (top-19h; 39.5% on top-17), within the 40% target
  but short of the plan's 38% aim; the top's always-on clock tree is the lever left
  (`doc/plan.rst`). The budget's tap-tree step is not achieved: gates at their taps (run
  top-15c) did not lower the always-on tree.
- The scan enable's buffer tree is 253 buffers and up to 32 deep from `test_scan_en` on top-19h:
  the placement repair buffers the free enable for slew and load only, and sign-off reads no
  delay on it, since every mode holds it by case analysis. Timed on its own (`make
  scan-enable-delay`), it reaches its last pin 4.01 ns after the port at SS, 40% of the 10 ns
  test period, with 6.38 ns of slack (release 1.2 build; 3.52 ns on top-17).
- Top-14, the layout of release 1.0, cannot be rebuilt bit for bit, since its pin order came
  from object addresses; builds since commit ba5f408 repeat, and the clean run of release 1.1
  rebuilt top-17 byte for byte.
- The clock-gating RTL change of commit 3c7bc3e was reviewed (*Carnotite-QSA design review*,
  rows R25 to R30) with no port difference found; R29 passed with `make directed`, and R30
  (its timing) passed on routed top-17, where the gated route counts are still the worst setup
  endpoints at +25.8 ps.
- About ten thousand hold buffers per top build (10,002 on top-17, 72% of them on scan links;
  9,557 on top-19 and so top-19h, 75.7% on scan links by `make hold-buffers`), where the 20 ps
  hold margin exceeds the 10 to 16 ps of a link at FF. The margin stays: on top-17 the worst
  hold at FF in sign-off is a scan link at +12.2 ps, so links lose up to 8 ps between the tree
  and sign-off (`runs/qsa_power_1_1.rst`); on top-19h it is a scan link at +9.2 ps.
- The slice's mutants check catches all but mutant 103 (the return verdict register loading
  in cycles without a verdict; 101 in release 1.1's draw) and, at the top, mutant 18 (a slice
  root gate's test enable inverted); neither changes anything that the specification defines
  at a port (*Carnotite-QSA design review*, section *Mutants that no port shows*), so no port
  test can catch them.
- The bench checks that a busy bank clears every word due across four scrub ticks, but not
  the bound of 1,024 + 5 cycles from a tick to its scrub read; the slice pipeline model checks
  the four-cycle wait behind it (`doc/models.rst`). The run's check that the ports kept the bank
  busy in every cycle is stricter than saturation needs, so a later RTL change could trip it
  without a fault. In `bist`, the per-bank checks "one word a tick" and "the next word each
  time" and the run's own timing guards have not been seen to fail on a bad input (the
  planted fault trips the others). The reference model scrubs at the tick with that tick's
  epoch, and a scrub delayed past the next tick compares with the later epoch
  (`doc/models.rst`).
- `make csr-reset` is a zero-delay RTL simulation at four fixed core-clock phases. It shows
  that the read data stays steady around the port's load edge, which is what the crossing's
  one-period bound relies on, but not metastability itself, and its 0.7 ns allowance after
  the edge is an estimate of the two trees' insertion difference, not derived in the
  documents.
- The sign-off command's DRC reads 379 of the top's 1,891 windows and 36 of the slice's 110
  in a run. Two more draws on the release 1.1 build (`--seed 2` and `--seed 3`) found no
  judged marker; with the release run they read 521 distinct top windows, since the draws
  share most of theirs (`make drc-windows`, `runs/qsa_release_1_1.rst`). The rest of the die
  is not read.
- The drop at 1.25 times full load is scaled from the measured drop, and every power and IR
  figure rests on the specification's SRAM estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: sign-off of sources, bench, coverage and mutants at both levels, model self-test, four-state reset check, the directed test, the test of `make signoff`'s script, the slice through placement with its floorplan and scan check, the top's synthesis, and early constraint checks on both levels; its last line counts passed and failed steps |
| `make signoff` | rebuilds every level from a clean checkout to GDS and its views, runs the sign-off command on both levels at the release bars (`--release`) and the project's own checks (`tests/signoff.sh`, which runs independent steps side by side on pinned thread counts within 15 cores and keeps each step's verdict in `build/signoff_steps`); its last line counts the verdicts against the script's list of 15 steps (`SIGNOFF_STEPS`), where a listed step without a verdict and a step not listed count as failed, and it exits 0 only when all 15 passed |
| `make signoff-script-test` | the own test of `make signoff`'s script and tally, in seconds and without building anything: the tally on good and bad folders of verdicts, and the whole script in a scratch copy with its steps stubbed, where all pass, one fails, a group dies in a step, or a step runs that the list lacks (in CI) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/qsa_slice/views` and `build/qsa_top/views`, each read back by the tool that uses it; `make views-slice` builds the slice's alone |
| `make csr-reset` | sweeps a core reset's length and start against a register read whose response is crossing to the port, at four core-clock phases, and fails if the core's read data changes within one core period before the edge at which the port loads `csr_rdata`, or just after it, or if the word read is neither the one before the reset nor the retaken read's (in CI and `make signoff`) |
| `make design-checks` | utilization, channels, clock-gated share and SLVT share of each level's database, and at the top every flop traced to `core_clk` or `reg_clk`, skew across the top flops, slice registers against the top flops' mean and insertion of both clocks at SS, and the same figures at FF, reported without a limit |
| `make flat-timing` | both levels flat in sta with each level's parasitics, every mode at SS and FF, one session each |
| `make scan-shift` | traces every scan chain in the final netlists and shifts patterns through all of them |
| `make power-final` | standard-cell power of the final netlists on the three workloads, the power ratios, and the check that each SRAM is enabled only for accesses |
| `make power-breakdown` | standard-cell power of both levels per workload, split into clock network, registers, logic and leakage per unit, with the hold buffers as a unit of their own (`runs/power_breakdown.rst`) |
| `make hold-buffers` | counts the hold buffers that repair put into the top after the clock tree (`HOLD_RESULTS`, `HOLD_STAGE`), sorts them by path class (scan links, input ports, output ports, slice paths, register paths) with the clock offset behind each, and fails on a database without any |
| `make timing-reports` | the sign-off command's timing, clock and electrical reports at both levels for every mode and corner, flat timing at SS, TT and FF and the top's skew and insertion, summarized with the worst path of each |
| `make ir-reports` | the sign-off command's static drop of slice and top, their sum at 1.25 times full load against 3%, and the drop maps |
| `make final-top` | the top to GDS (flow variant `base`); its finish step repairs the last setup misses on the routed layout by Vt swaps in place (`flow/qsa_top/final_eco.tcl`) |
| `make eco-top` | the port-skew ECO on the routed top (`flow/qsa_top/skew_eco.tcl`): pads behind each ingress clock gate whose earliest port register is clocked more than `QSA_SKEW_ECO_MARGIN` (10) ps inside the bound of 5% of the period at SS, placed alone; the changed nets and `QSA_SKEW_ECO_REROUTE_NETS` routed again incrementally, with the tree's non-default rules off for that route; fails on a net without one driver and a load, or on a router violation that names a pad, a padded gate or a net routed again; then the flow's finish report and GDS as flow variant `skew`, which the views, sign-off and the own checks read |
| `make bench-seeds` | `full_load` at the package depth under seeds 1 to 30 against the specification's 3.96 entries a cycle (in `make signoff`) |
| `make bench-depth` | the top bench at `INGRESS_DEPTH` 4 and 8: `full_load`, `peak` and `idle_latency` under three seeds against the specification's goals (in CI) |
| `make bist-final` | March C- on all 32 SRAMs through the test port, on the top's final netlist with the eight slice netlists, then with planted stuck cells that must fail |
| `make scan-capture` | one capture edge in every scan chain of the final netlists, checked flop by flop at the scan outputs |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make directed` | a self-checking directed test of the top's RTL: core resets with verdict words waiting in the verdict FIFO, words of one to four lanes, and counter reads in the cycle of a carry, at seeds 1 to 8 (in CI); `make directed-mutants` plants five faults in copies of the RTL and fails unless the test catches each |
| `make drc-windows` | names the windows that sign-off DRC runs read (`DRC_RUNS`: the release run and any `--seed` draws) and counts those they share |
| `make scan-enable-delay` | times `test_scan_en` as a switching input on the routed top at SS against the 10 ns test clock (`SE_PERIOD`), which sign-off holds by case analysis, and reports the enable's buffer tree, its latest arrival and its slack; fails on a negative slack or an unreached pin |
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
