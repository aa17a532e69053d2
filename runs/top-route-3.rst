top-route-3: the top rebuilt from an empty build folder, and the skew behind its hold misses
===========================================================================================

The top was rebuilt on commit ``3e5eda5`` (8 threads) while the slice of runs/slice-route-6 was
built beside it: ``make top-place SLICE_VIEW_SOURCE=3_place TOP_SLICE_PREREQ= TOP_CORES=8`` once the
slice was placed, then ``make top-route SLICE_VIEW_SOURCE=4_cts TOP_SLICE_PREREQ= TOP_CORES=8`` once
its tree existed. The views of ``4_cts`` had the same abstract and ports as those of ``3_place``, so
the top's synthesis and placement stood and it restarted at its tree. The hold ECO ran through the
flow's ``run`` target with the arguments of ``make top-eco``, because the next commit changes the
tree stage's inputs and make would have rebuilt the top from its tree.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - about 4 min
     - 
   * - placement
     - 11 min
     - 
   * - tree and repair
     - 14.0 min
     - setup -212.5 ps (TNS -64.0 ns) at SS, hold -5.0 ps at SS and +8.8 ps at FF; 5,210 hold buffers
   * - global route
     - 33.8 min
     - no overflow; rule taken off ``clk_htree_centre_net`` and ``clk_htree_trunk_2_net``
   * - detailed route
     - 1 h 56 min
     - no violation after nine passes, no antenna violation, peak 12.3 GB
   * - ECO, extracted parasitics before repair
     - 
     - setup -312.6 ps (TNS -219.3 ns), hold -134.0 ps (TNS -218.8 ns)
   * - ECO repair
     - stopped in its detailed route
     - 393 hold buffers, hold not repaired within its margin; 3,280 instances changed, 5,764 nets routed again

Detailed route violations after each pass::

    21258  4029  3060  159  13  2  2  1  0

The slice ``clk`` pins stayed within 1.1 ps and the ``ring_clk`` pins within 1.0 ps after the tree
(``4_cts_clock_pins.rpt``), and the top's mean register arrival within 6.7 ps of its target.

The ECO's detailed route
------------------------

This was the first run of the ECO stage's detailed route on a routed database. Its first pass
counted 1,013,145 violations at 40% and 1,394,421 at 60%, 32 minutes in, against 21,258 after the
whole first pass of the route itself. The log printed 2,530 warnings, all on 82 of the nets that the
hold repair had made::

    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: net3078
        bbox = ( 97.38, 161.928 ) - ( 97.398, 161.964 ) on Layer M2

The run was stopped as not converging and wrote no database. The cause is not found. The next try
should destroy the wires of every net that the new cells touch and of their neighbours as well, or
every wire with the guides kept, and run the route again; a run on the slice needs the same.

Why hold misses by 134 ps
-------------------------

The worst hold path runs from a slice's ``act_data`` output into a spare word of the output
collector's link FIFO. Its capture clock, expanded at FF on extracted parasitics::

    clk_htree_trunk_1/Y              107.1
    clk_top_branch/Y                 165.5
    clk_top_delay_1/Y                291.1    (twelve delay buffers)
    clkbuf_1_1_2_clk_top/Y           388.8
    clkbuf_leaf_8_clk_top/Y          591.8    (+203.1)
    .../g_spare[3].u_spare_gate/u_icg/GCLK   628.9
    .../g_spare[3].word[30]$_DFF_P_/CLK      680.2

while the launching slice's pin sees the clock at 248.6 ps and its registers at about 465 ps. At SS
the same register is clocked at 1,008 ps and the slice's registers at about 700 ps, so hold misses
at SS as well (-134.0 ps). One stage of the top's tree carries 203 ps at FF and 254 ps at SS: the
buffer ``clkbuf_1_1_2_clk_top`` at x = 445 um drives 13 loads spread from x = 414 to 628 um, and
the leaf buffer at x = 609 um sits 164 um from it. The tree builder costs wires with M6 resistance
(``top_pre_cts.tcl``), and the routed net runs on the clock range M4-M7.

The top's own registers spread widely. With only the clock nets globally routed (a trial on this
run's ``4_cts.odb``, parasitics from the global route), their clock arrival at SS is::

    min 396.9   p10 762.4   median 828.6   p90 851.0   max 873.5 ps    (7,198 registers)

against about 768 ps at the slices' registers (pin 400 ps plus the slice's 368 ps). The mean that the
branch balance aims at stays near its target, but the collector's gated registers at the east end
lie 100 ps and more behind it.

A tree built with the clock wires costed as M4 (``set_wire_rc -clock -layer M4``) was tried on the
same placement. It moved the whole distribution about 20 ps earlier without narrowing it (p10 742.2,
median 807.6, max 853.4 ps), made setup after the tree worse (-231.0 ps, TNS -120.4 ns) and took
6,095 hold buffers, so it was not kept. The next step is a tree for the collector that is built
from the east end of the spine, with its own branch from the H-tree, so that its registers do not
hang off a long net from the centre.
