scan-multicycle-2: the scan playback on the new die's netlists
===============================================================

``make scan-multicycle-gate`` on ``9de9850``, with the slice netlist written from runs/eco-7's
final database and the top netlist written from runs/top-route-19's routed database before its ECO
(``scripts/check_netlist.tcl``), because the top has no final database yet::

    PASS chains/clk          67 of 67   scan_in to scan_out through 647 to 669 scan flops
    PASS bench/core_reset    BENCH PASS; +test=core_reset +seed=7 +period_ns=0.88889, 25 s
    PASS playback/cycles     238        cycles played back with scan_in at 0, then compared with random scan_in
    PASS playback/differ     0          cycles with a clk side output changed

The gate-level bench took 423 s in Verilator and 498 s to compile (6.8 GB). The multicycle on the
scan ports in functional mode is therefore held by this test on the current RTL's netlists. It has
not run on the top's netlist after its ECO.
