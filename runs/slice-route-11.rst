slice-route-11: timing repair on the global routes, and an ECO that routes the cells beside its changes
======================================================================================================

The slice rebuilt from an empty build folder on commit ``fac0132`` (6 threads), with repair after
global routing switched on. Synthesis, placement and the tree are those of runs/slice-route-10, and
they came out the same to the figure (setup -48.3 ps with TNS -1,333.7 ps at SS after the tree, hold
-0.3 ps at FF, placement parasitics). The SS view of this tree puts the mean register arrival at
378.1 ps behind the ``clk`` pin and 171.6 ps behind ``ring_clk``.

Repair on the global routes
---------------------------

The global route ended without overflow (43.3% of the resources, 621 mm). Its repair then ran on
global-route parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - design repair
     - 57 slew violations, 88 buffers in 57 nets
   * - setup repair
     - -68.9 ps to -14.3 ps (55 buffers removed, 224 cells resized), 355 endpoints at the start
   * - hold repair
     - 242 endpoints, worst -73.4 ps (scan input of ``g_channel[1]``'s ``lane_data[59]``), to +15.0 ps with
       276 buffers
   * - after both, global-route parasitics
     - setup -20.8 ps (TNS -64.7 ps, the fill hop registers and the index port's data gate enable),
       hold +14.4 ps at FF and +28.1 ps at SS

The detailed route reached 0 violations in 20 passes and 4,491 s (with the top's runs beside it)::

   25157 5553 4846 360 55 34 32 29 29 7 7 7 7 3 4 4 3 2 2 0

Extracted, before the ECO: setup -99.1 ps (TNS -7.42 ns), hold +3.8 ps, 204 slew and capacitance
violations. Setup is the compactor's ``target`` fan-out again, with 181 ps in one placement buffer::

   79.3  493.1 ^ u_front/u_compactor/target[25]$_SDFFE_PP1P_/QN (SDFHx4_ASAP7_75t_L)
   76.2  569.3 v u_front/u_compactor/_11901_/Y (INVx6_ASAP7_75t_L)
  181.5  788.6 v u_front/u_compactor/place16953/Y (BUFx4f_ASAP7_75t_SL)
  ...
 -99.1   slack (VIOLATED)

So global-route parasitics still read this net some 80 ps short of the extracted one, but the ECO now
starts from -99.1 ps instead of -155.1 ps, and no hold repair is needed after routing.

ECO with the neighbours of each change
--------------------------------------

From commit ``b754a5f`` the ECO also destroys the wires of every cell within two sites of a changed
cell in its own row and in the rows above and below, because a new or moved cell changes its
neighbours' pin access and the kept wires of those neighbours could not move (runs/slice-route-10).
On DRT-1231 it now rips up only the named pin's cell and its neighbours, up to ten times, instead of
every signal wire. Guides are cleared on every wired net before each later global route.

The repair: design repair 59 buffers in 50 nets, setup repair to -22.3 ps (369 cells resized, two
cloned; the worst endpoint is again ``u_index_port/u_data_gate/u_icg/ENA``), no hold repair. 438 cells
added, resized or moved, 1,631 with their neighbours, 3,617 nets routed again. The router::

   24372 1621 802 110 72 63 63 59 59 58 58

where slice-route-10's ECO had stopped at 813 to 816 whatever it tried. The 58 left were M1 shorts and
minimum-area marks (54) with a few on M2 and M5. But from the tenth pass on, each pass took over seven
minutes at 33 GB (a pass of the main route took about one minute at 21 GB), which left more than six
hours for the remaining 52 passes and the rip-up rounds. The run was stopped there, and the slice was
finished without the repair (``SLICE_ECO_REPAIR=none``), so that its GDS, views and whole sign-off run
stand on the routed database as the router left it. Which cells the 58 marks touch was not traced,
because the router writes its report only at the end of the stage.

Finished slice and whole sign-off run
-------------------------------------

``make slice-final SLICE_ECO_REPAIR=none`` on commit ``2fadcf9`` wrote the routed database unchanged,
the GDS and the final SPEF. The views from ``6_final`` put the mean register arrival at 386.9 ps behind
``clk`` and 157.0 ps behind ``ring_clk`` at SS, 8.8 ps later and 14.6 ps earlier than at the tree.
The whole sign-off run (runs/slice-route-11-signoff.txt)::

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.099095 ns (at least 0), u_front/u_compactor/target[25]$_SDFFE_PP1P_/QN to
             u_front/u_compactor/group_position[106]$_DFFE_PP_/D; 262 of 9636 endpoints miss, by 7.057 ns in all
           fail hold/func/FF: -0.00827 ns (at least 0), fill_in_data[59] to u_fill/fill_out_data[59]$_DFF_P_/D;
             2 of 9635 endpoints miss
           fail hold/func/SS: -0.000178 ns, idx_data[41] to u_index_port/word_data[41]$_DFF_P_/D; 1 endpoint
   OPEN  electrical   7 of 13 items passed  (slew: 173 pins over at SS, worst 0.3859 ns)
   SIGNOFF FAIL sgu_slice (not signed off): 25 passed; failed: clocks; open: slack, electrical, record

``clocks`` failed only because its pending row had nothing left to excuse: every clock check passes on
this slice, and the row is gone. Routing, DRC (48 windows) and LVS pass, IR drop is 0.39% on each
rail against 0.75%, power 72.1 mW (SRAM power from their views only, an estimate). Against the whole
run on runs/slice-route-8, setup went from -157.4 to -99.1 ps, hold from -258.0 to -8.3 ps, and slew
from 192 pins (worst 0.89 ns) to 173 (worst 0.386 ns).

Own checks on ``6_final.odb``: utilization 50.9% (west channel 46.2%, east channel 46.6%, north strip
54.2%), hold buffers 3.32% of the cell area, SLVT 2.7% of the cells, scan shift simulation 8 of 8
chains, four-state reset simulation passes. The clock check across the levels needs a routed top and
was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-10
     - slice-route-11
   * - setup, global route
     - not repaired there
     - -20.8 ps
   * - setup, extracted
     - -155.1 ps
     - -99.1 ps
   * - hold, extracted
     - -102.5 ps
     - +3.8 ps (ECO), -8.3 ps at FF (sign-off)
   * - detailed route
     - 0 after 18 passes
     - 0 after 20 passes
   * - ECO route of the repair
     - 813 to 816, never lower
     - 58 after 11 passes, stopped (seven minutes a pass)
   * - whole sign-off run
     - none
     - 25 checks pass; slack and electrical open

A setup margin for the repair on the global routes
--------------------------------------------------

Because global-route parasitics read the compactor's fan-out some 80 ps short of the extracted
wires, the repair on the global routes now aims 40 ps above zero (``slice_pre_grt.tcl``, commit
``d168b42``). It ran once from this run's tree in a folder of its own, through global route only:

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - no margin
     - 40 ps margin
   * - endpoints repaired for setup
     - 355
     - 1,031 (1,510 cells resized, 66 buffers, 53 removed)
   * - setup after repair, SS
     - -20.8 ps, TNS -64.7 ps
     - -14.1 ps, one endpoint (the index port's data gate enable, which the sign-off run passes by
       23.0 ps); the compactor's worst endpoint +18.8 ps
   * - hold at FF after repair
     - +14.4 ps (276 buffers)
     - +9.2 ps (292 buffers)

The detailed route and the extraction of that run were not reached before the session's end, so
whether the margin carries into the extracted figure is not known.
