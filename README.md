# Harris-SGU

Harris-SGU is the sparse-weight gather unit of an edge AI accelerator. A host loads an INT8
activation tile into eight slices, then streams index lists (bitmaps or 4-bit run-length codes)
that mark the nonzero weights of each weight row. Each slice decodes its lists, compacts up to
eight positions a cycle, reads them from eight word-interleaved SRAM banks with one-cycle
conflict replay, and sends eight activations a cycle to the chip's matrix engine. The unit is
built in ASAP7 for 1.125 GHz as eight placements of one hardened slice (`sgu_slice`, nine
SRAMs) around a top (`sgu_top`) that holds the stream logic, the output collector, the register
ring and the clock H-tree.

![sgu_unit](runs/img/sgu_unit.png)

*The assembled unit on the first outline, as routed in run top-route-15 with the slice of run slice-route-11: the eight
slices with their activation banks and index buffer, the west logic and output collector in the
spine, and the `clk` H-tree (red) and `ring_clk` trunk (blue).*

**The slice is signed off; the top is not.** The slice of record (runs/eco-7, the routed slice of
runs/slice-route-18 with its second ECO, 138.564 x 135.54 um) gives SIGNOFF PASS in a whole
sign-off run, the first at either level. The top on it (runs/top-route-19) routes clean with no
global overflow, and on its routed database, before its ECO, insertion and skew across the
hierarchy are within their limits and every fill and ring hop holds at both corners. Its ECO had
not finished and it has had no sign-off run when these figures were written, so the top's
signed-off figures are still those of runs/top-route-15 (first outline). Release 1.0 has not been
made. The open items stand in `signoff/pending` and below. Figures are from the commit that last
changed this file and the runs named.

## Targets and measured results

Each figure names its run. The commit of each run is in its record under `runs/`, and
runs/runs.rst lists the older ones.

