top-route-5: the top with levelled subtrees, on the views of this session's slice
================================================================================

The top rebuilt from synthesis in the folder of runs/slice-route-8 (6 threads there, 8 here), on slice
views written from that slice after its tree (``SLICE_VIEW_SOURCE=4_cts``): the abstract of the
spaced-bank floorplan, whose clk pin stands 48 nm from the one in runs/top-route-4's views, and timing
models on placement parasitics. New in the flow: the scan_out port buffers and the subtree levelling
below each end buffer of the top branch (commits ``54beb03``, ``fcd0e7a``, ``b71eeed``).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, floorplan
     - 72 s, 60 s
   * - placement
     - global placement 20 min 11 s, repair 3 min 25 s
   * - tree (34 min 23 s)
     - slice clk pins 330.2 to 331.3 ps, ring_clk pins 323.7 to 324.7 ps (spread 1.1 ps each);
       subtrees under clk_top_west 427.4 and 511.8 ps, levelled with five BUFx2 to 515.8 and 511.5 ps;
       under clk_top_east 394.5 and 486.2 ps, to 482.8 and 486.0 ps; then 11 and 12 delay buffers put
       the branches at 722.0 and 725.2 ps against the target 732.9 ps (mean 724.1 ps, 8.7 ps early,
       window 10 ps); ring_clk registers 538.0 ps against 529.2 ps with 17 delay buffers
   * - after the tree and repair
     - setup -145.6 ps (TNS -33,147.5 ps) at SS, -13.0 ps at FF; hold +13.8 ps at SS, +8.2 ps at FF
   * - global route
     - 21 min 23 s; 52 gcells kept overflowed (M2 7, M4 27, M6 18), in the collector's band
       (y = 158 to 178 um)
   * - detailed route
     - 2 h 45 min 38 s, 8 passes: 27463 2501 1833 145 5 1 1 0 (12.8 GB, the slice's detailed route
       running beside it)

The levelling moved the free registers under each end buffer by about 88 ps to the gated ones, and
the worst setup path kept the same shape with 98 ps less miss: ``rst_n`` (input delay 400 ps,
counted from a register near the mean, late at SS with 5% OCV on about 740 ps of latency) through
the reset control and three long-wire buffers across about 500 um of spine to the collector's
``out_valid`` registers, 484 ps of data path against a budget of 441 ps; one of those buffers alone
takes 195.5 ps on placement parasitics. The same budget binds ``idx_tdest``, ``fill_tdest``,
``fill_tvalid`` and ``act_ready``. A register stage at the pin (an RTL change, which shifts the
reset and handshake timing that the specification gives) or the pin moved toward the collector
would mend it; neither is made.

Finishing
---------

``make top-final`` then started the whole top again from synthesis: the ECO key's setting, a
target-specific value, was inherited by every prerequisite's key (fixed in commit ``28b82ff``). It was
stopped after the floorplan; synthesis and the floorplan had been rewritten from the same inputs, and
placement through detailed routing were untouched. The ECO report (ECO_REPAIR=none) and the flow's own
finishing steps were then run on the routed database directly, so this top, like runs/slice-route-8,
is a measurement and not a result that one make command rebuilds.

* ECO report, extracted, both corners: setup -210.3 ps (TNS -134.2 ns; ``rst_n`` to the collector's
  ``out_valid``, then the collector's ``out_word`` registers to ``act_data`` at -188.5 ps), hold -56.7 ps
  (TNS -1.66 ns; among them the spare-word registers into ``out_word`` at -21.8 ps at FF, where the
  levelled free subtree now clocks the capture 114 ps after the launch), 1,388 slew and capacitance
  violations. Nothing repaired (ECO_REPAIR=none).
* GDS: the merge first stopped on the SRAM and register-file cells, which the slice's GDS holds empty;
  the top now allows them as the slice does (GDS_ALLOW_EMPTY), and the merge wrote ``6_final.gds``.

The picture ``runs/img/sgu_top_route.png`` is drawn from this run's ``6_final.def`` (``make top-image``).

Whole sign-off run
------------------

``signoff run signoff/sgu_top.toml -j 3`` on this top with slice views regenerated from runs/slice-route-8's
``6_final`` was stopped after 39 minutes, in its mutant step, once the top was rebuilt on new RTL
(runs/top-route-6). The excerpt is in ``runs/top-route-5-signoff.txt``. Found and fixed:

* The routed netlist declared a wire and a cell named ``clk_top_east_delay_1``: the branch balance renamed
  each delay buffer and its output net alike. yosys stopped on it, so rtl, structure, crossings, equiv,
  power and ir ended in errors, and parasitics missed 50 nets of that kind. The nets are now
  ``NAME_net`` (commit ``f1de598``).
* grid: 148 supply pins on no net. global_connect passes over dont_touch cells, which every H-tree,
  trunk, delay and level buffer is. The mark is now lifted around one global_connect (commit
  ``f9f2a6e``); on this database that leaves no unconnected VDD pin.

Measured and left to the ECO and the next runs: setup -195.5 ps at SS (``rst_n`` to the links'
``out_valid``, 2,289 endpoints), output setup -203.3 ps (``act_data``), hold -51.0 ps at FF (``scan_in[39]``
straight to a slice's ``scan_in``, 204 endpoints), slew on 1,434 pins at SS (output port buffers driving
the wires over the slices to the east pins, worst 0.613 ns), capacitance on 14 output buffers. lvs,
macros, corners, placement, size, design and bench passed. drc, mutants, coverage, gatesim and the
rest did not run.
