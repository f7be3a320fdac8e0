Top routing
===========

The first routing attempts of the top showed three faults in its
floorplan, and each became a fix in the floorplan scripts before the next run.

Slice pins off the M5 tracks (top-3, commit ef79842)
----------------------------------------------------

Global routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_slice_0/bist_done (qsa_slice).
    [ERROR DRT-0073] No access point for u_slice_1/bist_done (qsa_slice).
    ...
    Error: global_route.tcl, 121 DRT-0073

The slice's pins sit on its own M5 tracks, which start 0.012 um from its
origin, as the top's do. The slices were placed on the site grid alone
(0.054 um), so most of them sat between two top tracks. The floorplan script
now places each slice at a multiple of both the site width and the M5 pitch
(0.432 um). The channels became 10.75 um, still inside the 12 um limit.
Top-4 then passed pin access.

Global route (top-4, top-7)
---------------------------

Both runs routed globally without overflow, at 18% of the M2 to M7
resources, and setup was repaired to zero there. The congestion reports of
the extra iterations, though, showed cells in the hub at the inner corner
with one or two vertical tracks left::

    violation type: Vertical congestion
        comment: capacity:1 usage:2 overflow:1
        bbox = (189.8100, 138.5100) - (190.3800, 139.0800) on Layer -

Verdict pins and the first detailed-route pass (top-7, commit bdd0d2e)
----------------------------------------------------------------------

Detailed routing ran its first pass for 47 minutes on 7 threads (24 GB) and
ended it with 51,889 violations, then stopped::

    [WARNING DRT-0422] No routing tracks pass through the center of Term vrd_data[83].
    Error: vrd_data[40] 1 pin not visited #guides = 13
    [ERROR DRT-0206] checkConnectivity error.

The pin script placed the verdict pins on the west edge at 0.144 um steps
from the corridor's middle, which put them between M4 tracks. It now moves
the first pin of every row onto its layer's nearest track and refuses a step
that is not a whole number of pitches, and a check of the new floorplan found
no pin off its track.

The violation count and the hub's global-route cells point at the top's grid.
The rails on M2 were joined to every M7 strap with via arrays as wide as the
strap (0.544 um) through M3 to M6, at each rail, so each strap took about
fifteen M3 and eleven M5 tracks out of use along its whole length, one strap
every 2.7 um. The grid now joins each rail to each strap with a single column
of cuts (``add_pdn_connect -max_columns 1``). The M7, M8 and M9 straps and
the bumps are unchanged.

Run top-8 (commit 3ec2b60)
--------------------------

Top-8 is the first run with both fixes. Global routing had 21% more M3 and
20% more M5 resources than top-7 and needed no extra iterations::

    M3             2087982        384968           18.44%             0 /  0 /  0
    M5             1556338        129044            8.29%             0 /  0 /  0
    Total          8740543       1425220           16.31%             0 /  0 /  0

Setup was repaired to zero at global route and hold took 229 buffers there.
Detailed routing reached every pin and is converging, but slowly:

==========  ===========  =====================
Pass        Violations   Time on 8 threads
==========  ===========  =====================
first       55,073       35 min
second      19,621       44 min
==========  ===========  =====================

After the second pass the largest groups were end-of-line keep-out on M2
(5,550), spacing on M6 (4,067) and shorts on M2 (1,266). The M6 spacing
errors fell least between the passes (7,176 to 4,067, where the rest fell by
about two thirds). The slices' supply pins and the macro grid's V6 cuts are
on M6, so they are the first suspect, but no report places the errors yet,
since the flow writes its first DRC report after the fifth pass. The run was
still in its third pass when its session ended, and its results were lost
with the build folder. Memory peaked at 23 GB.

Run top-9 (commit f486ee9): routed to GDS with violations
---------------------------------------------------------

Top-9 takes the top all the way to GDS and sign-off, however dirty. It was
placed against slice views written from the slice's placed database while the
slice routed (the abstract differs from the routed one only in the SLVT
implant shapes), and everything from the clock tree on used the routed
slice's views. The detailed route stops after its fifth pass
(``DETAILED_ROUTE_END_ITERATION`` = 4, the last iteration, counted from 0),
with a DRC report after each:

==========  ===========  =====================
Pass        Violations   Time on 8 threads
==========  ===========  =====================
first       54,855       33 min
second      19,576       50 min
third       17,497       44 min
fourth      2,692        34 min
fifth       954          12 min
==========  ===========  =====================

