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
4,402 nets, whose route was still running when this record was written. The top has not had a
sign-off run, and flat timing and its shares are not measured on it yet.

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
