top-route-6: the top on its first port-path RTL change, stopped in detailed routing
===================================================================================

The top rebuilt from synthesis on commit ``7bcad51`` (links cleared from a registered ``rst_n``, late-select
counters, beat and spare gates opened on any word), 8 threads, on slice views written from
runs/slice-route-9's tree (``SLICE_VIEW_SOURCE=4_cts``), beside that slice's ECO and later
runs/slice-route-10. The ECO setting now repairs setup too.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement
     - 1 min, 2 min, 17 min
   * - tree (62 min)
     - slice clk pins 330.2 to 331.3 ps, ring_clk 323.8 to 324.8 ps (spread 1.1 ps each); top mean
       739.0 ps against the target 732.9 ps (12 and 14 delay buffers, 4 and 3 level buffers); setup
       repair stalled at -173.5 ps for 1,800 iterations; 497 and then 4,618 hold buffers
   * - after the tree and repair
     - setup -174.7 ps (TNS -135.2 ns) at SS, +45.1 ps at FF; hold +19.1 ps at SS, +9.4 ps at FF
   * - global route
     - 28 min; 89 gcells overflowed (M2 16, M4 46, M6 27), against 52 in runs/top-route-5
   * - detailed route
     - stopped in its first pass, once commit ``a4b3adf`` had replaced the RTL (runs/top-route-7)

Worst setup paths after the tree, by start and end:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - paths
     - from, to
   * - -174.7
     - 1
     - ``idx_tdest`` to ``fill_tready`` (through the distributor's list starts and the fence)
   * - -169.9
     - 1
     - ``fill_tvalid`` to ``idx_tready``
   * - -155.3
     - 14
     - ``idx_tdest`` to the fence's outstanding counts
   * - -116.3
     - 1
     - ``idx_tlast`` to a beat register's ``beat_last``
   * - -113.1
     - 1
     - ``act_ready`` to a link's head gate enable
   * - -110.6
     - 2
     - ``idx_tdata`` to ``beat_data`` of slice 6

``rst_n`` to the links, the spare gates and the release count no longer appear: those three changes
worked. The rest did not, for two reasons. The late-select counters still leave ``idx_tdest`` some ten
gates from ``fill_tready``, because the fence reads every slice's count. And the placer had spread the
beat registers along the spine toward their slices::

   400.0 1187.9 v input external delay
     1.9 1189.8 v idx_tdata[133] (in)
    34.1 1223.9 v input230/Y (BUFx2_ASAP7_75t_L)
   199.5 1423.4 v u_index_distributor/hold5516/Y (HB4xp67_ASAP7_75t_R)
    87.6 1511.0 v u_index_distributor/wire3807/Y (BUFx16f_ASAP7_75t_R)
    76.1 1587.1 v u_index_distributor/wire3806/Y (BUFx16f_ASAP7_75t_R)
    55.4 1642.6 v u_index_distributor/_12237_/Y (AO21x1_ASAP7_75t_SL)
         1642.6 ^ u_index_distributor/g_slice[6].beat_data[133]$_DFFE_PP_/D

With 5% OCV on about 740 ps of latency, an input from the west pins needs some 100 ps of hold delay and
has some 350 ps for its whole cone, so the cone must be a few gates next to the pin. The 4,618 hold
buffers of the second repair sit mostly on ``idx_tdata``.

Commit ``a4b3adf`` therefore takes the other stream's pins out of each ready (a waiting first fill beat
drops ``idx_tready`` for the fence, and index room is judged on registers), moves ``act_ready`` from the
head gate's enable to its load select, and fences the distributor and the fill sequencer at the west
end of the spine. The specification's stream rules changed with it.
