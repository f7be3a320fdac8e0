Timing ECO on the routed top (top-9e)
=====================================

Top-9e is the timing ECO of run top-9, taken on top-9's routed database by
``flow/qsa_top/eco.tcl`` (``make eco-top``) and written as the flow's ``eco``
variant, which the flow then routes in detail without the pass cap, fills,
finishes and streams to GDS. The slice is run slice-7 throughout.

What top-9 left
---------------

Sign-off of top-9 failed on setup, hold, port skew, clock slew, data slew, the
slice abstract and the routing that the capped router left. Reading the paths
again changed one diagnosis. The worst setup path leaves slice 7 at 188 ps and
its registers' clock-to-output in the slice view brings the data out at
662 ps, so an early slice clock helps this path rather than hurting it. What
the path spends is the wire across the hub to the reorder buffer (four
repeaters, 393 ps) and the buffer's select logic (539 ps), captured by a flop
whose clock is 46 ps ahead of the top's mean::

     0.1884 ^ u_slice_7/core_clk (qsa_slice)
     0.6624 v u_slice_7/ret1_verdict[2] (qsa_slice)
     1.0556 v place23500/Y (BUFx2_ASAP7_75t_L)
     1.5952 ^ u_reorder_buffer.outcome[1][46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -0.0662   slack (VIOLATED)

The clock check of top-9 (164.4 ps of skew) had its earliest flops alone on a
clock gate's output, 125 of them between 357 and 400 ps, a whole leaf level
ahead of flops that hang on the gates' leaf buffers. Its latest were three
``clear_rows`` flops on two long leaf nets of one gate (516 to 522 ps). The
verdict port's ``vrd_valid`` register is one of the lone gated flops, which is
why it sat 91 ps ahead of the port's data registers.

The DRC check's M6.S.1 errors of top-9 all sit on the grid's M5-M6 via pads,
0.054 um wide and in columns 8.1 um apart (three strap pitches), the pads that
``flow/qsa_top/pdn_pads.tcl`` redraws.

The ECO
-------

In order, on top-9's ``5_route.odb`` with its own extraction:

- The slice master takes the SLVT implant obstructions of the routed slice's
  abstract, the only difference that sign-off's macros check found between the
  abstract that top-9 was placed with and the routed one.
- The grid's 34,736 M5-M6 vias are redrawn with pads along each layer.
- The two late leaf buffers go from BUFx12 to BUFx16f.
- Each flop alone on a clock gate and more than 75 ps ahead of the mean gets
  BUFx2 delay buffers on its clock pin until it is within 70 ps, and
  ``vrd_valid`` until it is within 25 ps of the port's data registers
  (202 buffers in all).
- ``repair_design``, then ``repair_timing`` for setup (margin 10 ps) and hold
  (margin 8 ps), and legalization.

The script's own figures, on the old wires with the new nets unextracted::

    worst slack max -66.2      (before)
    worst slack min -13.3
    eco: 202 clock delay buffers; vrd_valid at 467.5 ps
    [INFO RSZ-0038] Inserted 12 buffers in 12 nets.
    [INFO RSZ-0051] Resized 148 instances: 30 up, 0 up match, 0 down, 118 VT
    [INFO RSZ-0032] Inserted 44 hold buffers.
    worst slack max 10.1       (after)
    worst slack min 8.0
    eco: 632 cells new, moved or resized

The first detailed route of the changed database cleared only the wires of the
changed cells' nets and kept the rest. It ran its first two passes to 7,614
and 2,969 violations and then stopped, 80 minutes in::

    [ERROR DRT-1231] Pin u_dispatch.u_router.place\[0\]\[1076\]$_DFF_P_/D does not have access point

The script then also cleared the nets of every cell within a micron of a
changed one (9,482 nets), on the reading that a moved neighbour had taken the
pin's access, and the route was run again on 12 threads. It stopped at the
same pin in the same pass, after 75 minutes:

==========  =============================  =============================
Pass        changed cells' nets cleared    neighbours' nets cleared too
==========  =============================  =============================
first       7,614 (34 min, 8 threads)      45,303 (27 min, 12 threads)
second      2,969 (29 min)                 12,149 (30 min)
third       stopped at 60% (DRT-1231)      stopped at 60% (DRT-1231)
==========  =============================  =============================

A comparison of the two databases around the flop (1.5 um along the row and
two rows up and down) then
showed that no cell there had moved or changed. Only the filler cells differ,
and the flow places those after routing in both. So the placement around the
pin is top-9's, where the router passed it. The flop was far from every
changed cell, so its nets kept top-9's wires in both runs. What did change is
the router's pin-access classes: the new masters (Vt swaps, BUFx16f, the delay
and hold buffers) raised the unique instances from 400 to 427, so the access
point chosen for this flop's class need no longer meet the wire that top-9
left on its pin. That is the likely cause, not a confirmed one. The script now
clears every signal wire and lets the router route the whole top again from
the guides, as in top-9. A run of that kind was started between the two above
and stopped in its first pass (28,797 violations at half of it on 12
threads), so it is not yet measured, and it costs a full route (top-9 took
2 h 57 min for five passes). Until the ECO routes, the views, the layout
picture, sign-off and the project's checks read top-9's base variant.

