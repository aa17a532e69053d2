top-route-2: the top's tree and route on views of the rebuilt slice
===================================================================

``make top-route SLICE_VIEW_SOURCE=4_cts TOP_SLICE_PREREQ= TOP_CORES=8`` on the placement of
runs/top-cts-3. The slice's views were written again from the slice of runs/slice-route-4 (its
``4_cts.odb``); abstract and ports came out byte-identical, so the top restarted at its tree.

Global routing
--------------

The first attempt restarted its overflow rounds every time the router took a clock net's rule off::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_centre_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_output_collector\/g_link\[6\].u_link_fifo\/g_spare\[6\].spare_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_output_collector\/g_link\[5\].u_link_fifo\/g_spare\[0\].spare_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_output_collector\/g_link\[1\].u_link_fifo\/head_clk

Four rounds of ten iterations took 50 minutes and it was stopped. The tree builder gives a
double-spacing rule to the upper nets of the top's own trees, 193 nets. As in the slice
(runs/slice-route-3), ``top_pre_grt.tcl`` now takes those rules off before global routing; the ten
H-tree nets keep ``clk_htree``. The next global route took 33.5 minutes (one restart, for the
H-tree's centre net) and kept 128 gcells of overflow in the spine, on M4 and M6::

    M4             1062063        378475           35.64%             1 /  0 / 46
    M6             2317750        253497           10.94%             2 /  0 / 63
    Total         10958199       1313897           11.99%             4 /  0 / 128

The router's choice does not reach the database: ``top_pre_drt.tcl``, which puts ``clk_htree``
back on every H-tree net before detailed routing, found all ten still carrying it::

    Rule clk_htree on 10 H-tree nets, restored on 0:

Detailed routing
----------------

The first pass took 47.6 minutes on 8 threads and ended with 31,640 violations, most of them
end-of-line keep-out, recheck and shorts on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             15   4832      0   4852      0   2270      0   1183      0    307      0    106
    Short                0   2425     88    433     23    936     20    113     25    260     34    100
    eolKeepOut           0   5010      0    934      0   2155      0    166      0     53      0     35
