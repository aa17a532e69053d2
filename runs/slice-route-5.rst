slice-route-5: the slice rebuilt with its macro pins on the M3 tracks
=====================================================================

``make slice-final`` from the floorplan after the fix of runs/slice-route-4 (6 threads): the east bank
column at x = 133.953 um and the index buffer at x = 46.453 um, so that an M3 track runs through the
centre of every pin of those five macros.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan
     - 120 s
     - 
   * - placement
     - 1,330 s
     - 
   * - clock tree and repair
     - 1,548 s
     - setup -35.8 ps (TNS -76.4 ps) at SS, hold -17.0 ps (TNS -18.8 ps) at FF
   * - global route
     - 941 s
     - 793 gcells of overflow kept (M4 266, M3 115)
   * - detailed route, first pass
     - about 45 minutes
     - 31,291 violations, no unroutable net

The tree::

    [INFO FLW-0954] clock clk at slow: 4251 registers, arrival 346.8 to 414.8 ps, mean 368.4 ps
    [INFO FLW-0954] clock ring_clk at slow: 230 registers, arrival 185.8 to 222.6 ps, mean 197.7 ps
    [INFO FLW-0971] useful skew stage 1: 62 buffers, window registers 33.5 ps later than before

Setup repair after the tree ended at +1.5 ps. Hold repair reached its limit of 3% of the instances in
buffers with -17.2 ps left at ``u_fill/fill_out_valid`` (the fill hop's output register), and the
buffers and legalization then cost setup 37 ps. The routed database's ECO stage repairs both.

The first detailed pass no longer printed DRT-0255 or a failed path, where slice-route-4 had 15 of
them at the same stage. Global routing kept more overflow than in slice-route-3 (793 gcells against
327, on the same settings); this placement differs from that one by the counter snapshot in the
fence and the macro moves.