Sign-off configuration, judged on top-9
---------------------------------------

Four of top-9's failing checks were faults of the top's sign-off
configuration, not of the design. With the configuration of commit 5f043e1,
``signoff run signoff/qsa_top.toml --only structure,crossings,equiv,rtl`` on
the top-9 layout gives::

    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  rtl          6 of 6 items passed, 361 s
    OPEN  crossings    7 of 8 items passed, 65 s

- structure: the quote ID's high byte (``ing*_data[76:69]``) has an
  ``unread_input`` entry, since the slice lane entry carries only its low 24
  bits.
- crossings: the register-port handshake is listed under the netlist's names
  (``csr_request``, ``csr_response``, ``csr_read_data``), and the
  synchronizers' synchronous clear from their domain's reset is named under
  ``gated_by``.
- equiv: the slice scan inputs, which the layout puts behind a top scan
  segment, are held at 0 with ``test_scan_en``, as a slice reads them only in
  shift.
- rtl: top-9's 3,747 unproven registers came from the same scan inputs. With
  them different, the check fell back to a reading of the RTL that maps the
  router's and merge pool's arrays entry by entry, while synthesis keeps them
  as wide words, so equal names paired different registers. With the inputs
  held, all 8,674 registers' next states are proved.

The crossings check still fails in mode bist on the 43 crossings from
``csr_we``, ``csr_addr`` and ``csr_wdata`` into the core's access registers::

    fail qualified/csr_we: in mode bist, u_csr_core.access_addr[0] takes csr_addr with no select, enable or clock gate that follows from a listed synchroniser out of asynchronous ...

The constraints bound these pins to core_clk with a maximum delay, so the
check treats them as asynchronous inputs and accepts as their qualifier only a
synchronizer of an asynchronous input. Their real qualifier is
``u_csr_core.u_request_sync``, which synchronizes the reg_clk register
``csr_request``, and no entry can say so. In mode func the check passes them
only because the ``test_bist_run`` synchronizer reaches the same clock gate
through core registers. The row stays open as a fault of the check, and
``tests/design_checks/register_port.tcl`` (in ``make design-checks-top``)
stands in: every one of the 43 access registers must take its own host pin,
the request synchronizer's output through its data path or its clock gate's
enable, and no other host pin or reg_clk register. It passes on top-9 and
fails on a copy whose access registers are clocked ahead of their gate
(``DAMAGE_KIND=register_port`` in ``tests/design_checks/damage.tcl``)::

    PASS qualified          43 of 43 take their own host pin behind u_csr_core.request_sync$_DFF_P_ alone;
    FAIL qualified          0 of 43 take their own host pin behind u_csr_core.request_sync$_DFF_P_ alone; {u_csr_core.access_addr\[0\]$_DFF_P_ (own pin yes, synchronizer no, others {})} ...

A second full sign-off of top-9 with this configuration (commit cc65032)
leaves only rows of ``signoff/pending`` failing::

    SIGNOFF OPEN qsa_top (not signed off): 20 passed; open: size, crossings, macros, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
