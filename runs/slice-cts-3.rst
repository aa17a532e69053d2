slice-cts-3: HB hold cells and useful skew on the rank-order stage
===================================================================

Two clock-tree runs on the placement of runs/slice-place-4 (6 threads). The first (``make slice-grt``)
let hold repair use the kit's HB delay cells, which the platform's dont-use list bars with every other
``*xp*`` cell. The second, in a flow variant from the same placement, added
``slice_useful_skew.tcl`` and setup repair ahead of hold repair.

First run
---------

The trim gives the same tree as before::

    [INFO FLW-0954] clock clk at slow: 4251 registers, arrival 374.4 to 455.1 ps, mean 412.3 ps
    [INFO FLW-0954] clock clk at fast: 4251 registers, arrival 205.9 to 261.5 ps, mean 231.6 ps
    [INFO FLW-0954] clock ring_clk at slow: 230 registers, arrival 193.6 to 229.3 ps, mean 206.6 ps

With the HB cells, hold repair took the slice from -147.8 ps and a TNS of -33.0 ns to -40.2 ps and
-1.77 ns, against -111.1 ps and -20.4 ns with buffers alone (runs/slice-cts-2). Setup without repair
was -51.3 ps, TNS -12.2 ns. Global routing after the tree ended without overflow in 624 s::

    Total          2028305        881556           43.46%             0 /  0 /  0

Of the 691 failing setup endpoints, 622 end the decoder's rank-order stage (``prefix_count`` to
``window_position``, -65 ps with the platform's clock wire estimate). In the worst path the launch
register's clock arrives 75 ps after the capture register's, so most of the miss is the tree's spread
(374 to 455 ps), not the 22 logic levels. The window registers launch into the compactor with 122 ps
to spare, and the paths into ``prefix_count`` have 85 ps.

Useful skew
-----------

``slice_useful_skew.tcl`` puts one ``BUFx4_ASAP7_75t_L`` on each of the 58 leaf nets that clock the
896 window registers, between the leaf and those registers only, until their mean arrival has moved
by ``SLICE_WINDOW_SKEW`` (50 ps) less 10 ps::

    [INFO FLW-0971] useful skew stage 1: 58 buffers, window registers 32.9 ps later than before
    [INFO FLW-0971] useful skew stage 2: 58 buffers, window registers 57.1 ps later than before

Setup repair then found 15 failing endpoints (-15.4 ps) and mended them with two cell swaps
(+1.1 ps). Hold repair with the HB cells followed, then legalization.

=====================================  ===================  ===================  ===================
figure (SS setup, FF hold)             slice-cts-2          first run            useful skew
=====================================  ===================  ===================  ===================
setup WNS / TNS                        -69.6 / -9,925 ps    -51.3 / -12,235 ps   -22.1 / -130 ps
hold WNS / TNS                         -111.1 / -20,443 ps  -40.2 / -460 ps      -33.1 / -409 ps
design area (macros included)          13,568 um2           13,568 um2           13,585 um2
=====================================  ===================  ===================  ===================

The hold that remains is on the fill inputs, whose -85 ps minimum input delay the slice must carry,
and hold repair stops there (RSZ-0064) rather than break their setup (380 ps input budget). The setup
that remains after legalization is spread over a few endpoints. Both are left for the routed
database. The useful-skew variant is the one that is routed (runs/slice-route-2).
