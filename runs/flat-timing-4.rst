flat-timing-4: both levels of the new die, before the top's ECO
================================================================

``make flat-timing`` on ``15b9c9c`` with the routed top of runs/top-route-19 before its ECO and
the routed slice of runs/slice-route-18. The top's netlist was written from its ``5_route.odb`` by
``scripts/check_netlist.tcl`` and its parasitics are the ECO's first extraction (one set of RC rules,
read at both corners), because the top has had no sign-off run. The slice's netlist and parasitics
are those of its sign-off run. Every loaded driver was annotated at both corners.

::

    FAIL setup/SS      -49.5 ps   TNS -11175.4 ps at SS
    PASS hold/SS        +4.1 ps
    FAIL hold/FF        -1.0 ps   TNS -1.0 ps at FF

The setup miss is the top's own: ``act_ready[0]`` (320 ps budget) into the output words of the
collector's link 0 FIFO, the path that the top's ECO works on (-75.4 ps in the flow's timing,
-26.4 ps after its repair). The hold miss is inside the top as well, from the distributor's
``g_slice[2].word_valid[1]`` into its beat gate.

All 18 hops of the fill and ring chains hold at both corners, between every pair of neighbouring
slices and between the top and the first and last slice of each row. The least margin is +101.3 ps
at FF (ring, top to ``s0``) and +276.1 ps at SS. With the slice's chain-input delay and the H-tree's
pins within 7 ps, the neighbour hold budget carries no hop near its limit.

Not run: flat timing on the final top after its ECO, and on sign-off's extraction of the top.
