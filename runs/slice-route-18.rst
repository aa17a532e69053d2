slice-route-18: the snapshot change and the closed fill budgets, with the ECO
=============================================================================

The slice from synthesis on ``1ce1f02`` (6 threads, ``make slice-final``), with three changes against
slice-route-17: the counter snapshot takes its first copy after a ring reset only from a request
raised after the release (``f483f46``, runs/bench-13), the fill budgets are 385 ps in and 565 ps
out (``ed95003``), whose shares now add up to 856 of the hop's 862 ps, and the hold-buffer share
counts the chain-input cells and the ECO's delay cells (``1ce1f02``). The floorplan, grid and
flow settings are slice-route-17's. The run shared the machine with the top's detailed route, so
its stage times are longer than slice-route-17's.

This is the first run in which the ECO's delay-cell step ran since it finds its cell through the
timer's own object. It placed one cell and stopped without error::

    eco: eco_hold_delay7931 (BUFx2_ASAP7_75t_R) in front of u_fill/fill_out_data[106]$_DFF_P_/D ...
         hold through it 8.0 ps, setup 135.6 ps
    eco: 62 instances added, resized or moved, 175 with their neighbours; 378 nets routed again
    eco: route left 3 violations (sessions before: none)
    eco: route left 0 violations (sessions before: 3)

The acceptance step read both databases with sign-off's slack and electrical checks and kept the
repaired one::

    eco_accept: figure                         unrepaired     repaired
    eco_accept: setup, worst (ps)                   -11.8         -4.1
    eco_accept: hold, worst (ps)                      2.6          7.5
    eco_accept: slew, pins over                       104            0
    eco_accept: routing violations                                   0

Results
-------

=====================================  ==========================  ==========================
                                       slice-route-17 (no ECO)     slice-route-18 (ECO)
=====================================  ==========================  ==========================
setup / hold after the tree            -12.4 / +2.8 ps             -14.9 / -1.5 ps
global route overflow                  0                           0
hold buffers at global route           212                         252
detailed route                         0 after 7 passes (43 min)   0 after 7 passes (74 min)
setup / hold extracted (flow)          -5.9 / +8.7 ps              -7.8 / +2.6 ps before the ECO,
                                                                   +0.1 / +7.5 ps after it
utilization (plan's definition)        48.0%                       47.9%
hold buffers, share of cell area       3.84% (hold<N> only)        4.38% (every hold cell)
SLVT share of cells                    1.3%                        1.3%
sign-off setup at SS                   -5.6 ps, 3 endpoints        -4.1 ps, 1 endpoint
sign-off slew pins at SS               136                         0
static drop, VDD / VSS                 0.780% / passes             0.53% / 0.62%
=====================================  ==========================  ==========================

The detailed route read 15739, 2486, 1889, 93, 11, 11 and 0 violations (16.6 GB). The shares are
``make check-utilization``, ``pd-hold-buffers-slice`` and ``pd-slvt-slice`` on 6_final.odb. The
hold-buffer share now counts 2,628 cells (2,188 HB4xp67, 356 BUFx2, 84 SLVT buffers), the 384
chain-input cells among them. By the names that the check used before, the same slice would read
about 3.7%.

Sign-off's whole run
--------------------

``signoff run signoff/sgu_slice.toml -j 3`` on this slice (42 minutes, excerpt in
runs/slice-route-18-signoff.txt) prints SIGNOFF OPEN with 27 checks passing, and only slack and
the record open. Hold, slew, capacitance, port skew, LVS, DRC, routing, grid, equivalence,
crossings, the bench, coverage, mutants (29/30 and 18/20) and the gate-level runs pass. A first
whole run on ``d76e8fb`` read SIGNOFF FAIL only because the IR-drop row was still listed as open
while the check passed. The static drop now passes on both rails. It read 0.780% on VDD on slice-route-17 with the same grid. The cause of the
difference (the drop's worst point was an SRAM clock buffer beside bank 6) was not traced.

The one miss is setup at SS on a fill input::

    fail setup/func/SS: -0.004069 ns (at least 0), fill_in_data[126] to u_fill/fill_out_data[126]$_DFF_P_/D;
         1 of 10510 endpoints miss

The path runs from the port through ``hold5726`` (HB4xp67, placed by hold repair at global route),
``chain_hold_39_0`` (HB4xp67) and ``chain_hold_39_1`` (resized to BUFx2 by setup repair) into the
hop register. The hop registers hang ahead of the root gate and are clocked at about 211 ps, 58 ps
before the registers' mean arrival (268.6 ps) from which the input budget counts, so the input side
of every hop loses those 58 ps and the output side gains them. A split of the same 950 ps with more
of it on the output (for example 375 and 575 ps) would move that margin to where it is spent. It
needs a new slice run and was not tried.

The ECO ran again with a setup margin of 10 ps, and that slice passes sign-off (runs/eco-7).
