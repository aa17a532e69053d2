# Harris-SGU

Harris-SGU is the sparse-weight gather unit of an edge AI accelerator. A host loads an INT8
activation tile into eight slices, then streams index lists (bitmaps or 4-bit run-length codes)
that mark the nonzero weights of each weight row. Each slice decodes its lists, compacts up to
eight positions a cycle, reads them from eight word-interleaved SRAM banks with one-cycle
conflict replay, and sends eight activations a cycle to the chip's matrix engine. The unit is
built in ASAP7 for 1.125 GHz as eight placements of one hardened slice (`sgu_slice`, nine
SRAMs) around a top (`sgu_top`) that holds the stream logic, the output collector, the register
ring and the clock H-tree.

![sgu_top routed](runs/img/sgu_top_route.png)

*sgu_top after detailed routing (run top-route-2): the eight slice placements as their abstracts, the
spine's wires on M2 to M5 and the branches over the slices on M6 (yellow) and M7 (red); the power
grid is left out.*

This design is **not signed off**. The RTL is frozen (doc/plan.rst, RTL freeze). The top routes
with no violation on views of a slice after its tree (runs/top-route-2, runs/top-route-3). The slice's
detailed route converges slowly, on a hot spot at the slice centre, and has not ended (runs/slice-route-6).
The top misses hold by 134 ps at SS and FF on extracted parasitics, from one long stage of its own
clock tree. GDS, the views of a routed slice, the whole sign-off run and flat timing are open.

## Targets and measured results

