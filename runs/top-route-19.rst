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
sign-off run, and insertion, skew, flat timing and its shares are not measured on it yet.
