scan-multicycle-3: the scan playback on the finished levels
===========================================================

``make scan-multicycle-gate`` on ``2d65ed6``, with the netlists written from the final databases of
runs/eco-7 (slice) and runs/top-route-19 (top, finished without ECO repair)::

    PASS chains/clk          67 of 67   scan_in to scan_out through 647 to 669 scan flops
    PASS bench/core_reset    BENCH PASS; +test=core_reset +seed=7 +period_ns=0.88889, 10 s
    PASS playback/cycles     238        cycles played back with scan_in at 0, then compared with random scan_in
    PASS playback/differ     0          cycles with a clk side output changed

The gate-level bench took 359 s in Verilator and 417 s to compile (6.4 GB). The top's netlist is the
one that runs/scan-multicycle-2 read from the routed database, now taken from the final one.
