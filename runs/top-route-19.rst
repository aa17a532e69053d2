top-route-19: the top on the slice of record
=============================================

The top from synthesis on ``0ca889b`` (8 threads), on the global-route views of runs/slice-route-18
(``SLICE_VIEW_SOURCE=5_1_grt``), so that it could start while the slice was in detailed route. It
carries the snapshot change of the ring controller's BUSY copy (``f483f46``) and is the first top
with the tree's route offsets of 35 ps that runs/top-route-18 measured.

A first tree stage on ``86c86cb`` gave the H-tree's own route the signal range M6-M7 as well as the
clock range, because the ``ring_trunk_row`` nets drive the slices' ``ring_clk`` pins and the router
takes such nets as signals, which is how they came to run on M4. The trunks' global route stopped
after 16 minutes::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (280, 268) usage=906 limit=800
    Error: cts.tcl, 90 GRT-0228

The range went back to M2-M7 (``0ca889b``) and the stage ran again from the placed database.

Tree and global route
---------------------

=================================  ==========================  ==========================
                                   top-route-18                top-route-19
=================================  ==========================  ==========================
slice views                        slice-route-14, 5_1_grt     slice-route-18, 5_1_grt
top's registers, target            not recorded                550.9 ps (slices' mean)
west end, mean / aim               451.3 / 447.0 ps            507.5 / 515.9 ps
east end, mean / aim               467.7 / 465.0 ps            518.2 / 515.9 ps
top ring_clk mean / target         not recorded                434.1 / 442.7 ps
setup / hold FF after the tree     -0.7 / +9.3 ps              -3.5 / +8.3 ps
overflow at global route           1 (M2)                      0 (10.25% of resources)
setup / hold FF at global route    -28.9 ps / met              -0.67 ps (1 endpoint) / +3.95 ps
tree stage / global route          32.6 min / not recorded     37.5 / 19.1 min
=================================  ==========================  ==========================

Both ends aim 35 ps below the slices' mean, the shift that routing gave the SLVT tree of
top-route-18. ``make check-htree-layers`` on the global-route database fails 20 of 26 items. The
four ``ring_trunk_row`` nets run 146 to 150 um on M4, the four ``clk_htree_row`` nets leave 36 to
50 um on M3 to M5, and the rest fail on jogs of under 3.6 um beyond their stacks. The two port
nets have no wires before detailed routing.

Detailed route
--------------

