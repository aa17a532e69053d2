slice-route-9: the slice rebuilt from its tree without far-sink buffers on SRAM clocks
=====================================================================================

The placement of runs/slice-route-8, copied to a folder of its own, and the flow from the tree on with
the far-sink step of commit ``7578f43`` (standard-cell registers only, placed at their pins'
centroid), 6 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree and repair
     - 1,312 s; 5 far-sink buffers (11 in runs/slice-route-8, five of them on SRAM clock pins); setup
       -39.5 ps (TNS -1,040.6 ps) at SS, hold -1.6 ps (TNS -1.6 ps) at FF, placement parasitics
   * - global route
     - 628 s, no overflow (43.3% of the routing resources used)
   * - detailed route
     - 25,212 violations after the first pass; in its second pass at landing

Hold after the tree went from -18.7 ps in runs/slice-route-8 to -1.6 ps with the SRAM clocks left to
their own delay chains; setup is unchanged. The ECO stage (design, setup and hold) and finishing follow
the detailed route.
