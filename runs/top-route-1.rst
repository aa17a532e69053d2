top-route-1: global and detailed routing of the top from top-cts-2
==================================================================

The top of runs/top-cts-2 (slice views from the slice's first tree, HB cells now allowed in hold
repair), routed to learn the top's routing, 4 threads. Hold repair after the tree took 5,152 buffers
(7,885 without the HB cells) and ended at -62.7 ps on ``u_slice_n2/ring_in_data[18]``, a ring hop
between slices whose net the top may not buffer; the ``ring_clk`` pins were still 225.5 ps apart.

Pin access took 613 s, and global routing ended without overflow after 25 minutes of extra
iterations::

    M2             1120715        302863           27.02%             0 /  0 /  0
    M4             1062063        366003           34.46%             0 /  0 /  0
    M6             2317750        273910           11.82%             0 /  0 /  0
    Total         10958963       1267113           11.56%             0 /  0 /  0

The repair that follows global routing found the ``act_data`` paths from the collector's link heads
at -1,151.6 ps with global-route parasitics (-320 ps with placement estimates) and was still at
that figure after 120 passes, 2,474 endpoints failing::

     120* | ... | -1151.558 |   -68571.8 |  -651662.1 |   2474 | act_data[9]

It was stopped, and a second global route without that repair went on to detailed routing. The first
pass of the detailed router was half done after 54 minutes, with 10,613 violations and 9.8 GB, and
was stopped too, because the collector's placement and the ``ring_clk`` tree were being changed.

Decisions from this run: the collector gets a fence at the east end of the spine and ``ring_clk`` a
trunk of its own (runs/top-cts-3); the top skips the repair after global routing and its detailed
router runs on 8 threads with at most 30 passes; ``-allow_congestion`` lets a remainder of global
overflow go to the detailed router. Not reached: the end of detailed routing, its violation count by
type, GDS.
