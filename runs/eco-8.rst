eco-8: the ECO of top-route-19
==============================

The routed top of runs/top-route-19 (on slice-route-18's global-route views, 8 threads) read setup
-75.4 ps, hold -1.0 ps and 517 slew and capacitance violations in the ECO's first session. Its repair
session (on ``d0ed84c``) resized 249 cells and added 139 design and setup buffers and 120 hold
buffers::

    [INFO RSZ-0038] Inserted 122 buffers in 101 nets.
    [INFO RSZ-0094] Found 1843 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 120 hold buffers.
    eco: 488 instances added, resized or moved, 1936 with their neighbours; 4402 nets routed again
    eco: setup -26.4 ps, hold 10.0 ps
    eco: after the repair, 0 slew and 0 capacitance violations

Three routes of that repair were tried. None gave a top that sign-off reads better than the
unrepaired one, so the top of record is the unrepaired top and the top's ECO now only reports
(``TOP_ECO_REPAIR := none``, ``2d3e3e6``).

Changed nets only, other wires kept
-----------------------------------

The router stopped on DRT-1231 at a spare flop of the collector. The next session, which took that
cell's neighbours' wires too, met 32,835 violations after its first pass (46 minutes) and was still
at 24,416 a third of the way through the second, when it was stopped::

    [INFO GRT-0014] Routed nets: 4460
    Total                10105333        202098            2.00%
    [INFO DRT-0199]   Number of violations = 32835.
    Short                0   4078    139   1815     15   3521     90    454     32   1851     17    157

The global route of these nets used 2% of the die's resources, against 10.25% in the main route,
because it does not count the wires of the nets that keep them. A trial on ``a1ca9fc`` kept the
guides of the repair's incremental global route instead, which counted every net
(``ECO_KEEP_GUIDES``). Its first pass met 30,835 violations, with fewer shorts on M6 and M7 (1,508
and 63) and more on M4 (4,118), so the guides were not the cause. It was stopped in its second
pass. At about 45 minutes a pass, the seven passes and the rip-up sessions that follow would have
taken longer than a full route. The slice's repairs (501 nets in runs/eco-7) met about 3,300
violations in the first pass and converged; the cause of the slow course at the top, with nine
times the nets in the crowded spine, was not traced further.

Full route
----------

A trial on ``e8a1857`` routed every signal net again after the repair, from the guides of the main
global route and of the repair's incremental one, with the trunk wires taken off by the
detailed-route hook as in the main route. It came clean in six passes (2 h 22 min at 8 threads),
close to the main route's course::

    main route (top-route-19):   22977  5970  5706  283  22  0
    ECO, full route:             23439  6193  5763  279   5  0

The ECO's own timing on the result read setup -101.9 ps and hold +7.6 ps. The worst path is
``idx_tdest[2]`` into the distributor's beat registers, through a ``BUFx12f`` stage of 147 ps on a
spine net that the new route laid longer. The acceptance step read both databases with sign-off's
slack and electrical checks, on the top flow's slice views (about four minutes each)::

    eco_accept: figure                         unrepaired     repaired
    eco_accept: setup, worst (ps)                   -52.2        -80.8
    eco_accept: hold, worst (ps)                     -2.4         -2.9
    eco_accept: slew, pins over                       517           40
    eco_accept: 5_route.odb is the unrepaired database; the repaired one is not better in setup
                (-80.8 against -52.2 ps), hold (-2.9 against -2.4 ps)

The repair halved the failing endpoints (430 against 966, 7.1 against 13.7 ns in all) and took the
slew misses from 517 to 40, but a full route moves every long net of the spine, which the repair
had timed on its old wires, and the worst path got 28.6 ps slower.

What follows
------------

The setup misses are on inputs (``act_ready`` and the index stream) and were 0.67 ps at the top's
global route, so the global route's estimate of the spine's long nets is about 50 ps short of the
extracted wires. A repair with that margin at global route, where every net is still free to move,
is the next step. The acceptance step's two sign-off runs now run side by side (``531f0c7``).
