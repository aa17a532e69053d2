htree-route-1: the H-tree routed on its own, ahead of the other nets
====================================================================

In runs/top-route-2 only the four row nets of the H-tree reached M6 and M7, because the global router
has one layer range for every clock net that reaches no register, and the spine's gated branch roots
need M4 and M5 under it. This trial routes the ten H-tree nets alone first. It ran in a scratch build
folder on the top's ``3_place.odb`` of runs/top-route-3 (the H-tree buffers are placed and fixed
there by the floorplan), through the flow's ``run`` target, with the trial script kept outside the
repository. Its result is ``flow/scripts/top_htree_route.tcl``, which is not yet in a full rebuild.

Global route of the H-tree alone
--------------------------------

``set_routing_layers -clock M6-M7`` with ``set_nets_to_route`` on the ten ``clk_htree_*`` nets took
7 s. Guides per layer (gcell boxes); the boxes on M1 to M5 are the via stacks at the buffer pins::

    clk_htree_root_net:      M1 2  M2 2  M3 2  M4 2  M5 2  M6 1
    clk_htree_trunk_1_net:   M1 3  M2 3  M3 3  M4 3  M5 3  M6 2
    clk_htree_centre_net:    M1 3  M2 3  M3 3  M4 3  M5 3  M6 2
    clk_htree_quarter_w_net: M1 3  M2 3  M3 3  M4 3  M5 3  M6 4  M7 2
    clk_htree_row_wn_net:    M1 1  M2 1  M3 1  M4 1  M5 4  M6 7  M7 2

Detailed route of the H-tree alone
----------------------------------

``detailed_route`` on the same database routed only the guided nets. On 2 threads it took 24 min,
most of it the pin access of every instance. Violations after each pass and wire per layer::

    violations after each pass: 288 28 15 6 6 6
    pass 3:  M4 2 um    M5 155 um   M6 1316 um   M7 69 um
    pass 4:  M4 184 um  M5 155 um   M6 1133 um   M7 70 um

The six left are ``Rect Only`` on M6 on the two north row nets, at the drop to the north slices'
``clk`` pins (M5)::

    violation type: Rect Only
        srcs: net:clk_htree_row_wn_net
        bbox = (90.7960, 210.4800) - (90.8280, 210.5280) on Layer M6

The router moved 183 um of M6 to M4 in the fourth pass while it tried to clear them.

The width is the likely cause. M6 and M7 take only the widths of their width table (0.032, 0.16, 0.288 um
and up), and twice the minimum, 0.064 um, is not among them. With the rule's M6 and M7 width set to
0.16 um (spacing still doubled) the same global and detailed route, on 1 thread in 40 min, ended
clean::

    violations after each pass: 4 2 3 0

Wire per net after it (um, from the database written to DEF)::

    clk_htree_root_net:      M6 110.6
    clk_htree_trunk_1_net:   M6 113.5
    clk_htree_trunk_2_net:   M4 110.3
    clk_htree_centre_net:    M6 327.3
    clk_htree_quarter_w_net: M7 18.9
    clk_htree_quarter_e_net: M7 18.9
    clk_htree_row_ws_net:    M5 36.0   M6 163.7   M7 2.3
    clk_htree_row_wn_net:    M5 41.1   M6 163.7   M7 13.1
    clk_htree_row_es_net:    M5 36.6   M6 163.6   M7 2.3
    clk_htree_row_en_net:    M5 41.1   M6 163.6   M7 13.1

Nine nets run on M6 and M7, with M5 only for the drop to the slices' ``clk`` pins, which are on M5.
The second trunk net went to M4 in the last pass, while the router cleared the last three
violations; its guides had M6 for the run. That net is still open.

Global route of the rest
------------------------

A full ``global_route`` (clock range M4-M7) in a new session on that database routed 29,656 nets in
703 s with no overflow, and left the H-tree's guides and wires as they were: the global router skips
a net that already has wires. In the same session as the H-tree's own route, a second
``global_route`` routed the ten H-tree nets again and nothing else, since the list that
``set_nets_to_route`` makes stays set. The H-tree's route must therefore run in the stage before global
routing.

In the flow's stages
--------------------

The tree stage with ``top_htree_route.tcl`` sourced at its end was run once on the same
``3_place.odb`` (8 threads). It built the tree as before (pins within 1.1 ps) and then stopped in the
H-tree route, because the flow drops ``MIN_ROUTING_LAYER`` before that stage::

    Error: cts.tcl, 90 can't read "::env(MIN_ROUTING_LAYER)": no such variable

With the signal range written out (commit ``e27ab36``), the script was run alone on the top's
``4_cts.odb`` of runs/top-route-3 through the flow's ``run`` target, in 19 minutes on 8 threads:
violations 4, 2, 3, 0 after each pass and the same wire per layer as above (M4 111 um, M5 155 um,
M6 1,206 um, M7 68 um). The global route stage on that database found the wires
(``H-tree: 10 nets routed before global routing``), took 21.4 min against 33.8 min in runs/top-route-3,
dropped no clock rule, and kept 52 gcells of overflow (M2 7, M4 21, M6 24) where top-route-3 had none.
The H-tree's wires came out of it unchanged (M4 112 um, M5 155 um, M6 1,206 um, M7 69 um)::

    M4             1061842        371072           34.95%             2 /  0 / 21
    M6             2312416        242013           10.47%             2 /  0 / 24
    Total         10952129       1257148           11.48%             5 /  0 / 52

Result and what is open
-----------------------

``flow/scripts/top_htree_route.tcl``, with the 0.16 um rule, routes the H-tree at the end of the
clock tree stage (sourced by ``top_post_cts.tcl``). Not yet run: the whole tree stage with the fixed
script, and the detailed route after it, which must show that the router keeps the H-tree's wires
and clears the 52 gcells of overflow. Open: the second trunk net on M4. Routed databases
before this change (runs/top-route-2, runs/top-route-3) carry the 0.064 um rule on M6 and M7.