Bench, mutant and coverage figures come from commit `28ca773`. Flow figures come from the runs named,
made on commits `025352e` to `f39a74c`, from `3592b23` for runs slice-route-4, slice-route-5 and
top-route-2 (the top's stages up to routing on `d1be4fb`), from `b48a6b4` for slice-route-6 and
`3e5eda5` for top-route-3 (both rebuilt from an empty build folder), and from `d758eac` and `e27ab36` for the trial
htree-route-1. The RTL of all of them is the frozen RTL. `signoff` runs below used `--only`, so they are no sign-off.

| target | specification | measured | run |
| --- | --- | --- | --- |
| slice throughput | 8 activations a cycle | 8.00 (sustained, conflict-free, 25%) | slice bench `workload`, `signoff run signoff/sgu_slice.toml --only lock,design,bench` |
| slice latency | at most 12 cycles | 11 | same |
| random 25% bitmaps, slice | reported | 7.83 a cycle | slice bench `random_bitmaps` |
| unit throughput | 64 activations a cycle | 64.00 | top bench `workload`, `--only lock,design,bench,mutants,coverage` |
| unit latency | at most 17 cycles | 16 | same |
| random 25% bitmaps, unit | reported | 62.74 a cycle | top bench `random_bitmaps` |
| coverage | 90% of lines and branches | 100% at both levels (slice 424/424 lines, 182/182 branches; top 606/606, 261/261) | `--only lock,design,bench,mutants,coverage` at each level |
| mutants | 85% of 30, 70% of 20 control | slice 28/30 and 18/20, top 29/30 and 17/20 | same |
| slice setup, SS | met | -35.8 ps, TNS -76.4 ps after the tree, useful skew and repair | runs/slice-route-5 |
| slice hold, FF | met | -17.0 ps, TNS -18.8 ps after the tree (hold repair at its 3% buffer limit) | runs/slice-route-5 |
| slice clock tree | 240 ps budget inside the slice | mean 368.4 ps before the useful skew, registers 346.8 to 414.8 ps at SS | runs/slice-route-5 |
| slice global route | no overflow | 793 gcells kept for the detailed router | runs/slice-route-5 |
| slice detailed route | no violation | 417 after fifteen passes (31,291 after the first), 60% of them in one 15 um tile at the centre; not ended | runs/slice-route-6 |
| top detailed route | no violation | 0 after nine passes, no global overflow | runs/top-route-3 |
| slice cells | about 27,000 (estimate) | 58,127 at synthesis, 64,902 after the tree (tap cells left out) | runs/slice-route-3 |
| slice utilization | 48% | 45.3% placed (CI floorplan check), 51.2% after the tree and hold repair (`make check-utilization` on `4_cts.odb`) | runs/slice-route-6 |
| channels | at most 12 um | 11.838 to 11.886 um (top floorplan) | `make check-channels` |
| SLVT share | at most 32% of cells | slice 1.2% placed, top 23.8% in global placement | runs/slice-place-3, `make check-slvt` |
| idle power | at most 15% of full load | 3.4% on placed netlists before the tree (estimate) | `make check-idle-power` |
| scan chains | at most 800 flops, one clock | slice seven of 606 on `clk`, one of 230 on `ring_clk`; top 76 chains; shift simulation passes every chain on placed netlists | `make scan-sim-slice`, `make scan-sim-top` |
| reset | no control output unknown | passes at both levels | `make reset-sim` |
| H-tree, slice `clk` pins | within 20 ps | 1.1 ps (335 ps from the west pin, placement parasitics) | runs/top-cts-3 |
| `ring_clk` slice pins | within 20 ps | 1.0 ps with the ring trunk | runs/top-cts-3 |
| insertion delay | at most 595 ps | 737.7 ps to the mean register (H-tree 335.7, slice 402) | runs/top-cts-3 |
| top setup and hold after its tree | met | setup -205.6 ps, TNS -62.3 ns (`rst_n` to the collector, `idx_tdest` to `fill_tready`); hold met at SS and FF (+9.6 ps) | runs/top-cts-3 |
| top setup and hold, routed, extracted | met | setup -312.6 ps; hold -134.0 ps at SS and FF into the collector's link FIFOs (ECO before repair) | runs/top-route-3 |
| H-tree on M6 and M7 | M6 and M7, double width and spacing | routed databases: only the four row nets reach M6 and M7. Trial of the H-tree's own route with 0.16 um wires (0.064 um is not in the width table): nine of ten nets on M6 and M7, no violation | runs/top-route-2, runs/htree-route-1 |
| flat timing, IR drop, hold buffers, DRC, LVS | see doc/plan.rst | not run on routed databases | |

## What is closed and what is open

Closed:

- Specification of ports, registers and behaviour (doc/interface.rst), the plan (doc/plan.rst),
  the review table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model and generated cases (`model/`, `tests/cases/`), and the Murphi models of the
  bank select pipeline and of the register ring (`make model`).
- Full-size RTL of both levels, frozen. Both benches pass every run with 100% coverage, and
  mutants pass at both levels.
- The slice outline from 48% utilization; the slice through placement (east channel fence),
  its clock tree with the root gate sized up, the trim of the delay chains and useful skew on the
  decoder's window registers, with setup and hold repaired to within 17 ps.
- The top's H-tree and `ring_clk` trunk, each holding its eight slice pins within 1.1 ps, and the
  collector's fence, which meets the `act_data` budget.
- The top's global and detailed route: no violation after ten passes (runs/top-route-2) and again
  after nine on a rebuild from an empty build folder, with no global overflow (runs/top-route-3).
- Slice macro placement on the M4 and M3 track grids, which removed the detailed router's unroutable
  nets at the macro pins (runs/slice-route-4, runs/slice-route-5).
- The project's own checks, each seen to fail on its bad case in `tests/cases/`: floorplan and
  scan (`scripts/check_floorplan.tcl`, in CI), four-state reset simulation, scan shift
  simulation, utilization by region, channels, insertion delay and skew across the levels,
  hold-buffer and SLVT share, idle power and flat timing with neighbour hops (`make own-checks`,
  `make checks-pd-bad`, `make reset-sim-bad`, `make scan-sim-bad`).

Open, with the cause where it is known:

- Slice routing: with every macro pin on an M3 track (runs/slice-route-5) the detailed route
  converges, but slowly: 417 violations after fifteen passes, each later pass slower than the last
  (runs/slice-route-6). Six in ten of them lie in one 15 um tile at the slice centre, where the banks'
  read data meets the crossbar, and most of the rest at the index buffer's pins, the same places
  where global routing keeps its overflow. The centre needs more routing room and a new placement.
  The ECO stage, GDS and the views of a routed slice follow.
- Slice timing: -35.8 ps of setup and -17.0 ps of hold after the tree (runs/slice-route-5 and -6), for
  the routed database's ECO stage.
- Slice utilization after the tree is 51.2% against 48% (runs/slice-route-6): the tree, hold cells
  and repair add more cell area than the 4% the outline allowed.
- Insertion delay: 737.7 ps against 595 ps. The H-tree takes 335.7 ps against 330 ps, and the slice's
  tree about 402 ps against 240 ps.
- Top timing: setup -312.6 ps and hold -134.0 ps (at SS and at FF) on extracted parasitics after
  routing (runs/top-route-3). One stage of the top's own tree, a buffer at x = 445 um driving 13
  loads over 215 um of the spine, carries 203 ps at FF, so the collector's gated registers are clocked
  about 300 ps after the slices' registers that feed them. A tree built with the clock wires costed
  as M4 did not narrow the spread. The collector needs its own branch from the H-tree at the east end
  of the spine. The setup misses are `rst_n` through the collector's port reset and `idx_tdest` to
  `fill_tready` (runs/top-cts-3). The top's hold ECO: see the run record; GDS waits for the slice.
- H-tree: routed databases so far put only the four row nets on M6 and M7, with a 0.064 um wire that
  the M6 and M7 width table does not allow. `flow/scripts/top_htree_route.tcl` now routes the H-tree
  alone at the end of the tree stage with 0.16 um wires; in its trial nine of ten nets ran on M6 and
  M7 with no violation and one trunk net went to M4 (runs/htree-route-1). It is not yet in a rebuild.
- Whole sign-off in both modes at both levels (`make signoff`), flat timing, IR drop, and the own
  checks on routed databases; the remaining mutant survivors, each listed with its reason in
  runs/bench-2.rst.
- `signoff/pending` lists the open items by key.

## Use

Tools: the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3, and the project's sign-off command `signoff`, which this repository
needs and does not contain. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` (below), from an empty build folder |
| `make ci` | lock, model test, slice and top function checks with mutants and coverage, slice flow through placement, floorplan check and its failing case, early sign-off of both levels |
| `make model` | Murphi models (outside CI) |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final` | the slice's flow by stage; a stage reruns when its inputs' content changes; `slice-eco` repairs timing on the routed database |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's flow by stage (its ECO repairs hold only) |
| `make slice-image-route`, `top-image` | layout pictures of the routed levels |
| `make slice-views` | the slice's abstract and a timing model per corner, each corner in a session of its own |
| `make own-checks` | reset and scan simulations and the physical checks on the final databases |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the own checks (hours; outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from committed files.
