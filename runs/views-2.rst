views-2: hand-off views and timing by path class on the finished levels
=======================================================================

``make views`` and ``make timing-handoff`` on ``2d3e3e6``, in a build folder holding the finished
top of runs/top-route-19 and the slice of runs/eco-7, with the sign-off parasitics of both levels'
whole runs (runs/top-route-19-signoff.txt, runs/eco-7-signoff.txt). The slice's abstract and its
SS, TT and FF models were written from its ``6_final`` database, each corner in a session of its
own.

Views
-----

=====================  ==========================================================================
target                 result
=====================  ==========================================================================
``views-slice``        abstract 138.564 x 135.540 um, SS, TT and FF models, netlist, SPEF and the
                       SDC of both modes; slice GDS 73.4 MB, LEF 96 kB
``views-top``          abstract (206 kB), netlist (9.4 MB), SPEF (94.6 MB, the TT and FF names
                       link to it), SDC 603 kB (``func``) and 574 kB (``shift``), and the branch
                       points of the eight slice ``clk`` pins
``assembled-gds``      6 of 6 items pass: the top's GDS holds the signed-off slice in all eight
                       placements of the DEF (167.8 MB)
``check-views``        16 of 16 items pass, among them 551 ports in the abstract and in each model,
                       and no FF output later than at SS (274 outputs compared)
=====================  ==========================================================================

Timing by path class
--------------------

Flat runs read both netlists and all parasitics (the figures of runs/flat-timing-5). Model runs
read the top with the slice's timing models, as the top's sign-off times it.

=====================  ==========================  ==========================
path class             flat, setup / hold          models, setup / hold
=====================  ==========================  ==========================
inside the top, SS     +180.4 / +18.3 ps           +180.4 / +18.3 ps
top to slice, SS       +49.4 / +169.8 ps           +95.4 / +203.1 ps
slice to top, SS       +22.9 / +11.5 ps            +28.0 / +28.4 ps
fill hops, SS          +52.4 / +276.3 ps           +116.1 / +336.3 ps
inputs, SS             -47.9 / +5.7 ps             -52.2 / +7.6 ps
fill hops, FF          +478.4 / +115.1 ps          +497.5 / +141.1 ps
ring hops, FF          +9356.5 / +101.2 ps         +9364.4 / +114.2 ps
inputs, FF             +110.3 / +17.2 ps           +132.6 / -2.4 ps
inside the top, FF     +461.1 / -1.0 ps            +461.1 / -1.0 ps
=====================  ==========================  ==========================

The model runs read setup -52.2 ps and hold -2.4 ps, the figures of the top's sign-off. On paths
that cross into a slice the models read 5 to 64 ps of setup and 4 to 60 ps of hold more than flat
timing, so the top's sign-off on the models is the more optimistic of the two there, and flat
timing is the one that judges the hops. Every hop holds in both.
