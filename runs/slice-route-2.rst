slice-route-2: detailed routing stopped at macro pins that were off the M4 track grid
=====================================================================================

Global and detailed routing of the useful-skew variant of runs/slice-cts-3 (6 threads). Global
routing ended without overflow in 632 s::

    Total          2028305        882247           43.50%             0 /  0 /  0

The detailed router's pin access warned about every signal pin of the nine macros::

    [WARNING DRT-0418] Term g_bank\[7\].u_bank/u_ram/rd_out[0] has no pins on routing grid
    (2,002 such lines, 278 for each bank before the message limit)

Its first pass took about 30 minutes (8,028 violations at 50%, 15,290 at 70%) and then stopped on
15 nets that it could not route at all, each ending on a macro pin::

    [ERROR DRT-0255] Maze Route cannot find path of net u_front/read_data\[24\] in worker of
    routeBox ( 51870 87780 ) ( 55860 91770 ).
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[7\].u_bank/address\[3\] in worker of
    routeBox ( 131670 79800 ) ( 135660 83790 ).
    Elapsed time: 29:55.74[h:]min:sec. ... Peak memory: 20502984KB.

The nets: five of ``bank_data``, the index buffer's read data, write data and mask, a bank address
and a few buffer nets beside the macros.

Cause
-----

Every signal pin of both macro LEFs is a 24 x 24 nm square on M4 whose centre lies 12 nm above a
multiple of 48 nm in the macro's own frame. The M4 tracks run at ``y = 0.012 + k x 0.048`` um, so a
macro whose origin is a multiple of 48 nm has all its pins on tracks. The banks stood at the core's
lower edge (1.08 um) and 42 um above it (43.08 um), both 24 nm off the grid, and the index buffer at
87.08 um, 8 nm off. Every pin was therefore half a pitch or less off its track, and the router had to
reach each one from off-grid access points, which failed where the pins are densest.

Fix
---

``slice_geometry.tcl`` now puts the bank rows at the first multiple of 48 nm above the core edge
(1.104 um, then 43.104 um, since 42 um is 875 pitches) and the index buffer at the next multiple
above the strip's foot plus 2 um (87.12 um). The strip starts 24 nm higher. The same commit sizes the
slice's root clock gate up to ``ICGx4_ASAP7_75t_L`` ahead of the tree (runs/slice-cts-2 measured the
wrapper's ICGx1 at 76 ps with a 96 ps slew), and the slice is rebuilt from the floorplan
(runs/slice-route-3).
