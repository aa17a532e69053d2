flat-timing-5: both levels of the new die, finished
===================================================

``make flat-timing`` on ``e8a1857`` with the finished top of runs/top-route-19 (no ECO repair, the
database that the ECO's acceptance step kept) and the slice of runs/eco-7. Both netlists and all
parasitics are those of the two levels' sign-off runs (runs/top-route-19-signoff.txt and
runs/eco-7-signoff.txt), one set of RC rules read at both corners. Every loaded driver was
annotated at both corners.

::

    FAIL setup/SS      -47.9 ps   TNS -9864.7 ps at SS
    PASS hold/SS        +5.7 ps
    FAIL hold/FF        -1.0 ps   TNS -1.0 ps at FF

=====================  =====================  =====================
path class             setup / hold at SS     setup / hold at FF
=====================  =====================  =====================
inside a slice         +5.8 / +37.9 ps        +349.9 / +6.2 ps
inside the top         +180.4 / +18.3 ps      +461.1 / -1.0 ps
top to slice           +49.4 / +169.8 ps      +345.6 / +44.8 ps
slice to top           +22.9 / +11.5 ps       +313.9 / +14.9 ps
fill hops              +52.4 / +276.3 ps      +478.4 / +115.1 ps
ring hops              +9112.6 / +288.7 ps    +9356.5 / +101.2 ps
inputs                 -47.9 / +5.7 ps        +110.3 / +17.2 ps
outputs                +76.8 / +101.1 ps      +269.9 / +7.2 ps
=====================  =====================  =====================

Every setup miss starts at a top input (``act_ready`` and the index stream into the collector and
the distributor), which the top's ECO works on. The hold miss is inside the top, as in
runs/flat-timing-4. All 18 hops of the fill and ring chains hold at both corners, with at least
+101.2 ps at FF (ring, top to ``s0``) and +276.3 ps at SS.
