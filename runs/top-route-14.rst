top-route-14: the top of top-route-13 routed in detail, with its GDS
=====================================================================

The top of runs/top-route-13 (no fence gaps, views of the routed slice of runs/slice-route-11) was
taken on from its global route through the detailed route, an ECO report and finishing, at 8
threads, on ``56e42e5``. The stages up to the global route were not run again: their inputs have the
same content as on the branch that made them, and the stage keys now hold content hashes only
(``56e42e5``), so the build folder's keys were rewritten in place and the route started from the
saved ``5_1_grt.odb``.

Detailed route
--------------

The global route had 505 gcells of overflow, and the router still finished clean in ten passes,
against eight in runs/top-route-5.

::

   violations by pass: 35376 4201 3145 282 91 5 4 4 3 0
   [INFO DRT-0267] cpu time = 09:09:58, elapsed time = 01:18:25, memory = 11341.66 (MB), peak = 13724.78 (MB)
   Total number of vias = 572882.

ECO report and finishing
------------------------

The ECO stage ran with ``TOP_ECO_REPAIR=none``, so it extracted (OpenRCX), reported both corners and
wrote the routed database unchanged. Finishing then merged the GDS with the slice's
``6_final.gds`` of runs/slice-route-11.

::

   eco: setup -157.4 ps, hold -58.8 ps (5_4_eco_before.rpt)
   eco: 970 slew and capacitance violations
   eco: no miss of a kind in ECO_REPAIR (none); written unchanged

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-13 (tree, global route)
     - top-route-14 (routed, extracted)
   * - setup, SS
     - -8.7 ps after the tree; -162.9 ps, TNS -64.0 ns at global route
     - -157.4 ps, TNS -48.9 ns
   * - hold
     - -26.2 ps at FF after the tree
     - -58.8 ps, TNS -0.83 ns
   * - slew and capacitance
     - not counted
     - 969 slew, 1 capacitance
   * - route
     - 505 gcells of overflow, 888 mm
     - 0 violations, 759 mm
   * - hold buffers, SLVT (``make pd-hold-buffers-top pd-slvt-top``)
     - 9.15%, 25.7% at global route
     - 9.15% (586.8 of 6,413.7 um2, PASS), 25.7% (10,118 of 39,400 cells, PASS)
   * - channels (``make check-channels``)
     - 
     - 11.838 to 11.886 um, spine 24.036 um, PASS

The worst setup path is a long index wire. ``idx_last`` of slice n3 leaves the index distributor's
``beat_last`` register and crosses the spine through four ``BUFx16f`` wire buffers of 105 to 126 ps
each, arriving at 1,517.5 ps against 1,360.1 ps required. The tree's -8.7 ps was read on placement
parasitics, and the global route's estimate already showed -162.9 ps, which top-route-13 did not
record. So the long spine nets lose some 150 ps to their wires, and the detailed route only confirms it.
The next worst is the core reset into the collector's ``list_done`` (-144.4 ps). Hold misses are
the fill stream's ``fill_tvalid`` and ``fill_tdest`` into the fill sequencer and ``idx_tdest`` into
the distributor, as after the tree, now up to -58.8 ps.

Whole sign-off run
------------------

``signoff run signoff/sgu_top.toml -j 6`` ran whole on this top, with the slice views and GDS of
runs/slice-route-11, on ``3e48f6c`` (the bench of runs/bench-7). It took 5,698 s, most of it in drc
and mutants. The working tree moved on to ``c292ef8`` (runs/bench-8) while the mutants ran, but the
three mutants that bench-8 kills survived here, so their builds read the earlier bench. Console
output with the pending reasons cut: runs/top-route-14-signoff.txt.

