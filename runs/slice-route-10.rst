slice-route-10: the slice with each SRAM clock pin on a buffer of its own
=========================================================================

The placement of runs/slice-route-9, copied to a folder of its own, and the flow from the tree on with
``slice_sram_clocks.tcl`` (commits ``4a54ada``, ``7e16c91``), 6 threads. The first tree run stopped with
EST-0104 in insert_buffer, because the moved pin's net kept its old placement estimate; the estimate is
now refreshed after each move.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree and repair
     - 1,085 s; ten macro clock pins moved, 17 macro-tree buffers left unloaded and removed, 5 far-sink
       buffers; registers on ``clk`` at 337.6 to 416.9 ps at SS, mean 365.3 ps (193.8 to 248.2 ps at FF);
       setup -48.3 ps (TNS -1,333.7 ps) at SS, hold -0.3 ps at FF, placement parasitics
   * - global route
     - 656 s, no overflow (43.3% of the routing resources used)
   * - detailed route
     - 7,814 s in all (the top's runs beside it), 18 passes: 24776 5520 4518 212 54 24 24 5 5 4 4 4 4 1 1 1
       1 0
   * - ECO report, extracted
     - setup -155.1 ps (TNS -17.4 ns), hold -102.5 ps (TNS -0.31 ns), 238 slew and capacitance violations
   * - ECO repair (design, setup, hold)
     - repair_design 112 buffers; setup to -24.2 ps (two endpoints, the index port's data gate enable);
       hold to +3.3 ps with 376 buffers; 1,126 instances added, resized or moved, 2,390 nets routed
       again; detailed route 17360, then 813 violations, then stopped in its third pass with DRT-1231

Each bank's clock pin now hangs on a BUFx4 beside it, fed two levels above the nearest register leaf in
its own channel, for example::

   SRAM clocks: g_bank\[1\].u_bank/u_ram/clk at (83.5, 42.8) from the input of clkbuf_leaf_130_core_clk_regs, 14.2 um away

Extracted, the hold misses at the banks are gone: hold TNS went from -18.1 ns (runs/slice-route-9) to
-0.31 ns. What is left is a few scan paths straight from a register's QN to the next one's SI across
120 ps of clock skew (``u_snapshot/held[16]`` at 208.0 ps into ``g_channel[1]``'s ``lane_data[59]`` at
328.2 ps, FF), which the ECO's hold repair takes. Setup is the compactor's ``target`` fan-out again
(-155.1 ps), as in runs/slice-route-9, where the ECO's setup repair had taken it to -16.9 ps.

The ECO's detailed route stopped on a pin that the repair had not touched::

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 813 violations.
   [ERROR DRT-1231] Pin u_front/u_decoder/window_position\[205\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 185 DRT-1231

So this slice has no ECO-repaired database, no GDS and no sign-off run. Commit ``40d92f2`` makes the
ECO destroy every signal wire, keep the guides and route the block again when this error comes, the
remedy that the sign-off command's notes on closing (ASAP7, at 20,000 cells and more) give for it;
it has not run yet.
