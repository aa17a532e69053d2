slice-route-3: the slice rebuilt with its macros on the track grid
==================================================================

``make slice-final`` after runs/slice-route-2 (6 threads): the banks at y = 1.104 and 43.104 um and
the index buffer at 87.12 um, the root clock gate sized to ``ICGx4_ASAP7_75t_L`` before the tree,
otherwise the settings of runs/slice-cts-3 with the useful skew. A pin-access pass on the new
floorplan gives no DRT-0418 warning, against one for every macro pin before.

Placement (1,198 s) ended at -2.9 ps, TNS -32.0 ps. The tree (1,818 s with repair)::

    [INFO FLW-0954] clock clk at slow: 4251 registers, arrival 354.1 to 431.8 ps, mean 390.2 ps
    [INFO FLW-0954] clock clk at fast: 4251 registers, arrival 202.4 to 247.1 ps, mean 226.9 ps
    [INFO FLW-0954] clock ring_clk at slow: 230 registers, arrival 192.4 to 222.1 ps, mean 204.7 ps
    [INFO FLW-0971] useful skew stage 2: 56 buffers, window registers 57.7 ps later than before
    [INFO RSZ-0094] Found 29 endpoints with setup violations.   (then +0.075 ps)
    [INFO RSZ-0046] Found 2317 endpoints with hold violations.  (-134.0 ps, TNS -33.1 ns)
        final |       4 |      21 |            0 |    +1.9% |  -5.285 | -101.621 | u_fill/...

After legalization (``4_cts_timing.rpt``): setup -16.4 ps, TNS -133.4 ps at SS; hold -2.3 ps, TNS
-3.1 ps at FF. The bigger root gate took 22 ps off the tree's mean (412.3 to 390.2 ps). Cell area
after the tree is 7,658 um2, 50.9% of the free area (``make check-utilization`` on ``4_cts.odb``;
west channel 48.8%, east channel 33.3%, strip 54.4%).

Global routing
--------------

Global routing no longer converged. Each round of iterations ended with overflow beside the index
buffer (x 40 to 60 um, y 100 to 140 um, on its read data and on clock nets) and the router then took
the non-default rule off one clock net and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_index_port\/data_clk
    congestion-5.rpt: 1,540 entries   congestion-15.rpt: 58   congestion-25.rpt: 98

Three rounds took 45 minutes with 30 iterations each, and two more with 15. The flow now takes the
tree's non-default rules off every net before global routing (``slice_pre_grt.tcl``, 79 nets), runs 15
iterations, and passes ``-allow_congestion``, so that a remainder goes to the detailed router. The main
route then ended in 6 minutes with 327 gcells of overflow, most of it horizontal on M4::

    M2              433842        258081           59.49%             2 /  0 / 37
    M3              628353        386711           61.54%             0 /  4 / 69
    M4              495263        167681           33.86%             4 /  0 / 203
    M5              470684        100322           21.31%             0 /  3 / 18
    Total          2028142        912795           45.01%             6 /  7 / 327
    [WARNING GRT-0115] Global routing finished with congestion.

Two steps of the stock stage then stopped it. The incremental route that ends power recovery does not
pass ``-allow_congestion`` (``[ERROR GRT-0116]``, global_route.tcl line 121), so
``grt_incremental.tcl`` now adds the flag to every call that ends an incremental route. Antenna
repair after that found no violation but left the routes unusable for the parasitics estimate that
follows (``[ERROR EST-0005] Run global_route before estimating parasitics``), so antenna repair is left
to the detailed route (``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty). The stage with both changes
passed (761 s, the same 327 gcells), and the detailed router took its routes; its pin access printed
no DRT-0418 for the macros. Detailed routing was running at landing, started directly through ORFS on this placement, because the placement scripts had
changed since (the snapshot in the fence). Not yet known: whether the detailed router clears the 327
gcells, its DRC count, the routed timing and the GDS.

The CI floorplan check on this placement failed one item::

    FAIL utilization/east_channel: 33.0% of 1081 um2 (within 12 points of 48%)

Channel 1 alone fills a third of the east channel, which the banks' pins, not its logic, size. The
counter snapshot (115 um2) joins the fence from the next placement, which brings the channel to
about 43%. The routing of this run continues on the placement without it.