::

   PASS  lvs          7 of 7 items passed, 886 s
   PASS  bench        16 of 16 items passed, 1606 s
   FAIL  routing      5 of 7 items passed, 2264 s
           fail rules/Metal_Spacing/M6: 185 in <out>/routing/violations.txt: act_data[108] and clk_htree_clk_top_east_1_net at 503.556 166.384 um, ...
   PASS  mutants      2 of 2 items passed, 3920 s
   OPEN  drc          3 of 5 items passed, 5698 s
           fail rule/M6.W.2: 1716 of 'Max. vertical width of M6 : 640nm' at (625.08, 159.68) in sgu_top, ...
   SIGNOFF FAIL sgu_top (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, grid, routing, power, ir, parasitics, levels; open: drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Nine of the failed checks failed only on their pending rows, which described the faults of
runs/top-route-5: gatesim, equiv, rtl, structure, crossings, grid, power, ir and parasitics now pass
and their rows are removed. That leaves these open:

================  ===========================================================================
check             finding
================  ===========================================================================
slack             setup -157.4 ps at SS (1,494 endpoints), output setup -34.8 ps (``act_data``),
                  hold -58.8 ps at FF, -26.3 ps at TT, -21.7 ps at SS; no ECO repair ran
electrical        slew on 969 pins at SS (worst 0.545 ns), capacitance on one output buffer
clocks            port skew 55.7 ps at SS against 44.4 ps (238 port registers), clock slew
                  107.6 ps at TT against 60 ps on 11 pins of the reset control
routing           185 spacing misses on M6 and one on M7 between signal wires and the H-tree
                  nets, which the detailed router did not report
drc               M6.W.2 (1,716 markers on the M5 straps' pitch under the M8 straps, where the
                  grid's M5 to M8 via stacks stand) and V7.M7.EN.1 (269), in 456 of 2,278
                  windows
levels            the slice's GDS has no passing run of its own
record            no row in runs/signoff.csv until the top passes
================  ===========================================================================

Figures from the run: 759,270 um of wire, 6,413.7 um2 of standard cells, 17.0 mW (the slices' power
from their views only), 35,650 timed endpoints. Coverage 100% and mutants 28 of 30 and 17 of 20.

The long index wires want upper layers or a register stage, the spacing to the H-tree wants the
tree's wires known to the router as wide wires, and the via stacks want M6 and M7 straps. None of
that was tried here, and the ECO repair of this top was not run.

Clocks across the hierarchy
---------------------------

``make check-clock`` on the routed top (6_final.odb with the sign-off run's SS SPEF and the slice's SS
view) and the routed slice of runs/slice-route-11 (with its sign-off run's SS SPEF):

::

   PASS clk/slice_pins              17.6 ps   at most 20 ps    spread of the eight pins, 319.6 to 337.2 ps
   FAIL ring_clk/slice_pins         97.3 ps   at most 20 ps    spread of the eight pins, 416.9 to 514.2 ps
   INFO clk/top_registers          816.3 ps                    mean of 7194, 757.2 to 869.4 ps
   FAIL clk/insertion              869.4 ps   at most 595 ps   41130 registers, latest sgu_top u_index_distributor/g_slice[2].beat_data[239]$_SDFFCE_PN0P_/CLK
   FAIL clk/skew                   181.9 ps   at most 100 ps   687.5 to 869.4 ps, earliest u_slice_s0 u_counters/replays[28]$_SDFF_PP0_/CLK

The H-tree still holds the slice ``clk`` pins within 17.6 ps after routing. Two things moved from the
tree stage's placement parasitics to the routed wires. The top's own registers now sit at a mean of
816.3 ps, against the 720.2 ps that the tree balanced them to (runs/top-route-13), so they are some
100 ps later than the slices' registers (about 733 ps: a pin at 320 to 337 ps plus 413 to 418 ps
inside), and the skew across the hierarchy is 181.9 ps. The ``ring_clk`` pins, within 1 ps after the
trunk was built (runs/top-cts-3), now spread over 97.3 ps with pin slews up to 241 ps, the latest at
s2. Both were judged at the tree stage only. Rebalancing the top's branch and the ring trunk on routed
or global-route parasitics is the next clock work.

Scan shift
----------

``make scan-sim-top`` on the routed netlists of this top and of runs/slice-route-11::

   scan_sim sgu_top: 76 of 76 chains passed, chains hold 4472 of 4472 scan flops of the sgu_slice netlist, 7437 of 7437 scan flops of the sgu_top netlist

ECO repair, not routed
----------------------

The top's ECO with its repair (``make top-eco``, design, setup and hold) was started on ``6a029bb``
and stopped at landing, during the route of its changes. Its repair on the extracted top:

::

   [INFO RSZ-0038] Inserted 181 buffers in 202 nets.
   final | 0 | 342 | 0 | 17 | 30 | +0.0% | -29.240 | -101.0 | -567.2 | 82 | u_index_distributor/g_slice\[3\].
   [INFO RSZ-0046] Found 1292 endpoints with hold violations.
   final | 0 | 5 | 0 | +0.0% | -63.636 | -850.277 | u_index_distributor/g_slice[3].beat_data[191]$_DFFE_PP_/D
   eco: 1247 instances added, resized or moved, 4552 with their neighbours; 9215 nets routed again

Setup went from -157.4 to -29.2 ps (82 endpoints, the distributor's beats for slice 3) and the 312
slew violations were repaired, but hold repair placed only 5 buffers and left -63.6 ps. These are
figures before routing, and the hold repair's limit was not looked into.
