top-route-12: the top on the latency that the slice views give, and two placement changes that failed
=====================================================================================================

Three runs from synthesis in one build folder, 8 threads, on the views of runs/slice-route-11's tree
(``4_cts``). The SS view now gives the slice's mean register arrival, 378.1 ps behind ``clk`` and
171.6 ps behind ``ring_clk``, and the top balances its own registers to that (commit ``fac0132``),
where it used the fixed 402 and 205 ps of runs/slice-route-3 before.

* 12a: commit ``fac0132``, the placement of runs/top-route-11 (fence gaps, fill 0.52); tree only.
* 12b: commit ``b754a5f``, three placement changes (below); tree and global route.
* 12c: 12a again on commit ``2fadcf9``, through global route. Its tree came out as 12a's to the figure.

.. list-table::
   :header-rows: 1

   * - figure
     - 12a and 12c
     - 12b
   * - top register target, mean (SS)
     - 709.0 ps, 715.6 ps (west 702.1, east 722.5)
     - 709.0 ps, within 8.6 ps
   * - ring_clk target, mean
     - 495.8 ps, 505.4 ps (16 delay buffers)
     - 495.9 ps, within 7.1 ps
   * - slice clk and ring_clk pins, spread
     - 1.1 ps, 1.1 ps
     - 1.1 ps, 1.1 ps
   * - setup after the tree, SS
     - -70.2 ps, TNS -34.9 ns
     - -127.1 ps, TNS -84.9 ns
   * - hold after the tree
     - +11.1 ps at SS, -9.9 ps at FF (TNS -22.8 ps)
     - +10.2 ps at SS, +9.6 ps at FF
   * - global route overflow
     - 102 gcells (M2 20, M4 37, M6 38), 845 mm
     - 6,637 gcells (M6 3,601, M2 1,596, M4 1,295), 1,045 mm
   * - hold buffers, SLVT (own checks on the global-route database)
     - 8.84%, 26.6%
     - not run

Figures in the table are the flow's own reports. An analysis session on the same databases (the
stage's SDC, placement or global-route parasitics) reads each input path some 25 to 100 ps worse than
the flow's report after the tree, with a reference pin arrival 181 ps later; the cause was not traced.
Its grouping of the failing endpoints after 12a's tree:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (analysis session)
   * - ``idx_tdest`` into the distributor
     - 920
     - -72.5 ps
   * - ``act_ready`` into the collector
     - 434
     - -97.3 ps
   * - ``idx_tvalid`` into the distributor
     - 369
     - -35.1 ps
   * - the core reset register into the collector
     - 163
     - -66.1 ps
   * - ``fill_tlast`` into the fill sequencer
     - 10
     - -62.1 ps

Every path in the table is an input of the top or starts 600 um away. Three causes showed in the paths:

* Link 0's head registers (``out_word``) stood at x = 319 to 350 um, next to its spare words, 315 um
  from the ``act_ready`` and ``act_data`` pins at the east edge, with 131 ps of wire in the path.
* Hold repair put an HB4 delay cell after ``idx_tdest``'s port buffer, where it drives the whole
  decode (210 ps at SS), and two on ``fill_tlast``.
* The core reset register stood near the west end, 600 um from the collector's links.

An input's external delay counts from the reference register's late arrival, and the capture
register's early arrival gets no common-path credit against it, so some 73 ps of OCV on the 730 ps of
insertion come off every input path of the top.

12b tried one fix for each cause: a fence of its own at the east end of the spine for the 584 head
registers (x = 642.6 to 663.7 um), the core reset register held in the middle of the spine for global
placement, and the fixed delay cell on every dest, user and last input too. All three made things
worse. The heads pulled every spare word across the collector to the east edge (6,637 overflowed
gcells), and their next-word select stayed by the spares with 98 ps of wire to the head, so
``act_ready[6]`` missed by 127.1 ps. The reset register's leaf came 130 ps late with 297 ps of slew. Setup
repair sized the new delay cells on ``idx_tdest`` up into BUFx12f buffers, and hold repair then added
its own cells again. Commit ``2fadcf9`` takes all three back. 12b was stopped in the repair after its
global route.

Not run: the detailed route, on any of the three. Timing repair after global routing (on in
``5098b52``) was only reached in 12b, whose overflow made it meaningless, and is off again.
