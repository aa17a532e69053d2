eco-7: slice-route-18's ECO again, with a 10 ps setup margin
=============================================================

The ECO of runs/slice-route-18 repaired setup only up to 0 ps by its own timing, which read
+0.1 ps where sign-off read -4.1 ps on ``fill_in_data[126]`` into its hop register. The two
extractions differ by about that much, so the slice's ECO now repairs setup up to 10 ps
(``SLICE_ECO_SETUP_MARGIN``, ``4c67d7a``). It ran on a copy of slice-route-18's build folder, whose
stages up to the route were up to date at that commit, with ``make slice-final
SLICE_ECO_CORES=4`` (4 threads, because the top's ECO held the other cores).

Before it, a scratch timing run on the accepted database had shown 61.3 ps of hold slack at FF on
the failing input, of which the HB4 cell that hold repair had put there at global route gave
56.7 ps. There was room to trade hold for setup on that path.

What the repair did::

    eco: eco_hold_delay7932 (BUFx2_ASAP7_75t_R) in front of u_fill/fill_out_data[126]$_DFF_P_/D ...
         hold through it 10.7 ps, setup 130.7 ps
    eco: 70 instances added, resized or moved, 223 with their neighbours; 501 nets routed again
    eco: setup 10.4 ps, hold 7.7 ps
    eco: route left 9 violations (sessions before: none)
    eco: route left 0 violations (sessions before: 9)
    eco: setup 5.8 ps, hold 6.2 ps

The route of the changed nets read 3334, 121, 73, 27, 18, 18 and 9 violations, and the next session
1190, 32, 19 and 0. The ECO took 106 minutes.

=====================================  ==========================  ==========================
sign-off's slack and electrical        slice-route-18's ECO        eco-7
checks (acceptance step)
=====================================  ==========================  ==========================
setup, worst                           -4.1 ps                     +4.5 ps
hold, worst                            +7.5 ps                     +6.2 ps
slew pins over                         0                           0
routing violations                     0                           0
utilization                            47.9%                       47.9%
hold cells, share of area              4.38%                       4.38%
SLVT share of cells                    1.3%                        1.3%
=====================================  ==========================  ==========================

The acceptance step kept the repaired database, and the finishing stage wrote its GDS.

Sign-off
--------

``signoff run signoff/sgu_slice.toml -j 4 --record`` on this slice (29 minutes, excerpt in
runs/eco-7-signoff.txt), with no slice row left in signoff/pending::

    PASS  slack        36 of 36 items passed, 640 s
    PASS  electrical   13 of 13 items passed, 639 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1617 s
    PASS  mutants      2 of 2 items passed, 1726 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the slice's first SIGNOFF PASS. Its figures are in runs/signoff.csv, which later runs are
compared against. With the routed top of runs/top-route-19 before its ECO, ``make pd-clock-slice``
on this slice reads insertion 591.8 ps and skew 85.7 ps across the hierarchy (506.2 to 591.8 ps).