The detailed route started with no overflow and timing 0.67 ps short, and came clean in six passes
(about 2 h 40 min at 8 threads, beside the slice's runs)::

    22977  5970  5706  283  22  0

The ECO's first session extracted it and read setup -75.4 ps (TNS -48.2 ns), hold -1.0 ps and 517
slew and capacitance violations. The worst paths run from ``act_ready[0]`` (320 ps budget) through
a 119 ps wire into the output words of the collector's link 0 FIFO. Its repair session reached
setup -26.4 ps, hold +10.0 ps and no slew or capacitance miss by its own timing, on 488 cells and
4,402 nets. The route of that repair is recorded in runs/eco-8. Its first complete result, routed
again in full, read worse than the unrepaired top in sign-off's checks, so the acceptance step kept
the routed database as it was, and the finishing stage wrote the GDS of the unrepaired top.

Clocks across the hierarchy
---------------------------

``make check-clock`` read the routed top before its ECO (``5_route.odb`` with the ECO's first
extraction) with the routed slice of runs/slice-route-18 on its sign-off extraction, at SS
(runs/top-route-19-clock.txt). Both targets are met for the first time::

    PASS clk/slice_pins            7.0 ps   at most 20 ps    spread of the eight pins, 281.3 to 288.4 ps
    PASS ring_clk/slice_pins       5.9 ps   at most 20 ps    spread of the eight pins, 282.2 to 288.1 ps
    INFO clk/top_registers       539.8 ps                    mean of 7207, 519.5 to 591.8 ps
    PASS clk/insertion           591.8 ps   at most 595 ps   44631 registers, latest sgu_top u_reset_control/u_core_sync/first_stage
    PASS clk/skew                 86.4 ps   at most 100 ps   505.5 to 591.8 ps

=================================  ==========================  ==========================
                                   top-route-18 (estimate)     top-route-19
=================================  ==========================  ==========================
``clk`` slice pins                 289.3 to 298.6 ps           281.3 to 288.4 ps
slice registers behind the pin     238.7 to 284.5 ps           224.1 to 297.0 ps
top's registers, mean              494.2 ps                    539.8 ps
insertion to the latest register   about 583 ps                591.8 ps (a top register)
skew across the hierarchy          about 113 ps                86.4 ps
=================================  ==========================  ==========================

The top's mean came within about 5 ps of the slices' (about 535 ps), so the 35 ps route offsets
held. The latest register is the top's own reset synchronizer, 4 ps inside the limit. The ECO
repairs data paths and leaves the tree as it is, but these figures are read again on the final
database.

Finished top and sign-off
-------------------------

The finished top without ECO repair (``make top-final`` with ``TOP_ECO_REPAIR=none`` on ``e8a1857``,
in a copy of the build folder) was assembled with the slice of runs/eco-7: its final views (``make
views-slice``, each corner in a session of its own), its GDS and its passing sign-off run. The
acceptance step later chose the same database in the top's own build (runs/eco-8).

``signoff run signoff/sgu_top.toml -j 4`` started on ``e8a1857`` (3 h 26 min, excerpt in
runs/top-route-19-signoff.txt)::

    SIGNOFF FAIL sgu_top (not signed off): 22 passed; failed: routing, ir, drc, levels;
      open: slack, clocks, electrical, record

Routing, DRC and the levels check failed only on their pending rows, which were left from
runs/top-route-15 and under which nothing failed any more; those rows are gone from
signoff/pending. IR drop is the one check that fails on the layout, and it stands in
signoff/pending now.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-15 (first outline)
     - top-route-19
   * - slack, setup SS
     - -140.3 ps, 1,811 endpoints
     - -52.2 ps (``act_ready[0]`` into the collector's link 0 output word), 966 of 17,134 endpoints,
       13.66 ns in all
   * - slack, hold FF
     - -18.5 ps, 6 endpoints
     - -2.4 ps (``idx_tdest[2]`` into the distributor's ``list_open``), 6 endpoints, in both modes
   * - electrical
     - 869 slew pins at SS
     - 556 slew pins at SS (79 at TT, 46 at FF), worst 0.446 ns in the distributor against 0.32 ns;
       capacitance passes
   * - clocks
     - port skew 60.3 ps, clock slew 69.6 ps at TT
     - port skew 53.1 ps at SS against 44.4 ps on one register, and clock slew 145 ps at TT on 7 pins:
       both at the reset synchronizer's first stage (below)
   * - routing
     - 102 M6 spacing misses at the trunks, one on M4
     - passes; the pending row is out of date
   * - ir
     - 0.79% VDD, 0.52% VSS (no slice power counted)
     - 2.88% VDD and 4.93% VSS against 2.25%, at the slices' nodes (below)
   * - drc
     - M4.S.1, 2 markers
     - passes on 385 of the die's 1,922 windows (3 h 12 min of the run)
   * - other checks
     - 22 pass
     - levels (the slice's passing run of runs/eco-7), lock, size, placement, design, grid, structure, macros, equiv, lvs, crossings, parasitics,
       corners, power, rtl, exceptions, constrained, sdc, bench, coverage, gatesim and mutants pass
       (mutants 28/30 and 20/20, survivors 21 and 29)

The reset synchronizer's first stage (``u_reset_control/u_core_sync/first_stage``) stands at x =
202 um on a leaf net of the west branch whose driver and other eleven sinks sit at x = 35 to 191 um,
so its clock arrives late (582 ps at SS against the port registers' mean of 529 ps) and slowly. It
is also the latest register of the hierarchy (591.8 ps).

IR drop is read for the first time with the slices' own power (71.9 mW a copy at TT, from the
passing slice run), 0.592 W in all. The top's own cells read at most 1.80% on VDD and 1.57% on VSS.
The worst figures sit at one node of each slice, on M1 at the slice's centre: 2.3 to 2.9% on VDD
and 2.6 to 2.8% on VSS in the north row, 4.8 to 4.9% on VSS in the south row. The network that the
analysis solves was written out with ``write_pg_spice`` from sign-off's own script (slices' power
only, scratch run). It joins that node to one point on each of the slice's 72 M5 pin shapes, at the
ends and the middle of its 26 straps, through resistors of 1 mOhm::

    R108458 ITermNode_M1_79389_67536 Node_M5_12564_73194 R=1.000000e-03
    R914993 Node_M5_12564_62480 Node_M5_12564_73194 R=4.133818e+01
    R914996 Node_M5_12564_73194 Node_M6_12564_73280 R=1.966667e+00

The top's grid reaches each strap through a stack about every 10.8 um (312 to 338 stacks a rail on
each slice), with about 41 ohm of the 0.12 um strap between two stacks. So the whole 103 mA of a
slice enters at 72 points, where in the slice it is spread along the straps over every stack. The
figure is therefore the analysis's model of a hardened block more than the grid's, and it stands in
signoff/pending as a fault of the command. No own check with the current spread over the stacks has
been written yet.

Own checks on the finished top (build folder with the slice of runs/eco-7):

==========================================  =====================================================
check                                       result
==========================================  =====================================================
``check-clock`` (sign-off's SS parasitics)  insertion 591.8 ps, skew 83.7 ps (508.1 to 591.8 ps),
                                            ``clk`` pins within 7.4 ps and ``ring_clk`` within
                                            6.0 ps: pass; slice ``clk`` pin slew 101 to 123 ps
``check-hold-buffers`` (top)                8.20% of cell area (532.3 of 6,494.9 um2): pass
``check-slvt`` (top)                        28.4% of 39,130 cells: pass
``check-channels``                          11.868 to 11.916 um: pass
``check-htree-layers``                      fails 23 of 26 nets; the ``ring_trunk_row`` nets
                                            run 145 to 150 um on M4, the ``clk_htree_row`` legs
                                            36 to 50 um on M3 to M5
``flat-timing`` (runs/flat-timing-5)        setup -47.9 ps at SS; hold -1.0 ps at FF inside the
                                            top; every fill and ring hop holds (least +101.2 ps
                                            at FF)
==========================================  =====================================================
