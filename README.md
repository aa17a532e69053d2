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

*The assembled unit as finished in run top-route-19 with the slice of run eco-7: the eight slices
with their activation banks and index buffer, the west logic and output collector in the spine, and
the `clk` H-tree (red) and `ring_clk` trunk (blue).*

**The slice is signed off; the top is not.** The slice of record (runs/eco-7, the routed slice of
runs/slice-route-18 with its second ECO, 138.564 x 135.54 um) gives SIGNOFF PASS in a whole
sign-off run. The top of record (runs/top-route-19) is finished on it without ECO repair, because
the repaired top read worse in sign-off after its route (runs/eco-8). Its whole sign-off run
(runs/top-route-19-signoff.txt) leaves setup, hold, slew, clock and IR-drop items open.
Insertion and skew across the hierarchy, the hold-buffer, SLVT and idle-power shares, the channels
and every fill and ring hop at both corners are met on the finished levels. Release 1.0 has not
been made. The open items stand in `signoff/pending` and below. Figures are from the commit that
last changed this file and the runs named.

## Targets and measured results

Each figure names its run. The commit of each run is in its record under `runs/`, and
runs/runs.rst lists the older ones.

| target | specification | measured | run |
| --- | --- | --- | --- |
| slice throughput | 8 activations a cycle | 8.00 (sustained, conflict-free, 25%) | slice bench `workload` (runs/decoder-timing, `2c1eaa7`) |
| unit throughput | 64 activations a cycle | 64.00; random 25% bitmaps 62.74 | top bench `workload`, `random_bitmaps` (runs/decoder-timing) |
| slice latency | at most 12 cycles | 12 on an idle slice, counted per link word from the index word that closes it; each further link word of that index word one cycle later | slice bench `workload` and timed `latency` case (runs/bench-10, runs/bench-11) |
| unit latency | at most 17 cycles | 17, counted the same way | top bench `workload` and `latency` case (runs/bench-10; 16 of 16 bench items on `1d1dba2`) |
| insertion delay | at most 595 ps | 591.8 ps to the latest register (the top's reset synchronizer), SS, finished top with the slice of record, sign-off parasitics | `make check-clock` on runs/top-route-19 with runs/eco-7 |
| skew across the hierarchy | at most 100 ps | 83.7 ps over 44,631 registers (508.1 to 591.8 ps); the top's mean 539.8 ps | `make check-clock` on runs/top-route-19 with runs/eco-7 |
| `clk` and `ring_clk` slice pins | within 20 ps | 7.4 and 6.0 ps at SS; `clk` pin slew 101 to 123 ps | runs/top-route-19 |
| slice setup and hold | met at SS and FF | setup +4.5 ps, hold +6.2 ps, met at every corner and mode in sign-off | runs/eco-7 (runs/eco-7-signoff.txt) |
| slice slew and capacitance | no miss | none (104 slew pins before slice-route-18's ECO) | runs/eco-7, runs/slice-route-18 |
| top setup and hold | met at SS and FF | setup -52.2 ps at SS (966 endpoints, the `act_ready` and index inputs), hold -2.4 ps at FF (6 endpoints), no ECO repair; the repaired top read -80.8 and -2.9 ps after its route and was not taken | runs/top-route-19 (runs/top-route-19-signoff.txt), runs/eco-8 |
| slice routing | no violation | 0 after 7 passes, 0 after the ECO, no global overflow; sign-off routing, DRC and LVS pass | runs/slice-route-18, runs/eco-7 |
| top routing | no violation, no overflow | no global overflow, 0 violations after 6 detailed passes; sign-off's routing check passes | runs/top-route-19 |
| slice utilization | 48% | 47.9% routed (5,884 um2 of cells over 12,295 um2 outside the macros); regions 48.8/45.2/55.0% | `make check-utilization` on runs/eco-7, `make slice-check-floorplan` |
| channels | at most 12 um | 11.868 to 11.916 um | `make check-channels` on runs/top-route-19 |
| hold buffers | under 10% of cell area per level | slice 4.38%, top 8.20%, with every hold cell counted (the chain-input cells and the ECO's delay cells among them) | `make check-hold-buffers` on runs/eco-7 and runs/top-route-19 |
| SLVT share | at most 32% of cells | slice 1.3%, top 28.4% | `make check-slvt` on runs/eco-7 and runs/top-route-19 |
| idle power | at most 15% of full load | 8.1% at TT (idle 17.8 mW, workload 219.7 mW, standard cells of the top and eight slices) | `make check-idle-power` on runs/top-route-19 with runs/eco-7 |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice passes (0.53% VDD, 0.62% VSS on slice-route-18); top fails, 2.88% VDD and 4.93% VSS at the slices' nodes with the slices' own power counted for the first time, where the analysis feeds each slice at 72 points (listed as a fault of `signoff`); its own cells 1.80% and 1.57% (estimates: typical-only SRAM power) | sign-off runs on eco-7, slice-route-18 and top-route-19 |
| flat timing and neighbour hold | met at SS and FF, every hop held | every fill and ring hop held at both corners (least +101.2 ps at FF); setup -47.9 ps at SS on top inputs and hold -1.0 ps at FF inside the top | runs/flat-timing-5 |
| scan chains | at most 800 flops, one clock | shift simulation passes every chain (8 of 8 slice, 76 of 76 top) | `make scan-sim-slice`, `scan-sim-top` on top-route-14 and slice-route-11 |
| reset | no control output unknown | passes at 16 and 8 cycles at both levels | `make reset-sim` on `4936487` |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | slice: coverage and mutants pass in eco-7's sign-off run (29/30 and 18/20 in slice-route-18's); top 28/30 and 20/20 (survivors 21 and 29) with the new bench list (`--only design,bench,mutants` on `0ac403f`), coverage 619/619 and 271/271 (runs/bench-9) | runs/eco-7-signoff.txt, runs/slice-route-18-signoff.txt, runs/bench-13, runs/bench-9 |
| outline | slice at most 22,583 um2, die at most 220,940 um2 | 138.564 x 135.54 um (18,781 um2) and 611.82 x 305.91 um (187,160 um2), derived again at 48% | doc/plan.rst (Slice outline) |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 pass (figures in runs/signoff.csv); top: SIGNOFF FAIL, 22 pass, IR drop failed, slack, clocks and electrical open (routing, DRC and levels failed only on out-of-date pending rows, since removed) | runs/eco-7-signoff.txt, runs/top-route-19-signoff.txt |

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
- The slice's function at `DECODE_WINDOW` 32. Sign-off's bench and mutants run only at 64, where the
  window's own logic is switched off, so `make bench-window32` builds the slice bench on a copy of the
  RTL set to 32 and passes 11 of 11 runs. It leaves out the workload run and the cases' latency check,
  which judge limits that the plan says 32 misses. On a decoder that never finishes a bitmap word's
  second half (tests/cases/window32_lost_second_half.patch) it passes only the idle run
  (`make bench-window32-bad`, both on this file's commit).
- Hand-off views of the finished levels, the views check and the assembled GDS check (`make
  views`, `make timing-handoff`, runs/views-2), and the picture of the assembled unit (`make
  unit-image`).
- The CI steps pass, mostly in the top's bench and the slice's placement.
- The top finished on the slice of record (runs/top-route-19): insertion 591.8 ps and skew 83.7 ps
  across the hierarchy, slice pins within 7.4 ps (`clk`) and 6.0 ps (`ring_clk`), channels, the
  hold-buffer (8.20%), SLVT (28.4%) and idle-power (8.1%) shares, sign-off's routing, LVS, bench,
  coverage, mutants and gate-level checks. Flat timing holds every fill and ring hop at both
  corners (runs/flat-timing-5), and the scan playback on gates passes on the finished levels
  (runs/scan-multicycle-3).

Open:

- The top's timing. Its setup misses are all on inputs (`act_ready` into the collector's output
  words, the index stream into the distributor's beat registers), -52.2 ps in sign-off, with
  -2.4 ps of hold at FF and 556 slew pins at SS. The ECO's repair took the slew misses to 40 and
  halved the failing endpoints, but its route either did not converge with the other wires kept or,
  routed again in full, lost 28.6 ps on a spine net, so the acceptance step kept the unrepaired
  top (runs/eco-8). The top's ECO therefore only reports (`TOP_ECO_REPAIR := none`).
- The top's clock at the reset synchronizer's first stage: port skew 53.1 ps against 44.4 ps and a
  clock slew of 145 ps at TT, because it sits 141 um from the driver of its leaf net.
- The top's IR drop: 2.88% on VDD and 4.93% on VSS against its 2.25% share, read at one node of each
  slice once the slices' own power (71.9 mW a copy) is counted. The analysis feeds each slice's
  whole current through one point on each of its 72 pin shapes rather than along the straps where
  the grid's stacks stand, so the row is listed as a fault of `signoff`; the top's own cells read at
  most 1.80%. No own check stands in for it yet (runs/top-route-19).
- Trunk layers: `make check-htree-layers` fails 23 of 26 nets on the finished top. The
  `ring_trunk_row` nets run about 149 um on M4 and the `clk_htree_row` legs 36 to 50 um on M3 to
  M5, because those nets drive slice pins and take the signal range. Giving the trunks' own route
  the range M6-M7 for signals too stopped on GRT-0228 (runs/top-route-19).
- CI takes about 43 minutes (the last landing), against the 20 aimed at.

## Build and check

Tools: the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3, and the project's sign-off command `signoff`, which this repository
needs and does not contain. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` from an empty build folder |
| `make ci` | lock, model test, both levels' function checks with mutants and coverage, the slice bench at a decode window of 32 with its failing case, the slice through placement with its floorplan check and failing case, early sign-off of both levels |
| `make bench-window32`, `bench-window32-bad` | the slice bench on a copy of the RTL with `DECODE_WINDOW` at 32, and the same on a decoder that loses a bitmap word's second half, which must fail |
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