The per-pass report places the M6 errors. After the second pass, 4,098 of
the 4,102 M6 spacing errors lie in the top's own area, none inside a slice,
and each pairs a signal wire with VDD or VSS::

    violation type: Metal Spacing
        srcs: net:_001878_ net:VSS
        bbox = (57.7530, 152.2240) - (57.8070, 152.2530) on Layer M6

The boxes are 0.054 um wide and stand in columns 2.7 um apart, the pitch of
the M7 straps. They are the grid's via stacks from the M2 rails to each strap:
pdngen joins M5 and M6 in those stacks with a generated via whose pads it
grows to the layers' minimum area in both directions, 0.046 x 0.054 um. On
M6, whose spacing table asks 0.072 um beside anything wider than 0.033 um,
each such pad closes the horizontal tracks on both sides of it, at every rail
under every strap. The router cannot move these pads, so these errors fell
slowest: 7,097 after the first pass, 4,102 after the second, 2,999 after the
third and 97 after the fifth, when the router had moved the wires off the
tracks beside the pads.

The router took 2 h 57 min on 8 threads and 24 GB. The fourth and fifth
passes took the count from 17,497 to 954, so the cap, not the router, left
the 954: 100 shorts on M2, 56 on M3, 20 on M4 and 11 on M6 among them, and no
antenna violation. The next run lets the router go on to the flow's default
limit.

The fix is ``flow/qsa_top/pdn_pads.tcl``: after pdngen it replaces each of
those vias (34,736 on the top) by one with the same cut and pads of minimum
area along each layer, 0.070 x 0.032 um on M6 and 0.024 x 0.084 um on M5.
A trial of it on top-9's global-routed database (first router pass only, 4
threads) was stopped by the kernel for memory after 25 minutes, while
sign-off ran beside it, so the fix is committed but not yet measured.

The end-of-line keep-out and shorts on M2 to M4 are the other large groups;
they lie in the hub, where the dispatch, router and reorder buffer are
placed densest (``runs/qsa_top_place.png``).

The final report stage of the flow then stopped on the L outline: it deletes
every routing obstruction before writing the DEF, and OpenROAD refuses to
delete the system obstructions that reserve the notch (ODB-1111).
``flow/qsa_top/final_rc.tcl``, which the flow sources first, now lets only the
other obstructions be deleted, and the stage, extraction and GDS merge (with
the slice's GDS view) completed.

Sign-off of top-9
-----------------

``signoff run signoff/qsa_top.toml`` on the top-9 layout fails. Passed:
lock, design, bench, coverage, mutants, gatesim (24 runs on the routed top's
netlist), placement, grid, power, ir (1.19% on VDD, 1.08% on VSS), parasitics,
corners, sdc, constrained and exceptions. Failed, each with its row in
``signoff/pending``: size (51,651 cells), structure (the quote ID's unread
high byte), crossings (register-port handshake listed under names that
flattening changed), equiv and rtl (slice scan inputs re-stitched by the
layout; 3,747 registers unproven in rtl), macros (the placed slice's abstract),
electrical, routing, drc (spacing and bend errors on M4 to M6 in the hub, in
379 of the die's 1,891 windows that the deck sampled), slack, clocks and
lvs. The last line::

    SIGNOFF FAIL qsa_top (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, macros, routing, drc, lvs, slack, clocks, electrical; open: size

Excerpts::

    fail setup/func/SS: -0.066175 ns (at least 0), u_slice_7/ret1_verdict[2] to u_reorder_buffer.outcome[1][46]$_DFF_P_/D; 87 of 18949 endpoints miss
    fail hold/func/SS: -0.014126 ns (at least 0), test_scan_in[12] to u_dispatch.u_pool.quote_id[0][47]$_DFF_P_/SI; 2 of 18947 endpoints miss
    fail port_skew/func/SS/core_clk: 0.090857 ns (at most 0.0588), vrd_valid$_DFF_P_/CLK at 0.3696, mean 0.4605
    fail shorts: 89 shorts: VSS to _009467_ to _043474_ to _043497_, ...

The setup miss follows the clock: after routing, slice 7's registers arrive
67 ps before the mean of the top's flops (19 ps at global route), so paths
out of slice 7 lose that much. The project's own checks on the same layout:
scan shift passes on all 17 top chains and both slice chains, power
ratios read idle 10.4% and quarter load 44.3% (missed), flat timing
fails with the same setup path (-72.4 ps) and hold misses only on the top's
input ports, and the clock check reads 164.4 ps of skew across the top's flops
(``runs/runs.csv``, rows top-9).
