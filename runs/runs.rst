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
   * - slice-cts-3
     - sgu_slice
     - clock tree with HB hold cells, then useful skew in a variant; global route
     - -51.3, then -22.1 with useful skew
     - -12,235, then -130
     - -40.2 at FF, then -33.1
     - 0
     - not run
     - 13,585 um2 with macros
     - slice-cts-3.rst
   * - slice-route-2
     - sgu_slice
     - detailed routing of the useful-skew variant, stopped by DRT-0255 on off-grid macro pins
     - 
     - 
     - 
     - 0
     - 15,290 in the first pass at 70%
     - 
     - slice-route-2.rst
   * - slice-route-3
     - sgu_slice
     - rebuilt from the floorplan with macros on the track grid, clock tree, global routing
     - -16.4 after the tree
     - -133
     - -2.3 at FF, TNS -3.1
     - see record
     - not reached
     - 7,658 um2 of cells, 50.9%
     - slice-route-3.rst
   * - top-route-1
     - sgu_top
     - global route, then half of the first detailed pass (stopped)
     - -1,151.6 with global-route parasitics
     - -68,572
     - -62.7 at FF
     - 0 after extra iterations
     - 10,613 at 50% of the first pass
     - 5,152 hold buffers
     - top-route-1.rst
   * - top-cts-3
     - sgu_top
     - placement and clock tree with the ring trunk and the collector fence
     - -202.1 (-205.6 on the slice views of slice-route-3)
     - -67,800 (-62,256)
     - +7.4 at FF (+9.6)
     - 15 gcells after 30 extra iterations
     - not run
     - 5,411 hold buffers (5,191)
     - top-cts-3.rst
   * - slice-route-4
     - sgu_slice
     - rebuilt from placement with the snapshot in the fence, first detailed pass stopped by DRT-0255 at pins off the M3 tracks
     - -6.9 after the tree
     - -21.0
     - +1.6 at FF
     - 420 gcells kept
     - 15,267 at 70% of the first pass, 15 unroutable nets
     - 
     - slice-route-4.rst
   * - slice-route-5
     - sgu_slice
     - rebuilt from the floorplan with macro pins on M3 tracks; first detailed pass complete, routing at landing
     - -35.8 after the tree
     - -76.4
     - -17.0 at FF, TNS -18.8
     - 793 gcells kept
     - 31,291 after the first pass, no unroutable net
     - 
     - slice-route-5.rst
   * - top-route-2
     - sgu_top
     - tree on views of slice-route-4, global and detailed route clean, hold ECO running at landing
     - -205.6 after the tree; -275.7 extracted after routing
     - -62,256; -267,606
     - +9.6 after the tree; -102.6 at FF extracted
     - 128 gcells kept
     - 0 after ten passes
     - 
     - top-route-2.rst
   * - htree-route-1
     - sgu_top, H-tree nets only
     - trial: the ten H-tree nets routed alone on M6 and M7 before the rest
     - not timed
     - not timed
     - not timed
     - none (H-tree alone, then the rest)
     - 0 with 0.16 um wires (6 Rect Only with 0.064 um)
     - 
     - htree-route-1.rst
   * - slice-route-6
     - sgu_slice
     - rebuilt from an empty build folder; detailed route at pass 15 at landing
     - -35.8 after the tree
     - -76.4
     - -17.0 at FF, TNS -18.8
     - 793 gcells kept
     - 417 after fifteen passes, 293 of them in one 15 um tile at the centre
     - 
     - slice-route-6.rst
   * - top-route-3
     - sgu_top
     - rebuilt from an empty build folder; routed clean; hold ECO stopped in its detailed route (1.39 million violations)
     - -212.5 after the tree; -312.6 extracted after routing
     - -64,039; -219,298
     - +8.8 at FF after the tree; -134.0 extracted (SS and FF)
     - none
     - 0 after nine passes
     - 
     - top-route-3.rst
   * - slice-route-7
     - sgu_slice
     - routed, finished, GDS; whole sign-off run (SIGNOFF FAIL)
     - -36.0 after the tree; -711.8 extracted (one stray repair buffer)
     - -334.4; -27,230 at SS in sign-off
     - -21.5 at FF after the tree; -10.4 in sign-off
     - none
     - 4 after 64 passes (M4 spacing at the stacked banks)
     - 7,696 um2 of cells, 51.0% of the free area
     - slice-route-7.rst
   * - top-cts-4
     - sgu_top
     - tree stage on a scratch copy with runs/slice-route-6's views
     - -239.8 after the tree
     - -68,773
     - +9.9 at FF
     - not run
     - H-tree route clean
     - 
     - top-cts-4.rst
   * - eco-1
     - sgu_top
     - ECO detailed route trials on runs/top-route-3's routed database
     - 
     - 
     - 393 hold buffers inserted
     - 
     - about 236,000 at a tenth of the first pass in every trial with the repair, 0 without
     - 
     - eco-1.rst
   * - top-route-4
     - sgu_top
     - rebuilt from synthesis; detailed route in its second pass at landing
     - -244.0 after the tree
     - -108,927
     - +9.7 at FF, +10.0 at SS after the tree
     - 13 gcells kept (M4 8, M6 5)
     - 27,996 after the first pass
     - 
     - top-route-4.rst
   * - eco-2
     - sgu_slice
     - ECO detailed route trial on runs/slice-route-7's routed database, patches kept
     - 
     - 
     - 262 hold buffers inserted
     - 
     - 2,616 after the first pass, 247 after the second (stopped)
     - 
     - eco-2.rst
   * - slice-route-8
     - sgu_slice
     - routed, finished (ECO_REPAIR=none), GDS; whole sign-off run (SIGNOFF FAIL)
     - -39.5 after the tree; -157.4 extracted
     - -1,040.6 after the tree; -12,618 extracted
     - -18.7 at FF after the tree; -258.0 extracted (SRAM clock far-sink buffers)
     - none
     - 0 after 22 passes
     - 7,643 um2 of cells, 50.6% of the free area
     - slice-route-8.rst
   * - top-route-5
     - sgu_top
     - rebuilt from synthesis on runs/slice-route-8's views; routed clean, GDS; ECO report -210.3 / -56.7 extracted
     - -145.6 after the tree
     - -33,148
     - +8.2 at FF, +13.8 at SS after the tree
     - 52 gcells kept (M2 7, M4 27, M6 18)
     - 0 after 8 passes
     - 
     - top-route-5.rst
   * - slice-route-9
     - sgu_slice
     - rebuilt from the tree of runs/slice-route-8's placement; routed; ECO repair stopped in its detailed route
     - -39.5 after the tree; -163.8 extracted
     - -1,040.6 after the tree; -12,314.6 extracted
     - -1.6 at FF after the tree; -190.3 extracted (SRAM clock wires round the banks)
     - none
     - 0 after 18 passes
     - 
     - slice-route-9.rst
   * - top-route-6
     - sgu_top
     - rebuilt from synthesis on commit 7bcad51 and runs/slice-route-9's tree views; global route; stopped in detailed route
     - -174.7 after the tree
     - -135,152
     - +9.4 at FF, +19.1 at SS after the tree (5,115 hold buffers)
     - 89 gcells (M2 16, M4 46, M6 27)
     - not finished
     - 
     - top-route-6.rst
   * - top-route-7
     - sgu_top
     - rebuilt from synthesis on commit a4b3adf and runs/slice-route-10's tree views; global route; detailed route stopped in its first pass
     - -1.6 after placement; -97.6 after the tree
     - -32,590 after the tree
     - -12.7 at FF (one endpoint), +17.9 at SS after the tree
     - 187 gcells (M4 54, M6 73)
     - not finished
     - 
     - top-route-7.rst
   * - slice-route-10
     - sgu_slice
     - rebuilt from the tree of runs/slice-route-9's placement with SRAM clock buffers; routed; ECO repair stopped in its detailed route (DRT-1231)
     - -48.3 after the tree; -155.1 extracted
     - -1,333.7 after the tree; -17,386.7 extracted
     - -0.3 at FF after the tree; -102.5 extracted (TNS -309.4, scan hops)
     - none
     - 0 after 18 passes
     - 
     - slice-route-10.rst
   * - flat-timing-1
     - both levels, flat
     - runs/top-route-5 with runs/slice-route-8, routed, no ECO repair
     - -385.2 at SS
     - -158,867 at SS
     - -258.0 at FF, -214.4 at SS; hops: fill +54.2 at FF, ring top to n0 -5.8 at FF
     - 
     - 
     - 
     - flat-timing-1.rst
   * - top-route-8
     - sgu_top
     - top-route-7 with a delay cell ahead of each stream input's port buffer; placement and tree, stopped in the tree's repair
     - -64.8 after placement; -281.7 after the tree before repair, -144.1 in repair when stopped
     - 
     - not reached
     - not run
     - not run
     - 
     - top-route-8.rst
   * - top-route-9
     - sgu_top
     - one delay cell on each stream data input (dont_touch), fence fills 0.45 and 0.52; stopped in the tree's hold repair (RSZ-3009)
     - -78.4 (0.45), -47.6 (0.52) after the tree's first setup repair
     - -15,944 (0.45), -589 (0.52)
     - not reached
     - not run
     - not run
     - 
     - top-route-9.rst
   * - bench-4
     - sgu_top bench
     - tile pairs without a list between them, the end of the fence, the latency bound as a constant; bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - coverage 617/617 lines, 269/269 branches; mutants 28/30, 17/20
     - bench-4.rst
   * - top-route-10
     - sgu_top
     - slice views with a 320 ps slew limit, design repair after the tree (10a fill 0.45, 10b fill 0.52), repeaters in the top branch (10c); tree and global route
     - after the tree: -29.6 (10a), -15.6 (10b), -8.1 (10c)
     - -5,809 (10a), -261 (10b), -405 (10c)
     - at FF -32.3 (10a), -33.1 (10b), -16.6 (10c)
     - 258 (10a), 167 (10b), 658 (10c) gcells
     - not run
     - 
     - top-route-10.rst
   * - top-route-11
     - sgu_top
     - top-route-10's fill of 0.52 with fence gaps over the slice pins; placement, tree, global route
     - -47.9 after the tree
     - -7,257
     - +9.6 at FF, +13.2 at SS
     - 141 gcells
     - not run
     - hold buffers 9.52%, SLVT 26.1%
     - top-route-11.rst
   * - bench-5
     - sgu_top bench
     - the end of the fence and the latest first fill beat checked; bench only
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-5.rst
   * - bench-6
     - sgu_top bench
     - first fill beats offered while the enable is 0 and across a core reset; bench only
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-6.rst
   * - slice-route-11
     - sgu_slice
     - rebuilt from an empty folder with repair on the global routes; routed; ECO with neighbour rip-up stopped at 58 violations; finished without repair
     - -48.3 after the tree; -20.8 at global route; -99.1 extracted
     - -1,333.7 after the tree; -64.7 at global route; -7,424.5 extracted
     - +14.4 at FF at global route; +3.8 extracted
     - none
     - 0 after 20 passes
     - 
     - slice-route-11.rst
   * - top-route-12
     - sgu_top
     - three rebuilds on the slice's own latency: 12a and 12c (tree, global route), 12b (east head fence, reset register in the middle, more delay cells; failed)
     - -70.2 after the tree (12a); -127.1 (12b)
     - -34,891 (12a); -84,890 (12b)
     - -9.9 at FF, +11.1 at SS (12a)
     - 102 gcells (12c); 6,637 (12b)
     - not run
     - hold buffers 8.84%, SLVT 26.6% (12c, global route)
     - top-route-12.rst
   * - top-route-13
     - sgu_top
     - rebuilt on the routed slice's views, fences without gaps; tree, global route
     - -8.7 after the tree
     - -409.5
     - -26.2 at FF, -21.5 at SS
     - 505 gcells
     - not run
     - hold buffers 9.15%, SLVT 25.7%
     - top-route-13.rst
   * - bench-7
     - sgu_top bench
     - exact picoseconds under Verilator, the stop after a write of 0 from its bound, the start-up tile's latest cycle and the rise after a tile; bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-7.rst
   * - bench-8
     - both benches
     - the age of counter copies read over the ring, and the root gates on an idle unit (own simulation); bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - slice coverage 424/424, 182/182, mutants 29/30, 18/20; top coverage 617/617, 269/269, mutants 28/30, 20/20
     - bench-8.rst
   * - top-route-14
     - sgu_top
     - top-route-13 routed in detail, ECO report without repair, GDS; whole sign-off run (slack, electrical, clocks, routing, drc, levels and record open)
     - -157.4 extracted
     - -48,860
     - -58.8 at FF, -21.7 at SS
     - 505 gcells kept
     - 0 after 10 passes; 186 spacing misses to the H-tree in sign-off
     - 6,413.7 um2 of cells, 759 mm of wire
     - top-route-14.rst
   * - flat-timing-2
     - both levels, flat
     - top-route-14 with slice-route-11, neither repaired; SS and FF
     - -211.7 at SS
     - -95,338
     - -70.5 at SS, -123.9 at FF (port references); hops between slices held, top to n0 -7.3 at FF
     - 
     - 
     - 
     - flat-timing-2.rst
   * - eco-3
     - sgu_slice
     - ECO on slice-route-11's route: repair -99.1 to -22.3, hold to the 15 ps margin; route not clean (82 left with swapped pins kept, 1,279 after a DRT-1231 restart)
     - -22.3 after repair (not routed)
     - 
     - +9.2 after repair (not routed)
     - 
     - 82, then 1,279 
     - 
     - eco-3.rst
   * - top-route-15
     - sgu_top
     - grid stacks of six rows, H-tree keep-out, routed clock offsets, ring_clk trunk with the H-tree's rule, resistance-aware global route; routed, GDS, ECO report without repair; whole sign-off run
     - -105.9 at global route; -130.3 extracted (-140.3 in sign-off)
     - -4,598 at global route; -43,899 extracted
     - -23.0 extracted; -18.5 at FF in sign-off
     - 147 gcells kept
     - 0 after 8 passes; in sign-off 102 M6 spacing misses to the trunks, 1 on M4, and DRC 2 M4.S.1 (SIGNOFF OPEN)
     - 752 mm of wire
     - top-route-15.rst
   * - eco-4
     - sgu_slice
     - ECO on slice-route-11's route in new sessions: DRT-1231 resumed, rip-up rounds; finished by hand with one violation left for its sign-off run
     - -22.3 after repair
     - 
     - +9.2 after repair
     - 
     - 1 (a pin in line with a VSS strap's end)
     - 
     - eco-4.rst
   * - flat-timing-3
     - both levels, flat
     - top-route-15 with slice-route-11, neither repaired; SS and FF
     - -173.7 at SS
     - -176,153
     - -0.1 at SS, -29.0 at FF (ring outputs); every hop between neighbours held, top to n0 +62.6 at FF
     - 
     - 
     - 
     - flat-timing-3.rst
   * - slice-cts-4
     - sgu_slice
     - tree builder alone on the placement of slice-route-11, eleven settings (scratch script)
     - not run
     - not run
     - not run
     - not run
     - not run
     - root gate's registers at a mean of 286.0 to 384.8 ps after the pin
     - slice-cts-4.rst
   * - slice-floorplan-1
     - sgu_slice
     - pins off the M5 strap lines; floorplan, then placement and the CI floorplan check
     - -0.098 after placement repair
     - -0.2
     - 
     - not run
     - not run
     - 45.5% of the core outside the macros placed; no signal pin closer than 0.072 um to a strap line (14 before)
     - slice-floorplan-1.rst
   * - slice-route-11-estimate
     - sgu_slice
     - global-route estimate against extraction on slice-route-11's databases (scratch script); the new compactor synthesized and placed
     - +2.3 estimated and -99.1 extracted on the same compactor path; new compactor +144.3 after placement (+26.5 before)
     - 
     - not run
     - not run
     - not run
     - 52,236 cells, 11,692 um2 at synthesis (58,229 and 12,316 before)
     - slice-route-11-estimate.rst
   * - decoder-timing
     - sgu_slice
     - synthesis only, ideal clocks (scratch script); the decoder in four stages
     - +212.1 worst decoder stage (+68.3 before)
     - 
     - not run
     - not run
     - not run
     - 50,255 cells, 11,536.2 um2 (58,229 and 12,315.7 before)
     - decoder-timing.rst
   * - views-1
     - both levels
     - hand-off views, assembled GDS and views check on top-route-15 and slice-route-11; flat and slice-model timing by path class at SS and FF
     - -173.7 flat, -140.3 on the slice models (SS)
     - -176,153 flat
     - -29.0 flat, -18.5 on the slice models (FF); every hop held
     - 
     - 
     - 
     - views-1.rst
   * - slice-route-12
     - sgu_slice
     - one gate level, SLVT tree, gates at the pin, four-stage decoder, compactor slot copies, pins off the straps; routed and finished without ECO repair
     - +4.2 extracted (0.0 after the tree, +0.3 at global route)
     - 0.0
     - -4.3 (TNS -7.2)
     - 0
     - 0 after 5 passes
     - 46,386 cells, 5,883 um2 (36.7%)
     - slice-route-12.rst
   * - top-route-16
     - sgu_top
     - reset tree and list-end stage, on slice-route-12's global-route views; the top's clock pins to the nearer end buffer; global route
     - -32.1 at global route (-1.6 after the tree)
     - -4,724
     - +18.1 at SS, +6.8 at FF after the tree
     - 361
     - not run
     - 
     - top-route-16.rst
   * - bench-10
     - both benches
     - latency bounds 12 and 17 from the specification, a timed case per link word, position 239 in run-length words; bench only
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-10.rst
   * - bench-9
     - both benches
     - the reset tree's port cycles, the fence's list-end cycle and the slice's Resets subsection; new slice run short_resets; bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - top 12 of 12 runs, coverage 619/619, 271/271, mutants 28/30, 20/20; slice 11 of 12 (short_resets fails on the RTL), coverage and mutants not run (424/424, 182/182 and 29/30, 18/20 without that run)
     - bench-9.rst
   * - bench-11
     - sgu_slice bench
     - short_resets with every core reset at the slice's two-cycle minimum and every ring reset at one cycle; bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs, coverage 492/492, 206/206, mutants 29/30, 18/20
     - bench-11.rst
   * - scan-multicycle-1
     - both levels, gate level
     - top bench's ``core_reset`` run on the routed netlists of top-route-15 and slice-route-11 (``make scan-multicycle-gate``); 205 cycles played back, 0 differ
     -
     -
     -
     -
     -
     -
     - scan-multicycle-1.rst
   * - top-route-17
     - sgu_top
     - on slice-route-12's final views, west corners re-pinned and fenced, port buffers at their pins, trunk rule at 0.072 um; global route
     - -60.7 at global route (-1.5 after the tree)
     - -5,942
     - +5.7 at SS, -7.4 at FF after the tree
     - 56
     - not run
     - 
     - top-route-17.rst
   * - bench-12
     - sgu_top bench
     - throughput rule on busy links in random_bitmaps (dense one-beat lists, gaps 0 to 24), for survivor 107; bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs, mutants 28/30, 20/20 (107 caught); coverage not run
     - bench-12.rst
   * - eco-6
     - sgu_slice
     - ECO on slice-route-12's route: slew, a 5 ps hold margin and two delay cells; 9 cells added, route clean after two sessions; accepted by sign-off's slack and electrical checks; GDS
     - +4.1 extracted; +1.8 in sign-off
     - 0.0
     - +1.6 extracted; +4.8 at FF in sign-off (-3.0 before)
     - 0
     - 696, then 0 after a rip-up session
     - 49,015 cells without fill (9 added)
     - eco-6.rst
   * - slice-route-13
     - sgu_slice
     - outline derived again at 48% (138.564 x 135.54 um), chain pins on every M4 track, far-sink clock buffers in SLVT; stopped in the detailed route
     - -3.3 after the tree
     - 
     - -27.9 at FF after the tree
     - 59, then 727 after repair (west corner)
     - 22,040, 6,842 (stopped)
     - placed 44.5%
     - slice-route-13.rst
   * - slice-route-14
     - sgu_slice
     - a 10 um cell column beside the index buffer, chain pins two tracks apart; stopped in the detailed route
     - 
     - 
     - 
     - 69, then 164 after repair
     - 170 after 10 passes (stopped)
     - placed 44.4%
     - slice-route-14.rst
   * - slice-route-15
     - sgu_slice
     - chain inputs' hold cells before placement, far sinks beside their driver; routed and finished without ECO repair; whole sign-off run
     - -34.0 extracted (flow), -37.4 in sign-off
     - -84.9
     - -14.8 extracted, -12.4 at FF in sign-off
     - 0
     - 0 after 8 passes
     - 46,265 cells, 5,880 um2 (47.8%)
     - slice-route-15.rst
   * - top-route-18
     - sgu_top
     - on slice-route-14's global-route views and the new die, SLVT gates and tree buffers, smaller reserves on M4 to M7; global route, then the detailed route
     - -28.9 at global route (-0.7 after the tree)
     - -740
     - +18.0 at SS, +9.3 at FF after the tree
     - 1
     - 26,292, 6,910 after two passes
     - 
     - top-route-18.rst
   * - slice-route-17
     - sgu_slice
     - chain hold cells moved onto their loads after global placement, their nets freed; routed and finished without ECO repair; whole sign-off run (SIGNOFF OPEN, 24 pass)
     - -5.9 extracted (flow), -5.6 in sign-off
     - -8.9
     - +8.7 extracted, met in sign-off
     - 0
     - 0 after 7 passes
     - 46,347 cells, 5,897 um2 (48.0%)
     - slice-route-17.rst
   * - bench-13
     - both benches
     - snapshot reads within 16 ring cycles after a ring reset held to 0 or a value after its end; new run snapshot_ring_reset from all ones, in place of the ring_reset entry; bench, and the slice's mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs at each level on HEAD; the new run fails c997c2f's snapshot at both levels; slice mutants 29/30, 18/20
     - bench-13.rst
   * - slice-route-18
     - sgu_slice
     - snapshot change and fill budgets 385/565 ps; routed, ECO accepted by sign-off; whole sign-off run (SIGNOFF OPEN, setup alone open)
     - +0.1 after the ECO (flow), -4.1 in sign-off
     - -4.1
     - +7.5 after the ECO, met in sign-off
     - 0
     - 0 after 7 passes, 0 after the ECO
     - 46,331 cells, 5,884 um2 (47.9%)
     - slice-route-18.rst
   * - top-route-19
     - sgu_top
     - on slice-route-18's global-route views, 8 threads; routed, finished without ECO repair (the repaired route read worse, eco-8); whole sign-off run with the slice of eco-7 (SIGNOFF FAIL: ir, and three out-of-date pending rows)
     - -0.67 at global route, -75.4 extracted (flow), -52.2 in sign-off
     - -13,660 in sign-off
     - +3.95 at global route, -2.4 at FF in sign-off
     - 0
     - 0 after 6 passes; sign-off routing and DRC pass
     - 39,130 cells, 6,494.9 um2
     - top-route-19.rst
   * - flat-timing-4
     - both levels, flat
     - top-route-19 before its ECO with slice-route-18; every fill and ring hop at SS and FF
     - -49.5 (the top's act_ready[0] path)
     - -11,175
     - +4.1 at SS, -1.0 at FF (inside the top); hops +101.3 at FF at least
     - 
     - 
     - 
     - flat-timing-4.rst
   * - eco-7
     - sgu_slice
     - slice-route-18's ECO again with a 10 ps setup margin, 4 threads; whole sign-off run SIGNOFF PASS
     - +5.8 (flow), +4.5 in sign-off
     - 0
     - +6.2, met at every corner in sign-off
     - 0
     - 0 after two route sessions
     - 46,332 cells, 5,884 um2 (47.9%)
     - eco-7.rst
   * - scan-multicycle-2
     - both levels, gates
     - scan playback on eco-7's slice and top-route-19 before its ECO
     - 
     - 
     - 
     - 
     - 
     - 67 of 67 chains, 238 cycles, 0 differ
     - scan-multicycle-2.rst
   * - eco-8
     - sgu_top
     - top-route-19's ECO: repair of 4,402 nets; route with the other wires kept stopped at about 31,000 violations (twice), full route clean but worse, not accepted
     - -26.4 after the repair (flow), -80.8 in sign-off after the full route
     - -7,109 in sign-off after the full route
     - +10.0 after the repair, -2.9 at FF in sign-off after the full route
     - 
     - 0 after 6 passes (full route)
     - 
     - eco-8.rst
   * - flat-timing-5
     - both levels, flat
     - finished top-route-19 with eco-7, both from their sign-off runs; every fill and ring hop at SS and FF
     - -47.9 (top inputs)
     - -9,865
     - +5.7 at SS, -1.0 at FF (inside the top); hops +101.2 at FF at least
     - 
     - 
     - 
     - flat-timing-5.rst
   * - scan-multicycle-3
     - both levels, gates
     - scan playback on the finished eco-7 and top-route-19
     - 
     - 
     - 
     - 
     - 
     - 67 of 67 chains, 238 cycles, 0 differ
     - scan-multicycle-3.rst
   * - views-2
     - both levels, hand-off
     - make views and timing-handoff on the finished top-route-19 and eco-7; views check 16 of 16, assembled GDS 6 of 6
     - -52.2 on the models, -47.9 flat (top inputs)
     - 
     - -2.4 at FF on the models, -1.0 flat
     - 
     - 
     - 
     - views-2.rst

Commits behind the figures
--------------------------

Bench figures come from commit ``28ca773`` for the slice and ``e3b99b4`` for the top (the top's RTL and
bench changed this far after the freeze), and again, with the mutant and coverage figures of both
levels, from runs/bench-8 on ``1d37166``. With the checks of bench-7 and bench-8 merged, both benches
passed again on ``5b9b5fd`` (``--only lock,design,bench`` at each level). Flow figures come from the
runs named, made on commits ``025352e`` to ``f39a74c``, from ``3592b23`` for runs slice-route-4, slice-route-5 and
top-route-2 (the top's stages up to routing on ``d1be4fb``), from ``b48a6b4`` for slice-route-6 and
``3e5eda5`` for top-route-3 (both rebuilt from an empty build folder), from ``d758eac`` and ``e27ab36`` for the trial
htree-route-1, from ``c5a4377`` for slice-route-7 (its ECO report and finishing on ``53fa37a``), from ``53fa37a``
for top-cts-4 and top-route-4, from ``df11c2a`` to ``8992a3a`` for slice-route-8 (finished by hand, runs/slice-route-8),
``b71eeed`` for top-route-5, ``7578f43`` for slice-route-9, ``7e16c91`` for slice-route-10, ``7bcad51`` for
top-route-6, ``a4b3adf`` for top-route-7, ``64601c3`` for top-route-8, ``3a96a0c`` for top-route-9,
``40eb417`` (placement) and ``14528e7`` (tree and global route) for top-route-10a and 10b, ``bff9442`` and
``46d5645`` for top-route-10c, ``4a7e1ac`` for top-route-11, ``3519a00`` to ``4115bb4`` for the ECO
attempts of slice-route-10, ``fac0132`` for slice-route-11 up to its route (its ECO attempt on ``b754a5f``,
finished on ``2fadcf9``), ``fac0132``, ``b754a5f`` and ``2fadcf9`` for top-route-12a, 12b and 12c, and
``6817cf6`` for top-route-13 (run from its branch before the merge), ``56e42e5`` for top-route-14's route
and finishing (its earlier stages are top-route-13's), ``3e48f6c`` for its whole sign-off run,
``35a77ae`` and ``ae2a08a`` for flat-timing-2, ``587ef82`` to ``35a77ae`` for the ECO attempts of eco-3,
``d509e8b`` (placement) and ``65ebe8e`` (tree and routes) for top-route-15, with its ECO report, finishing,
whole sign-off run and own checks on ``ee49273`` to ``e75964f``, and ``abf1277`` to ``0ef9beb`` for the sessions of
eco-4, whose slice was finished by hand and signed off on ``0ef9beb``.
The top bench's timing checks were last changed in bench-7 (run on ``f153d85``) and both benches'
snapshot checks in bench-8 (run on ``1d37166``), each from its branch before the merge. The RTL of runs
up to top-route-5 and of every slice run is the frozen RTL. The slice's whole sign-off runs were made
on the databases of slice-route-7, slice-route-8, slice-route-11 (on ``d8a3b1c``,
runs/slice-route-11-signoff.txt) and eco-4 (runs/eco-4-signoff.txt), and the top's on top-route-5
(stopped in its mutant step), top-route-14 (runs/top-route-14-signoff.txt) and top-route-15
(runs/top-route-15-signoff.txt); other ``signoff`` runs used ``--only``. Flat timing read the
routed top-route-5 and slice-route-8 (flat-timing-1), top-route-14 and slice-route-11
(flat-timing-2), and top-route-15 and slice-route-11 (flat-timing-3, on ``5ba66a9``).

Later records name their own commit. runs/slice-route-12 was made on ``6621022``, runs/eco-6 on
``4fd5c69``, and slice-route-13 to 18, top-route-18, top-route-19, flat-timing-4 and 5, eco-7, eco-8, scan-multicycle-2 and 3 and views-2 on the commits their records name.
