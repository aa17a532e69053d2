slice-route-6: the slice rebuilt from an empty build folder, detailed route converging slowly
============================================================================================

``make slice-final`` (6 threads) on commit ``b48a6b4`` from an empty build folder. Through the
clock tree, global routing and the first three detailed passes every figure came out as in
runs/slice-route-5, so the flow repeats exactly at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 191 s, 86 s
     - 
   * - placement
     - 1,179 s
     - 
   * - clock tree and repair
     - 1,324 s
     - setup -35.8 ps (TNS -76.4 ps) at SS, hold -17.0 ps (TNS -18.8 ps) at FF, tree mean 368.4 ps
   * - global route
     - 917 s
     - 793 gcells of overflow kept
   * - detailed route
     - running at landing
     - see below

Violations after each detailed pass, and the time of each pass (h:mm:ss)::

    31291  7940  7192  1335   824   719   614   586   578   557   491   483   447   441   417
    0:24:52 0:29:35 0:24:19 0:12:29 0:04:29 0:03:50 0:03:34 0:03:21 0:04:34 0:06:25 0:07:36
    0:08:30 0:09:35 0:12:00 0:29:49

The router holds about 20 GB. From the eleventh pass on, each pass removes a few percent of the
violations and takes longer than the one before, so the route had not ended when this record was written.

Where the violations are
------------------------

The router's report after ten passes (``5_route_drc.rpt-10.rpt``, 491 violations), counted in
15 um tiles of the 151.8 x 148.8 um slice::

    tile (75-90, 75-90) um     293
    tiles x 45-60 um           121   (along the index buffer's east edge, y 75 to 135 um)
    all other tiles             77

    Short 259   Lef58EolKeepOut 123   Metal Spacing 61   Lef58SpacingEndOfLine 22   Lef58CutSpacingTable 19
    M4 211   M3 134   M2 80   M5 40   V4 15   V3 6

Six in ten of the violations lie in one tile at the centre of the slice, where the banks' read data
meets the crossbar between the macro columns, and most of the rest lie at the index buffer's pins.
Global routing's final congestion report (715 overflowed edges) has its largest counts in the same
places, 148 in the centre tile and 196 in the tiles along the index buffer. More router passes will not clear this
quickly. The fix is more routing room at the centre, either by spreading the crossbar's cells out of
that tile during placement or by widening the channel between the bank columns, and it needs a
new placement.

Not run: the ECO stage, finishing, GDS, views of the routed slice and the sign-off run, all of which
wait for the detailed route.
