top-cts-3: ring_clk trunk and a fence for the output collector
===============================================================

The top's placement and clock tree on the floorplan and slice views of runs/top-cts-2, run by ORFS
targets on a copy of the flow (4 threads), with three new scripts. ``top_ring_trunk.tcl`` builds a
fixed ``BUFx16f`` trunk for ``ring_clk`` in the H-tree's shape before global placement (two spine
segments, a centre, two quarter points and four row buffers, each row buffer driving two slice pins),
and hangs the top's 243 ring registers on a branch ``ring_top_branch`` at the root.
``top_collector_fence.tcl`` puts every cell of the output collector in a fence over the east end of
the spine, sized from its cell area at 45% (14,502 cells, 2,698 um2, box from x = 355.2 to 663.7 um),
and ``top_fence_release.tcl`` removes it before legalization. The channels between slices are kept
clear by a halo on each channel's west slice instead of soft blockages, because this OpenROAD counts
every blockage against a fence's own area (the fence came out at -60% utilization, GPL-0302, and
placement diverged, GPL-0307). The branch balance in ``top_post_cts.tcl`` serves both ``clk_top``
and ``ring_top``, and measures the chain again once it is legalized.

From ``4_cts_clock_pins.rpt`` at SS (placement parasitics)::

    pin                         clk ring_clk
    u_slice_n0                334.8    316.0
    u_slice_n3                333.8    315.0
    u_slice_s0                335.0    316.0
    u_slice_s3                334.0    315.1
    spread                      1.1      1.0   (limit 20.0)
    top register target                743.5   (ring 544.5)
    top mean register arrival          739.5   (ring 543.2)

=================================  =======================  ======================
figure                             top-cts-2                top-cts-3
=================================  =======================  ======================
``ring_clk`` pin spread            225.5 ps                 1.0 ps
``act_data`` worst, failing pins   -319.5 ps, 151 of 584    +43.6 ps, 0
setup WNS / TNS at SS              -319.5 / -156,180 ps     -202.1 / -67,800 ps
hold WNS / TNS at FF               -62.7 / -7,357 ps        +7.4 / 0 ps
hold buffers                       7,885                    5,411
=================================  =======================  ======================

After placement the link 0 head registers stand at x = 445.9 to 510.0 um (121.5 to 153.8 um
before). The worst setup paths are now elsewhere. ``rst_n`` reaches each link's ``out_valid``
through the inverter of the collector's port reset, 600 um east of the pin, 490 ps against about
440 ps (-202.1 ps), and ``idx_tdest[2]`` reaches ``fill_tready`` and the distributor at -176.0 ps.
Both lose about 156 ps to the top's own tree, whose registers arrive from 633.8 to 787.6 ps: the
ungated flops sit near 654 ps against the reference register at 809.9 ps.

A global route of this database ended with 15 gcells of overflow (8 on M4, 7 on M6, horizontal, in
the spine between x = 136 and 380 um on the distributor's nets and the ``idx_data`` and ``act_data``
buses) after 30 extra iterations and 2 h 17 min. Not run: detailed routing. The ring trunk's nets do
not get the H-tree's double width and spacing.

The same scripts on the slice views of runs/slice-route-3 (``make top-final``, 8 threads) gave pins
within 1.1 and 1.0 ps, a top mean 3.5 ps after its target of 737.7 ps (402 ps of slice latency),
setup -205.6 ps with a TNS of -62.3 ns at SS and hold met at both corners (+9.6 ps) with 5,191 hold
buffers. Its global route, with ten iterations and ``-allow_congestion``, took the non-default rule
off an H-tree net while it cleared the spine::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_centre_net

That route was stopped to take the flow changes of runs/slice-route-3 (incremental routes and antenna
repair), and its rerun was in global routing at landing.
