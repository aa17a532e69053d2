# Harris-SGU

Harris-SGU is the sparse-weight gather unit of an edge AI accelerator. A host loads an INT8
activation tile into eight slices, then streams index lists (bitmaps or 4-bit run-length codes)
that mark the nonzero weights of each weight row. Each slice decodes its lists, compacts up to
eight positions a cycle, reads them from eight word-interleaved SRAM banks with one-cycle
conflict replay, and sends eight activations a cycle to the chip's matrix engine. The unit is
built in ASAP7 for 1.125 GHz as eight placements of one hardened slice (`sgu_slice`, nine
SRAMs) around a top (`sgu_top`) that holds the stream logic, the output collector, the register
ring and the clock H-tree.

![sgu_slice routed](runs/img/sgu_slice_route.png)

*sgu_slice after detailed routing (run slice-route-8): the bank columns and the index buffer (white, at
the west edge of the north strip), M2 to M5 over the two logic channels and the strip.*

This design is **not signed off**. The RTL is frozen (doc/plan.rst, RTL freeze). The slice routes
clean: 0 detailed-route violations after 22 passes, no global overflow (runs/slice-route-8). Its whole
sign-off run now passes routing, DRC and LVS; what it still fails is timing, slew and one clock pin's
slew, each listed in `signoff/pending`. The hold miss there came from a clock step of this flow that
is fixed, and the slice is being rebuilt from its tree (runs/slice-route-9). The post-route ECO, which
had exploded because extraction drops the router's patches, now routes a repair to a few hundred
violations in two passes (runs/eco-2) and is on again at both levels. The top with levelled clock
subtrees routes clean (0 violations after 8 passes) and has its first GDS (runs/top-route-5); extracted,
it misses setup by 210.3 ps and hold by 56.7 ps with no ECO repair yet. Its sign-off run and flat
timing were not done at landing.

## Targets and measured results

