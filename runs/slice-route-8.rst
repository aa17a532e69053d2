slice-route-8: the spaced banks, the fence release and the scan port buffers
==========================================================================

The placement of this session's floorplan (banks of a column 0.096 um apart, one clear row between bank
2's keep-out and the index buffer's, stray cells of fenced units moved into their fences before release)
with the scan_out port buffers, and the tree with the far-sink buffers of commit ``df11c2a``. Built in
its own folder, 6 threads, from the placement through detailed routing; ECO and finishing with
ECO_REPAIR=none (below).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 910 s; floorplan check passes (45.4% of the free area, no cell inside a keep-out, 8 chains, the
       eight scan_out buffers in place)
   * - tree and repair
     - 1,314 s; 11 far-sink buffers; setup -39.5 ps (TNS -1,040.6 ps) at SS, hold -18.7 ps (TNS -69.3 ps)
       at FF, placement parasitics
   * - global route
     - 701 s, no overflow (M2 56%, M3 59%, M4 34%, M5 21% used)
   * - detailed route
     - 2 h 01 min, 22 passes: 24603 5754 4868 269 41 34 31 30 30 7 7 4 4 4 4 2 2 2 2 1 1 0
   * - extracted (ECO report)
     - setup -157.4 ps (TNS -12.6 ns), hold -258.0 ps (TNS -34.6 ns)

The detailed route ends clean: the four bank-edge violations of runs/slice-route-7 are gone with the
0.096 um between the banks, and no stray channel-1 cell is left in the west channel.

Extracted timing
----------------

Hold: five of the eleven far-sink buffers went to SRAM clock pins. The script placed each at the
centre of its sink, which for an SRAM is the middle of the macro, and the legalizer put it in the
channel about 20 um from the clock pin. Bank 1's clock then arrived 537.2 ps after the clk pin at FF,
through ``clkbuf_leaf_5_core_clk`` (185.5 ps) and ``clk_far`` (208.4 ps), against 196.7 ps at the
fill registers that write it::

    u_fill/write_data[118] -> g_bank[1].u_bank/u_ram/wd_in[54]   hold -258.0 ps at FF

The script now takes standard-cell registers only, by their pins' position (commit ``7578f43``). The
slice is rebuilt from the tree in runs/slice-route-9.

Setup: the worst paths run inside the compactor, ``target`` to ``group_position``, where routed wires
gave single stages of 138 to 167 ps (an INVx4 and a BUFx6f on long nets) that placement parasitics
had put near 30 ps. The ECO's setup repair is meant for these.

Finishing and sign-off
----------------------

The ECO stage's first session wrote the routed database unchanged, before extracting (commit
``f6ae85b``). With the tree script changed, the stage system would have built the tree again, so the
flow's own finishing steps (``do-finish do-gds``) were run on that database directly, 4 threads. This
database is therefore a measurement, not a result that one make command rebuilds.

``signoff run signoff/sgu_slice.toml -j 3`` on it (48 min, excerpt in slice-route-8-signoff.txt):
SIGNOFF FAIL, 22 checks pass. Against the run on runs/slice-route-7:

* routing passes (the min-area and corner-spacing errors were the lost patches), and so do drc on its
  48 windows and lvs (the two M2 wires that the GDS lost are gone too); each failed only for its
  now-empty pending row, which is removed;
* electrical: port_buffers passes with the scan_out buffers; slew still fails, 192 pins at SS, worst
  0.89 ns at a channel's ``select_byte`` register, on routed detours that placement parasitics did not
  show. The ECO now runs ``repair_design`` on extracted wires (commit ``01c9a41``);
* clocks: clock slew at TT 60.969 ps on one pin (``clock_enable``) against 60, from 99.7 ps on 17;
* slack: setup -157.4 ps and hold -258.0 ps, as above;
* record: no row in runs/signoff.csv until a run passes.

Own checks on this database: utilization 50.6% (west channel 46.1%, east channel 45.9%, north strip
53.9%), hold buffers 3.07% of cell area, SLVT 2.5% of cells, scan shift simulation 8 of 8 chains.
