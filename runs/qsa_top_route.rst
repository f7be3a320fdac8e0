Top routing
===========

The first routing attempts of the top taught us three things about its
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