Bench, mutant and coverage figures come from commit `28ca773`. Flow figures come from the runs named,
made on commits `025352e` to `f39a74c`, from `3592b23` for runs slice-route-4, slice-route-5 and
top-route-2 (the top's stages up to routing on `d1be4fb`), from `b48a6b4` for slice-route-6 and
`3e5eda5` for top-route-3 (both rebuilt from an empty build folder), from `d758eac` and `e27ab36` for the trial
htree-route-1, from `c5a4377` for slice-route-7 (its ECO report and finishing on `53fa37a`), from `53fa37a`
for top-cts-4 and top-route-4, from `df11c2a` to `8992a3a` for slice-route-8 (finished by hand, runs/slice-route-8),
`b71eeed` for top-route-5 and `7578f43` for slice-route-9. The RTL of all of them is the frozen RTL. The slice's whole sign-off runs were made on the databases of
slice-route-7 and slice-route-8; other `signoff` runs used `--only`.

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
| slice setup, SS | met | -39.5 ps after the tree; -157.4 ps extracted (compactor, routed wires), ECO not run on it | runs/slice-route-8 and its sign-off run; runs/slice-route-9 |
| slice hold, FF | met | -1.6 ps after the tree; -258.0 ps extracted on slice-route-8 from SRAM clock buffers of a flow step now fixed | runs/slice-route-9; runs/slice-route-8 and its sign-off run |
| slice clock tree | 240 ps budget inside the slice | mean 368.4 ps before the useful skew, registers 346.8 to 414.8 ps at SS | runs/slice-route-5 |
| slice global route | no overflow | none (M2 56%, M3 59%, M4 34%, M5 21% used) | runs/slice-route-8 |
| slice detailed route | no violation | 0 after 22 passes (24,603 after the first); sign-off's routing check passes | runs/slice-route-8 and its sign-off run |
| top detailed route | no violation | 0 after 8 passes (52 gcells of global overflow in the collector's band) | runs/top-route-5 |
| slice cells | about 27,000 (estimate) | 58,127 at synthesis, 64,902 after the tree (tap cells left out) | runs/slice-route-3 |
| slice utilization | 48% | 45.4% placed (CI floorplan check), 50.6% routed (`make check-utilization` on `6_final.odb`) | runs/slice-route-8 |
| channels | at most 12 um | 11.838 to 11.886 um (top floorplan) | `make check-channels` |
| SLVT share | at most 32% of cells | slice 2.5% routed (1,600 of 64,774 cells), top 23.8% in global placement | runs/slice-route-8 (`make pd-slvt-slice` on `6_final.odb`), runs/slice-place-3 |
| hold buffers | under 10% of cell area per level | slice 3.07% routed (234.8 of 7,643.1 um2); top not measured routed | runs/slice-route-8 (`make pd-hold-buffers-slice`) |
| idle power | at most 15% of full load | 3.4% on placed netlists before the tree (estimate) | `make check-idle-power` |
| scan chains | at most 800 flops, one clock | slice seven of 606 on `clk`, one of 230 on `ring_clk`; top 76 chains; shift simulation passes every chain: slice 8 of 8 on the routed netlist with the scan_out port buffers (runs/slice-route-8), top on placed netlists | `make scan-sim-slice`, `make scan-sim-top` |
| reset | no control output unknown | passes at both levels | `make reset-sim` |
| H-tree, slice `clk` pins | within 20 ps | 1.1 ps (335 ps from the west pin, placement parasitics) | runs/top-cts-3 |
| `ring_clk` slice pins | within 20 ps | 1.0 ps with the ring trunk | runs/top-cts-3 |
| insertion delay | at most 595 ps | 737.7 ps to the mean register (H-tree 335.7, slice 402) | runs/top-cts-3 |
| top setup and hold after its tree | met | setup -145.6 ps, TNS -33.1 ns (`rst_n` to the collector and other input budgets); hold +8.2 ps at FF, +13.8 ps at SS | runs/top-route-5 |
| top setup and hold, routed, extracted | met | setup -210.3 ps (`rst_n`, `act_data`); hold -56.7 ps, spare words into `out_word`; 1,388 slew and capacitance violations (ECO report, no repair) | runs/top-route-5 |
| H-tree on M6 and M7 | M6 and M7, double width and spacing | routed alone at the end of the tree stage with 0.16 um wires (0.064 um is not in the width table), eleven nets with the top branch's, no violation; wires per layer of a routed database not counted yet | runs/htree-route-1, runs/top-cts-4, runs/top-route-4 |
| slice sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (structure, crossings, bench, coverage, mutants, gatesim, equiv, rtl, grid, ir, power, sdc, constrained, macros, exceptions among them), and routing, drc and lvs pass but for their pending rows, now removed; slack, clocks (one pin 0.969 ps over), electrical (slew) and record stay open in `signoff/pending` | slice sign-off run on slice-route-8 (runs/slice-route-8-signoff.txt) |
| slice IR drop | 0.75% in the slice | 0.31% (2.16 mV), static, ideal supplies at the M5 pins (estimate: typical-only SRAM power) | slice sign-off run on slice-route-7 |
| slice power | reported | 72.0 mW (SRAM power from their views only: an estimate) | slice sign-off run on slice-route-8 |
| flat timing, top IR drop, hold buffers, top DRC and LVS | see doc/plan.rst | not run on routed databases of both levels | |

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
- Slice routability: the index buffer against the west edge of the strip and the crossbar fenced
  between the channel mouths took global routing from 793 overflowed gcells to none (runs/slice-route-7);
  0.096 um between the banks of a column took the detailed route to 0 violations (runs/slice-route-8).
- Slice routing, DRC and LVS in sign-off: the routed database keeps the router's patches now that the
  ECO stage writes it before extracting; the sign-off run on runs/slice-route-8 passes routing, DRC (48
  windows) and LVS. The scan_out ports have their buffers (electrical port_buffers passes).
- Post-route ECO: with the patches kept, a 262-buffer hold repair routed to 247 violations in two
  passes, where it met about 236,000 before (runs/eco-2). The repair runs in a second session from the
  first one's SPEF, and repairs slew and capacitance too.
- The top's own registers on two end branches of the H-tree, each balanced to the slices' mean
  register arrival within 2.1 ps, with hold met after the tree (runs/top-cts-4); the gated and free
  subtrees below each end buffer levelled to within 4 ps of each other (runs/top-route-5).
- The project's own checks, each seen to fail on its bad case in `tests/cases/`: floorplan and
  scan (`scripts/check_floorplan.tcl`, in CI), four-state reset simulation, scan shift
  simulation, utilization by region, channels, insertion delay and skew across the levels,
  hold-buffer and SLVT share, idle power and flat timing with neighbour hops (`make own-checks`,
  `make checks-pd-bad`, `make reset-sim-bad`, `make scan-sim-bad`).

Open, with the cause where it is known:

- Slice timing and slew on extracted parasitics (runs/slice-route-8): setup -157.4 ps in the compactor,
  where routed wires made stages of 138 to 167 ps; 192 pins over the slew limit at SS on routed detours;
  hold -258.0 ps from SRAM clock buffers that the new far-sink step placed at each SRAM's centre. The
  step now takes standard-cell registers only; the slice is rebuilt from its tree (runs/slice-route-9,
  -39.5 ps of setup and -1.6 ps of hold after the tree) and was in detailed routing at landing, its ECO
  (design, setup and hold) to follow. Clock slew: one pin 0.969 ps over the 60 ps limit at TT.
- Slice utilization: 50.6% routed against 48%; the tree, hold cells and repair add 5.2 points where
  the outline allowed about 4.
- Insertion delay: 737.7 ps against 595 ps. The H-tree takes 335.7 ps against 330 ps, and the slice's
  tree about 402 ps against 240 ps.
- Top timing: setup -145.6 ps after the tree (runs/top-route-5), from -244.0 ps before the clock
  subtrees below each end buffer were levelled. `rst_n` crosses about 500 um of spine from the west pin
  to the collector in 484 ps against a budget of 441 ps, with 5% OCV on about 740 ps of clock latency;
  other input budgets (`idx_tdest`, `fill_tdest`, `fill_tvalid`, `act_ready`) miss likewise. It needs a
  register stage at the pin (an RTL change with its proof, which also moves reset and handshake timing
  that the specification gives) or the pin moved; neither is made.
- The top's whole sign-off run, flat timing across both levels, the ECO repair of the routed top,
  and the own checks on the routed top; scan shift simulation on the routed top's netlist; the remaining mutant
  survivors, each listed with its reason in runs/bench-2.rst.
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
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final` | the slice's flow by stage; a stage reruns when its inputs' content changes; `slice-eco` extracts, reports and repairs slew, setup and hold on the routed database (runs/eco-2) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's flow by stage (its ECO repairs slew and hold) |
| `make slice-image-route`, `top-image` | layout pictures of the routed levels |
| `make slice-views` | the slice's abstract and a timing model per corner, each corner in a session of its own |
| `make own-checks` | reset and scan simulations and the physical checks on the final databases |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the own checks (hours; outside CI) |

`build/` may be a link to a cache folder; every result rebuilds from committed files.
