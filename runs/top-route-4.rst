top-route-4: the top rebuilt with its end branches and the H-tree route in the tree stage
=======================================================================================

The top rebuilt from synthesis on commit ``53fa37a``: new slice abstract (chain pins at two M4
tracks, runs/slice-route-7), the top's registers on two end branches (runs/top-cts-4) and the
H-tree routed alone at the end of the tree stage (runs/htree-route-1). ``make top-place
SLICE_VIEW_SOURCE=3_place`` and then ``make top-route SLICE_VIEW_SOURCE=4_cts``, 8 threads, with the
slice views of runs/slice-route-7's placed and tree databases.

Clock tree
----------

From ``4_cts_clock_pins.rpt`` (slow corner, placement parasitics)::

    spread                      1.1      1.0   (limit 20.0)
    top register target                733.8
    top mean register arrival          734.7
    clk_top_west mean arrival          729.0   (12 delay buffers)
    clk_top_east mean arrival          737.6   (13 delay buffers)
    top ring mean, off its target       -7.4   (window 10.0)

.. list-table::
   :header-rows: 1

   * - after the tree
     - runs/top-route-3
     - top-route-4
   * - setup, SS
     - -212.5 ps, TNS -64.0 ns
     - -244.0 ps, TNS -108.9 ns
   * - setup, FF
     - 
     - -68.2 ps
   * - hold, SS
     - -5.0 ps
     - +10.0 ps
   * - hold, FF
     - +8.8 ps
     - +9.7 ps

The setup misses are the known ones: ``rst_n`` from the west pin into the collector's port
registers at the east end (-244.0 ps, eight ``out_valid`` registers) and ``idx_tdest`` into the fill
sequencer's ``outstanding`` counters and ``fill_tready`` (-194.7 ps and below). Both start at a
pin with a 400 ps input budget and cross logic that the RTL puts between the pin and its register.

The H-tree route at the end of the stage ended with no violation. Global routing then kept the
H-tree's wires and left 13 gcells of overflow (M4 8, M6 5) where top-route-3 had none::

    M4             1061982        373819           35.20%             1 /  0 /  8
    M6             2310613        233483           10.10%             1 /  0 /  5

Detailed route
--------------

The first pass ended with 27,996 violations (21,258 in runs/top-route-3). The route was still in
its second pass at landing, on a machine shared with the slice's detailed route and sign-off run;
the extracted timing report, finishing with the slice's GDS and the top's sign-off run are chained
after it and not recorded here.
