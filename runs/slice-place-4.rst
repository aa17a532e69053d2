slice-place-4: placement with the east channel fence
====================================================

``make slice-place`` with ``slice_east_fence.tcl`` before global placement and
``slice_fence_release.tcl`` before legalization (runs/slice-route-1), otherwise as
runs/slice-place-3 (density 0.50, 6 threads, 1,070 s)::

    [INFO FLW-0943] east channel fence: 3551 cells

After global placement, counted by zone (bank band below y = 85.08 um, strip above it)::

    unit            strip    west channel    east channel
    channel 0          31           3,198               0
    channel 1          19               2           3,194
    crossbar          334              84               5
    bank select     2,263             191               0

The crossbar left the east channel (it held 414 crossbar cells in runs/slice-place-3). A trial
global route of the placed database (reserves 0.25, 0.15, 0.10 and 0.15 on M2 to M5, 2 threads,
68 s) has no overflow, against 609 gcells for the same trial on runs/slice-place-3::

    M2              433905        232253           53.53%             0 /  0 /  0
    M3              628353        348008           55.38%             0 /  0 /  0
    M4              495367        171128           34.55%             0 /  0 /  0
    M5              470684        106665           22.66%             0 /  0 /  0
    Total          2028309        858054           42.30%             0 /  0 /  0

==========================  ================  ================
figure                      slice-place-3     slice-place-4
==========================  ================  ================
setup WNS / TNS at SS       -3.1 / -30.6 ps   -4.3 / -53.3 ps
trial route overflow        609 gcells        0
trial route demand          880,753           858,054
==========================  ================  ================

Not run on this placement: the utilization and floorplan checks (they run in CI on every landing).
