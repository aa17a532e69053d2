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

The passes after it brought the count down to none in ten passes, 2 h 26 min in all on 8 threads
(peak 12.9 GB), with no antenna violation::

    violations after each pass: 31640 4612 4249 303 33 7 5 3 3 0
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 736482 um.   Total number of vias = 541055.

Layers of the H-tree
--------------------

The H-tree nets kept ``clk_htree`` through detailed routing (double width and spacing on M6 and M7),
but most of them were not routed on M6 and M7. Segments per layer in the routed database (written to
DEF from ``5_3_fillcell.odb``)::

    clk_htree_root_net:      M3 4    M4 13   M5 4
    clk_htree_trunk_1_net:   M3 8    M4 2
    clk_htree_trunk_2_net:   M3 4    M4 22   M5 7
    clk_htree_centre_net:    M2 9    M3 27   M4 119  M5 37
    clk_htree_quarter_e_net: M3 6    M4 6    M5 1
    clk_htree_quarter_w_net: M3 6    M4 6    M5 2
    clk_htree_row_es_net:    M2 3    M3 6    M4 6    M5 9    M6 33   M7 10
    clk_htree_row_en_net:    M3 2    M4 5    M5 12   M6 49   M7 15
    clk_htree_row_ws_net:    M2 3    M3 6    M4 6    M5 6    M6 14   M7 4
    clk_htree_row_wn_net:    M3 2    M4 2    M5 2    M6 10   M7 3

Only the four row nets, which run over the slices, reach M6 and M7. The clock layer range is M4 to
M7 for every clock net that reaches no register (``top_pre_grt.tcl``), and along the spine the router
keeps the upper H-tree levels on M4 and M5. The H-tree must be routed on M6 and M7 before the other
nets, with its own layer range, and its wires then fixed; that is open.

Timing on extracted parasitics
------------------------------

The ECO stage's first report (OpenRCX extraction, both corners) on this routed database::

    setup worst -275.7 ps   total -267606.3 ps
    hold worst -102.6 ps    total -35619.9 ps

Hold, which was +9.6 ps after the tree on placement parasitics, now misses inside the output
collector's link FIFOs at the fast corner (``read_index`` and ``spare_count`` to the spare words and
``out_word``, -74.5 ps and less). The top's ECO repairs hold only. Its repair found 2,238 endpoints
and inserted 463 hold buffers (HB cells allowed), and the ECO then routed 4,309 nets again around
2,177 added, resized or moved instances::

    [INFO RSZ-0032] Inserted 463 hold buffers.
    eco: 2177 instances added, resized or moved; 4309 nets routed again

Its detailed route was running at landing, as was the slice's, so the top's GDS, its sign-off run and
flat timing are not reached in this run.

The picture (``runs/img/sgu_top_route.png``) is drawn from the same DEF with
``flow/scripts/routed_image.py``: wires on M2 to M7 in outline, slices as their abstracts, power grid
left out.
