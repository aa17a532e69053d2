Runs
====

One row a run that decided something. Slack is at SS with 5% OCV and 27 ps setup uncertainty,
ideal clocks before the tree. Hold before the tree is not a result and is left out. Figures that
rest on the SRAMs' typical-only views, or on the slice's estimated views at the top, are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - front-trial
     - slice front alone
     - placed (scratch script)
     - -1400, then -27
     - -170 at the end
     - not run
     - not run
     - not run
     - about 32,000 cells
     - front-timing.rst
   * - slice-place-1
     - sgu_slice
     - detailed placement
     - -21.5
     - -2242
     - not run
     - not run
     - not run
     - 12,303 um2 at synthesis (5,780 um2 of macros), 63,021 instances placed
     - slice-place-1.rst
   * - top-place-1
     - sgu_top
     - detailed placement (pre-route slice views)
     - -42.2
     - -429.7
     - not run
     - not run
     - not run
     - 25,860 cells, 4,506 um2
     - top-place-1.rst
   * - bench-1
     - both
     - RTL benches and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-1.rst
   * - slice-place-2
     - sgu_slice
     - detailed placement (regions and free placer side by side)
     - -4.5
     - -30.8
     - not run
     - not run
     - not run
     - 7,143 um2 placed, 60,456 cells
     - slice-place-2.rst
   * - slice-cts-1
     - sgu_slice
     - clock tree, trial global routes
     - not recorded (repair stopped)
     -
     - not run
     - 4,711 then 1,463 gcells (trial, no tree)
     - not run
     -
     - slice-cts-1.rst
   * - slice-place-3
     - sgu_slice
     - detailed placement, three variants
     - -3.1
     - -30.6
     - not run
     - 609 gcells (trial, no tree)
     - not run
     - 7,180 um2 placed, 60,786 cells, 47.8%
     - slice-place-3.rst
   * - slice-cts-2
     - sgu_slice
     - clock tree, hold repair, global route (stopped by GRT-0116)
     - -69.6 (no setup repair)
     - -9,925
     - -111.1 at FF, TNS -20,443
     - 1,629 gcells
     - not run
     - 1,929 hold buffers
     - slice-cts-2.rst
   * - top-cts-1
     - sgu_top
     - clock tree and global route on estimated slice views
     - -1991.0 (estimated views)
     - -245,767 after the tree
     - -829.0 (estimated views)
     - 0
     - not run
     -
     - top-cts-1.rst
   * - bench-2
     - both
     - RTL benches, mutants, coverage
     -
     -
     -
     -
     -
     - 100% coverage at both levels
     - bench-2.rst
   * - top-cts-2
     - sgu_top
     - clock tree on views of the slice after its tree
     - -319.5
     - -156,180
     - -62.7 at FF
     - not run
     - not run
     - 7,885 hold buffers
     - top-cts-2.rst
   * - slice-route-1
     - sgu_slice
     - global route of slice-cts-2, detailed route refused (no routes after GRT-0116)
     - 
     - 
     - 
     - 1,629 gcells, all in the bank band
     - not run
     - 
     - slice-route-1.rst
   * - slice-place-4
     - sgu_slice
     - placement with the east channel fence, trial global route
     - -4.3
     - -53.3
     - 
     - 0 (trial route, 858,054 of demand)
     - not run
     - 
     - slice-place-4.rst