| target | specification | measured | run |
| --- | --- | --- | --- |
| slice throughput | 8 activations a cycle | 8.00 (sustained, conflict-free, 25%) | slice bench `workload` (runs/decoder-timing, `2c1eaa7`) |
| unit throughput | 64 activations a cycle | 64.00; random 25% bitmaps 62.74 | top bench `workload`, `random_bitmaps` (runs/decoder-timing) |
| slice latency | at most 12 cycles | 12 on an idle slice, counted per link word from the index word that closes it; each further link word of that index word one cycle later | slice bench `workload` and timed `latency` case (runs/bench-10, runs/bench-11) |
| unit latency | at most 17 cycles | 17, counted the same way | top bench `workload` and `latency` case (runs/bench-10; 16 of 16 bench items on `1d1dba2`) |
| insertion delay | at most 595 ps | 591.8 ps to the latest register (the top's reset synchronizer), SS, routed top before its ECO with the routed slice | `make check-clock` on runs/top-route-19 with runs/slice-route-18 (runs/top-route-19-clock.txt), and with runs/eco-7 |
| skew across the hierarchy | at most 100 ps | 85.7 ps with the slice of eco-7 (86.4 ps with slice-route-18's), over 44,631 registers; the top's mean 539.8 ps, about 5 ps after the slices' | `make check-clock` on runs/top-route-19 with runs/eco-7 and runs/slice-route-18 |
| `clk` and `ring_clk` slice pins | within 20 ps | 7.0 and 5.9 ps routed at SS | runs/top-route-19 |
| slice setup and hold | met at SS and FF | setup +4.5 ps, hold +6.2 ps, met at every corner and mode in sign-off | runs/eco-7 (runs/eco-7-signoff.txt) |
| slice slew and capacitance | no miss | none (104 slew pins before slice-route-18's ECO) | runs/eco-7, runs/slice-route-18 |
| top setup and hold | met at SS and FF | new die: setup -75.4 ps and hold -1.0 ps extracted after the route, -26.4 and +10.0 ps after the ECO's repair before its route (top-route-19, no sign-off run); routed and signed off only on the first outline: setup -140.3 ps, output -97.3 ps, hold -18.5 ps at FF, no ECO | runs/top-route-19, runs/top-route-15 (runs/top-route-15-signoff.txt) |
| slice routing | no violation | 0 after 7 passes, 0 after the ECO, no global overflow; sign-off routing, DRC and LVS pass | runs/slice-route-18, runs/eco-7 |
| top routing | no violation, no overflow | new die: no global overflow and 0 violations after 6 detailed passes on the slice of record (top-route-19, no sign-off run); first outline: 102 M6 spacing misses at the trunks and one on M4 in sign-off | runs/top-route-19, runs/top-route-18, runs/top-route-15 |
| slice utilization | 48% | 47.9% routed (5,884 um2 of cells over 12,295 um2 outside the macros); regions 48.8/45.2/55.0% | `make check-utilization` on runs/eco-7, `make slice-check-floorplan` |
| channels | at most 12 um | 11.838 to 11.886 um | `make check-channels` on runs/top-route-15 |
| hold buffers | under 10% of cell area per level | slice 4.38% with every hold cell counted (the 384 chain-input cells and the ECO's delay cells among them); top 9.11% on the first outline, counted before the check took in the ECO's delay cells | `make pd-hold-buffers-slice` on runs/eco-7, runs/top-route-15 |
| SLVT share | at most 32% of cells | slice 1.3%, top 25.9% (first outline) | runs/eco-7, runs/top-route-15 |
| idle power | at most 15% of full load | 5.6% at TT (idle 12.6 mW, workload 225.6 mW) on the previous slice | `make check-idle-power` on runs/top-route-15 with runs/slice-route-11 |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice passes on both rails (0.53% VDD and 0.62% VSS on slice-route-18); top 0.79% VDD and 0.52% VSS on the first outline (estimates: typical-only SRAM power) | sign-off runs on eco-7, slice-route-18 and top-route-15 |
| flat timing and neighbour hold | met at SS and FF, every hop held | every fill and ring hop held at both corners (least +101.3 ps at FF); setup -49.5 ps at SS and hold -1.0 ps at FF on the top's own paths, before the top's ECO | runs/flat-timing-4 |
| scan chains | at most 800 flops, one clock | shift simulation passes every chain (8 of 8 slice, 76 of 76 top) | `make scan-sim-slice`, `scan-sim-top` on top-route-14 and slice-route-11 |
| reset | no control output unknown | passes at 16 and 8 cycles at both levels | `make reset-sim` on `4936487` |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | slice: coverage and mutants pass in eco-7's sign-off run (29/30 and 18/20 in slice-route-18's); top 28/30 and 20/20 (survivors 21 and 29) with the new bench list (`--only design,bench,mutants` on `0ac403f`), coverage 619/619 and 271/271 (runs/bench-9) | runs/eco-7-signoff.txt, runs/slice-route-18-signoff.txt, runs/bench-13, runs/bench-9 |
| outline | slice at most 22,583 um2, die at most 220,940 um2 | 138.564 x 135.54 um (18,781 um2) and 611.82 x 305.91 um (187,160 um2), derived again at 48% | doc/plan.rst (Slice outline) |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 pass (figures in runs/signoff.csv); top: SIGNOFF OPEN, 22 pass (first outline), not run on the new die | runs/eco-7-signoff.txt, runs/top-route-15-signoff.txt |

## What is closed and what is open

Closed:

- Specification (doc/interface.rst), plan (doc/plan.rst), review table (doc/design_review.rst,
  five reviews, the last on the outline derived again), integration notes (doc/integration.rst),
  reference model and Murphi models.
- Full-size RTL of both levels, with every change after the freeze recorded in doc/plan.rst.
- The slice outline at 48% of the current RTL: the placed slice passes the floorplan check in CI,
  and the routed one holds 47.9% (runs/slice-route-18). The chain inputs' hold cells go in before
  placement and move onto their loads after it, which cleared the corner above the index buffer.
- The slice's clock with one gate level, SLVT tree buffers and far-sink buffers beside their driver,
  and sign-off's port skew passes (runs/slice-route-18).
- The slice: SIGNOFF PASS in a whole sign-off run on the slice of runs/eco-7, after two ECO rounds
  (the second with a 10 ps setup margin), with its figures in runs/signoff.csv. Its ECO ran at
  `SLICE_ECO_CORES=4`, the thread count that its result repeats at, so a rebuild passes that
  setting (the default is 6).
- The fill chain's slice budgets (385 ps in, 565 ps out), whose two shares and the hop's channel,
  skew and OCV add up to 856 of the 862 ps (doc/plan.rst, Port budgets across the boundary).
- The counter snapshot after a ring reset: no read returns a copy from before the reset or a
  holding register that was never loaded, at either level (runs/bench-13).
- The hold-buffer share counts every cell that a hold step inserts (`make check-hold-buffers-bad`
  holds it to a case with one cell of each kind).
- The top's clock gates and tree buffers in SLVT, which brought both ends of its tree to their aim,
  and the global route's reserves, which took its overflow from 56 gcells to 1 (runs/top-route-18).
- The ECO with parasitics on its new nets and acceptance by sign-off's slack and electrical checks:
  on slice-route-12 it cleared hold and slew and was accepted (runs/eco-6).
- The top bench's busy-link check, which catches the last control mutant (runs/bench-12).
- Hand-off views, the views check and the assembled GDS check (`make views`, runs/views-1), and
  the picture of the assembled unit (`make unit-image`).
- The CI steps pass (about 29 minutes on `c997c2f`, over the 20 minutes aimed at, mostly the
  top's bench and the slice's placement).

Open:

- The top of record on the slice of record. top-route-19 routes clean and its ECO is not finished.
  Top timing, clocks and sign-off stand as measured on runs/top-route-15 (first outline: setup, output and hold
  misses, 869 slew pins, 102 M6 spacing misses at the trunks, one M4 spacing miss, port skew
  60.3 ps).
- Insertion (591.8 ps) and skew (85.7 ps) across the hierarchy are met on top-route-19 before its
  ECO, and are read again on the final top. The slices' `clk` pins see a slew of 96 to 117 ps at SS
  from the H-tree's row legs, which the top's clock-slew check has not yet judged.
- Trunk layers: `make check-htree-layers` fails 20 of 26 items on top-route-19's global-route
  database. The `ring_trunk_row` nets run about 149 um on M4 and the `clk_htree_row` legs 36 to
  50 um on M3 to M5, because those nets drive slice pins and take the signal range. Giving the
  trunks' own route the range M6-M7 for signals too stopped on GRT-0228 (runs/top-route-19).
- The scan playback on gates (`make scan-multicycle-gate`) passes on eco-7's slice and the top
  before its ECO (runs/scan-multicycle-2), and is run again on the final top.
- Flat timing on the final top (runs/flat-timing-4 read it before its ECO, with every hop held),
  idle power, and the top's hold-buffer and SLVT shares on the new levels. The top's 9.11% was
  counted before the check took in the ECO's delay cells.

## Build and check

Tools: the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3, and the project's sign-off command `signoff`, which this repository
needs and does not contain. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` from an empty build folder |
| `make ci` | lock, model test, both levels' function checks with mutants and coverage, the slice through placement with its floorplan check and failing case, early sign-off of both levels |
| `make slice-route`, `slice-eco`, `slice-final` (and earlier stages) | the slice's flow by stage; a stage reruns when its inputs' content changes |
| `make top-route`, `top-eco`, `top-final` (and earlier stages) | the top's flow by stage, on the slice's views (`make slice-views`) |
| `make own-checks` | reset, gate and scan simulations and the physical checks on the final databases |
| `make views`, `timing-handoff` | hand-off views into the build folder, the assembled GDS, and flat timing with the top on the slice's models |
| `make scan-multicycle-gate` | the top bench's scan playback on the routed netlists, which makes the functional-mode multicycle on the scan ports a test |
| `make unit-image`, `slice-image-route`, `top-image` | layout pictures |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, the own checks and the views (hours; outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from committed files.

## Release

Release 1.0 has not been made. It will name its commit and the run of record here, and say whether
it is signed off and which misses stand listed.
