top-route-13: the top on the routed slice's views, without the fence gaps
=========================================================================

The top rebuilt from synthesis (8 threads) on the views of runs/slice-route-11's routed database
(``6_final``, extracted), with the fences of runs/top-route-10c: commit ``4a7e1ac`` reverted on a
branch from ``3cf791f``, merged as ``6817cf6``. The SS view gives the slice's mean register arrival at
386.9 ps behind ``clk`` and 157.0 ps behind ``ring_clk``. Tree and global route only.

::

   [INFO FLW-0965] output_collector fence: 14737 cells, 2637.6 um2, in (402.732 156.600) to (663.660 176.040), 52% filled
   [INFO FLW-0965] stream_front fence: 12071 cells, 1697.1 um2, in (1.080 156.600) to (169.020 176.040), 52% filled

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12a (gaps, tree views)
     - top-route-13 (no gaps, routed views)
   * - top register target, mean (SS)
     - 709.0 ps, +6.7 ps
     - 720.2 ps, -0.6 ps (west 732.2, east 713.3)
   * - ring_clk target, mean
     - 495.8 ps, +9.6 ps
     - 486.3 ps, +5.2 ps
   * - setup after the tree, SS
     - -70.2 ps, TNS -34.9 ns
     - -8.7 ps, TNS -0.41 ns (core reset into link 4's head)
   * - hold after the tree
     - -9.9 ps at FF, +11.1 ps at SS
     - -26.2 ps at FF (TNS -0.21 ns), -21.5 ps at SS (``fill_tvalid`` and ``fill_tdest`` into the fill sequencer)
   * - hold buffers at the tree
     - 526
     - 659
   * - global route overflow
     - 102 gcells (12c)
     - 505 gcells (M6 209, M4 115, M2 57), 888 mm
   * - hold buffers, SLVT at global route
     - 8.84%, 26.6% (12c)
     - 9.15%, 25.7%

Without the gaps the collector starts at x = 403 um instead of 313 um, and setup after the tree is
back to where runs/top-route-10c had it (-8.1 ps), so the gaps cost some 60 ps on the top's inputs.
The overflow comes back with them: 76 of 350 report entries at the west edge beside slice s0 (x below
25 um, y = 140 to 160 um), as in top-route-10c, and the rest over the index pins of slices 0 and 4
(x = 50 to 75 um) and of slices 3 and 7 (x = 500 to 550 um). The hold misses at FF are the fill
stream's valid and dest inputs, which get no fixed delay cell.

We keep the fences without gaps, since timing after the tree is the harder of the two to recover,
and the congestion is local to three places. The west edge and the two pin groups are the next work.

Not run: the detailed route and everything after it.
