Harris-SGU plan
===============

Harris-SGU is the sparse-weight gather unit that feeds the chip's INT8 matrix engine. A host loads an
activation tile into eight slices over the fill stream and then sends index lists, each marking the
nonzero weights of one weight row. Each slice returns the activations at those positions, eight a
cycle, so the unit delivers 64 activations a cycle at 25% weight density. It is built in ASAP7 for
1.125 GHz (888.89 ps) at SS (0.63 V, 100 C) as eight placements of one hardened slice around a top
level that holds the stream logic, the output collector and the clock H-tree.

This plan is the specification of structure, floorplan and clocking, and derives the sizes and
margins that follow from them. Ports, registers and behaviour are specified in *Harris-SGU
interface*, which wins wherever the two differ. Figures marked "estimate" rest on the cell counts
of the architecture (27,000 cells a slice, 17,000 in the top) or on the SRAMs' typical-only views.
They stand until the first synthesis and layout replace them with measured figures. The slice
outline that the first placements gave is derived under Slice outline below, and the die follows it
through the top's die script. The other derivations still show the architecture's first estimate.

Names
-----

The locked sign-off limits use these names, so they do not change.

=======================  ==========================================================================
item                     name
=======================  ==========================================================================
levels                   ``sgu_slice`` (hardened, placed eight times) and ``sgu_top``
slice instances          ``u_slice_s0`` to ``u_slice_s3`` (south row, west to east) and
                         ``u_slice_n0`` to ``u_slice_n3`` (north row, west to east)
clocks                   ``clk`` (core, 888.89 ps) and ``ring_clk`` (register ring, 10 ns, asynchronous)
resets                   ``rst_n`` and ``ring_rst_n``, both active low and synchronous
modes                    ``func`` and ``shift`` (scan shift, both clocks at 100 MHz)
bench figures            ``FIGURE activations_per_cycle N`` and ``FIGURE latency_cycles N``
sizing parameter         ``DECODE_WINDOW`` (positions per decoder cycle, default 64)
=======================  ==========================================================================

Data flow
---------

The top's index distributor holds one 256-bit beat register per slice, loaded straight from the pins
by ``idx_tdest``. Each beat register sends its four words to its slice, one a cycle, over a
single-cycle path of up to about 450 um. The fill sequencer counts tile addresses, applies the fence
between tiles and lists, and drives the two fill chains, which run slice to slice from west to east
along each row. The ring controller sits beside them at the west end of the spine. The output
collector at the east end keeps an eight-entry FIFO per link, and its head registers drive the east
pins. The collector flags each list end for the fence, and the flags cross the spine, some 600 um,
into a register of their own at the fill sequencer before they reach its counts. That register costs
the fence a cycle but adds none to the data path.

Inside the slice an index word goes through the pipeline below. Cycle 0 is the cycle in which the
word is on the slice's ``idx_*`` pins, and the slice is idle.

=====  ==================  ===================================================================
cycle  unit                work
=====  ==================  ===================================================================
1      index port          word registered, ahead of the root clock gate
2      decoder             selected slots counted and listed per half group, run-length pairs
3      decoder             counts ahead of each group, whole group lists, run-length offsets
4      decoder             slots in rank order as 8-bit offsets from the window base (up to 239)
5      decoder             window base added to every rank
6      compactor           the first eight nonzeros of the held tail and the window
7      bank select         merge, grant one word per bank, replay the rest, drive the bank pins
8      banks               read data from the eight macros
9      channel select      byte select at each bank, 4:1 bank select in each channel, registered
10     crossbar            2:1 between the two channels, registered
11     packer              lane valids and last, written into the output FIFO
12     activation port     word on ``act_*`` from the port register
=====  ==================  ===================================================================

On an idle slice the decoder takes the word straight from the index port register. Every word is
written into the index buffer at the edge that ends cycle 1, and one that the decoder takes straight from the port moves the read
pointer past it, so its half's credit returns as for any other word. A word that arrives behind
others is read from the index buffer later
with its data 218 ps after the edge (typical view), and waits in a three-entry queue ahead of the
decoder. The bank macros take a cycle of their own (cycle 8) in the same way as the index buffer
does. A skid register ahead of the bank select keeps its stall off the long enable nets upstream,
and an unstalled group passes it without a cycle of delay. The replay loop (pending mask, grants,
pending mask) closes inside cycle 7 and is never pipelined, because the grants drive the bank pins
directly.

Latency
~~~~~~~

Latency is counted per activation on an idle unit without conflicts, and the worst word of a beat
binds. A single-beat list closes its only group when word 3 arrives, so each word position of such
a beat sees the latency of word 3.

==================================  =====  =====
step                                top    slice
==================================  =====  =====
beat register at the west pins      1
serialization to word 3             3
slice pipeline                      12     12
collector FIFO head                 1
total                               17     12
limit                               17     12
==================================  =====  =====

Both levels are at their limits since the decoder took a fourth stage after the freeze (RTL freeze
below), so no other stage can be added inside the latency path. A pipeline station on the spine
would cost a cycle each way, so the spine has none and the long paths are closed as single-cycle
paths.

Floorplan
---------

The die is a 2:1 rectangle. Four slices stand in each row, the south row in R0 and the north row in
MX, so that both interface edges face the central spine. Index, fill, ring, clocks, resets and scan
enter on the west edge. The gathered data leaves on the east edge to the abutted matrix engine.

::

      west                                                            east
      +---------+   +---------+   +---------+   +---------+
      |  n0     |   |  n1     |   |  n2     |   |  n3     |   north row (MX)
      +---------+   +---------+   +---------+   +---------+
   >  distributor, fill, ring       spine        collector   >  act_*
      +---------+   +---------+   +---------+   +---------+
      |  s0     |   |  s1     |   |  s2     |   |  s3     |   south row (R0)
      +---------+   +---------+   +---------+   +---------+

The slices route M1 to M5. The top routes to M7 and keeps M6 and M7 over the slices for the H-tree
and the spine's long buses. M8 and M9 carry the power mesh.

Die outline
~~~~~~~~~~~

With slices w wide and h tall, channels c between slices, a spine s, side margins mx and margins my
on the north and south edges, the die is W = 4w + 3c + 2mx wide and H = 2h + s + 2my tall. W = 2H
gives

   w = h + (2s + 4my - 3c - 2mx) / 4.

With no margins, s = 24 um and c = 12 um this is w = h + 3 um. The floorplan uses side margins of
10.8 um for the west and east pins and their escape routes, 5.4 um on the north and south edges and
channels of 11.88 um. Since 2mx = 4my the margins cancel, and w = h + 3.09 um. The top's die script
computes the die from the slice abstract by the same relation. It rounds H up to whole rows and
makes W = 2H, so the die comes out up to a row pitch wider than 4w + 3c + 2mx (0.324 um for the
slice of Slice outline), and the rows are centred, so each side margin takes half of it.

At the first estimate the slice is h = 84 + 2 + 33.6 + 2 = 121.6 um tall (two banks, a halo, the
index buffer upright in the north strip and a halo) and w = 125 um wide. The die is then about 557
by 279 um (0.156 mm2), with a spine of about 24 um. Without margins it would be 536 by 268 um.

Pins
~~~~

The west edge carries 658 signal pins: ``idx_*`` (263), ``fill_*`` (139), the ring (98), clocks and
resets (4) and scan (154). The east edge carries 600 (``act_valid``, ``act_ready`` and 584 bits of
``act_data``). On M6 at every other track (0.128 um) the west pins need about 84 um of edge and the
east pins about 77 um, so both groups sit around the spine, close to the distributor and the
collector, and the 306 um edges leave room for M4 pins in the margins as well.

Slice outline
~~~~~~~~~~~~~

The slice outline is set from 48% utilization, which is standard-cell area over the core area
outside the macros. Standard-cell area counts every cell that the flow places for the logic, clock
tree and hold buffers included, and leaves out tap, fill and decap cells, which only take up room
that placement and routing leave free.

The outline was first frozen from the first synthesis (58,127 cells and 6,537 um2, mostly the
decoder's rank-order stage), which held 7,686 um2 routed and gave a slice of 151.794 x 148.77 um. The
four-stage decoder and the compactor's slot copies that followed the freeze (RTL freeze below) took
the slice to 5,886 um2 routed, 36.7% of that outline, and the placed slice read 34.1% with its west
channel at 32.5% (``make slice-check-floorplan``). So the outline is derived again from the routed
cells of runs/slice-route-12:

================================================  ===========
item                                              um2
================================================  ===========
cells at placement                                5,469
clock tree, hold buffers and repair after it       417
cells to hold at 48%                              5,886
free core needed                                  12,263
eight banks and the index buffer                  5,899
core                                              18,162
================================================  ===========

With w = h + 3 um on the site and row grid the core is 136.404 x 133.38 um, 47.9% for the routed
cells, and four rows of margin give a slice of 138.564 x 135.54 um (18,781 um2, against 22,583 um2
for the frozen outline). The top's die script then gives a die of 611.82 x 305.91 um (187,160 um2,
against 220,940 um2) with 11.88 um channels and a spine of 24.03 um.

The placed slice holds 5,484 um2 of cells, 44.6% of the 12,295 um2 outside the macros (``make
slice-check-floorplan`` on the placement of runs/slice-route-15). The floorplan check in CI reads the
placed slice and holds it within 5 points of 48%, since the tree and the hold buffers come later.
``make check-utilization`` reads the routed slice against 48%.

The strip above the banks shrinks with the outline, and the index buffer still takes 37.6 um of it
with its keep-outs, which leaves 9.3 um above it. The 192 fill and ring pins on each side therefore
take every M4 track between the buffer's keep-out and the top row, instead of every other track.
Left to hold repair, the chain inputs' hold delay cells (Neighbour hold) stood at the pins and packed
a corner of about 20 x 9 um above the buffer, where the global route kept 727 gcells of overflow
(runs/slice-route-13). A column of cells between the buffer and the core's edge only moved that
crowding to the band above the buffer (runs/slice-route-14). So two ``HB4xp67`` cells go onto each
chain input before global placement, where the placer places them with the logic, and afterwards
they move onto the cell they feed, so that the long wire from the pin is driven by the port buffer
and repair can buffer it (runs/slice-route-17). Left where the placer put them, with their nets
held, they drove long wires themselves (runs/slice-route-15).

Regions
~~~~~~~

The banks stand in four columns of two (84.1 um tall, with two M4 pitches between the banks), paired so that their pin edges (M4, the left
edge of the LEF) face two vertical logic channels. Nothing horizontal crosses the banks (M1 to M4 are
blocked over them), so east-west nets use the north strip. The index buffer stays upright, because
its M4 supply stripes must cross the slice's M5 straps, and stands at the foot of the strip against
the west edge of the core, with its pins facing east. In the middle of the strip above the west
channel it stood inside the decoder, which the placer spread on both sides of it, and the read data
of the west half then had to pass the buffer where M2 and M4 are blocked (runs/slice-route-6). The
chain pins on the west edge are packed on every M4 track, so the lowest of them stays above the
buffer's keep-out.

The east channel is 17.1 um wide, which the four banks' pins need, and the west channel takes the
remaining 52.42 um. A first placement held the decoder's rank-order stage in the west channel by a
placement region. Its inputs and its 896 result registers sit in the strip, so every one of its nets
crossed the channel's mouth, and timing before repair was -618 ps against -169 ps with the placer
free. The placer is therefore left free, and it fills every region to about the slice's figure
(placement of runs/slice-route-15, ``make slice-check-floorplan``; slice-route-17 reads within 0.3 points):

=============  ================================  ==========
region         free area (keep-outs removed)      placed
=============  ================================  ==========
west channel   4,056 um2                          47.3%
east channel   1,086 um2                          43.8%
north strip    6,171 um2                          50.0%
=============  ================================  ==========

The utilization script reports each region beside the slice's figure, for information (``make
check-utilization``).

The placer sees the banks only as fixed cells and not as routing blockages. Left free, it drew the
crossbar, part of the bank select and a few of channel 0's cells into the east channel, halfway
between the two channels, and every net from the west channel to them crossed columns 1 and 2 at
bank height, where M2 and M4 are blocked. Global routing then overflowed in 1,629 gcells, all of
them in the bank band (runs/slice-route-1). So global placement runs with a fence over the east
channel that holds channel 1 and the wrappers of banks 4 to 7 and keeps every other cell out. It
fills about a third of the channel's free area. Kept out of the east channel, a third of the
crossbar then went to the foot of the west channel, so channel 1's 64 data nets crossed columns 1
and 2 at bank height: 504 of the 715 overflowed edges of runs/slice-route-6. A second fence holds
the crossbar in a 6 um band at the foot of the strip over columns 1 and 2, between the two
channels' mouths. The placer keeps every other cell out of a fence, so the band is only as deep as
the crossbar needs. Both fences are removed before legalization,
so that the repair buffers can still go anywhere.

Each macro pin is a 24 nm square on M4 at the macro's edge, inside the macro's own M4 obstruction.
The router reaches it along its M4 track and through a via from an M3 track, so every macro stands
where an M4 track runs through its pins (bank rows and the buffer at multiples of 48 nm in y,
runs/slice-route-2) and an M3 track crosses them in x. Where none crossed, at the east bank column
and the index buffer, the first detailed pass stopped on 15 of their nets (runs/slice-route-4). The
geometry script moves such a macro by less than a track pitch and stops if any pin is left without
a track.

Clocking
--------

``clk`` enters on M6 at the west end of the spine's centre line and runs along the spine to the
root of an H-tree. From the root, M6 runs east and west to the quarter points (midway between the
pins of columns 0 and 1, and of columns 2 and 3), M7 north and south to the two rows' pin lines, and
M6 east and west to the slices' ``clk`` pins. Each slice has its pin at the same local place on M5,
so the tree is symmetric about its root. A Tcl script places the buffers at the branch points from
the slice instances' positions and fixes them. At the end of the clock tree stage a second script
routes the H-tree alone on M6 and M7, before any other net, with wires of 0.16 um and the 0.072 um
spacing that the kit's spacing table asks beside a wire that wide. Twice the minimum width (0.064 um)
is not in the M6 and M7 width table, whose next width is 0.16 um (runs/htree-route-1). These wires
fix the global route of the H-tree. The detailed router reads an existing wire at its layer's default
width, so the detailed route of the whole top lays the H-tree again inside its guides, with the same
rule (runs/top-grt-16).

The top's own registers stand at both ends of the spine: the distributor, the fill sequencer and
the ring controller in the west, the output collector in the east. A branch buffer next to the
H-tree's centre drives one fixed buffer for each end over a wide wire, which the H-tree route
takes with its own nets. Before the tree step each end buffer moves to the middle of the registers
that it drives, the tree builder grows a tree under each, and each is balanced on its own to the
slices' mean register arrival. With a single branch at the centre, one stage of the builder's tree
carried 203 ps along the collector, which was then clocked up to 300 ps after the slices that feed
it (runs/top-route-3). Under a list of nets the builder does not balance gated subtrees against free
ones, and below each end buffer the free registers came 90 to 185 ps before those behind the spare
words' clock gates. Before the balance, each subtree on the end buffer's own net gets BUFx2 stages in
front of it until its registers' mean is within 10 ps of the latest subtree's (five stages at each end,
runs/top-route-5). ``ring_clk`` has a trunk of the same shape, built by
``top_ring_trunk.tcl`` from fixed buffers before global placement, because the stock tree builder
left its eight slice pins 225.5 ps apart. With the trunk they lie within 1.0 ps, and the top's ring
registers hang off a branch at the trunk's root (runs/top-cts-3).

The end buffers are balanced to the slices' mean register arrival as the slice's routed timing view
gives it, and the top's registers must lie within 30 ps of that mean. In runs/top-route-15 they aimed
at the placed slice view's 386.9 ps while the routed slice clocked its registers 416 ps after its pin,
so the top's registers came about 37 ps before the slices'. The trunk and H-tree take 300 to 313 ps
to the slice pins, close to what about 670 um of repeated wire allows. Their row buffers stand in the
spine, so each row's M7 drop to its slices is driven from there without a buffer of its own.

The output collector is placed in a fence over the east end of the spine during global placement.
Left free, the placer spread each link's FIFO next to its slice, and link 0's head registers stood
500 um from the east pins with the 320 ps output budget (-319.5 ps, runs/top-cts-2).

With the pin on the slice's vertical centre line and the 138.564 um slices of Slice outline, the
segments are about 306 um of trunk, 150 um from the root to each quarter point, up to 30 um north or
south (with the pin in the strip) and 75 um to each pin, so about 560 um from the west pin to a slice
pin, against about 610 um on the first outline, where the tree measured 300 to 313 ps.

Slice clock tree
~~~~~~~~~~~~~~~~

Each slice gates its clock once. The root gate and every group gate take ``clk`` straight from the
slice's pin, and no clock path passes two gates. A group gate's enable is the AND of the root enable
register (``clock_enable``) and the group's own condition, so a group is clocked only while the slice
is awake, exactly as when its gate hung below the root gate. Every enable also holds the slice's
reset register, so a synchronous reset reaches every flop behind a gate. ``test_mode`` drives the
test-enable pin of every clock gate of both levels, on both clocks, so every chain shifts. The gates
whose enables come from registers stand in a cluster within a few micrometres of the ``clk`` pin and
each drives its own tree, so an idle slice toggles only the short net from the pin to the gates and
the tree of its ungated registers.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - gate
     - registers
     - enable
   * - ``u_root_gate``
     - 2,998 and 9 SRAMs
     - ``clock_enable``
   * - output FIFO entries (5)
     - 73 each
     - ``clock_enable`` and a write to that entry or the reset
   * - fill write
     - 136
     - ``clock_enable`` and a fill beat for this slice or the reset
   * - channel data (2), crossbar, packer
     - 64 to 66 each
     - ``clock_enable`` and a lane selected or the reset
   * - counters (3)
     - 32 each
     - ``clock_enable`` and the counted event or the reset
   * - activation port
     - 73
     - a word moved to the port or the reset
   * - index port, fill hop
     - 66, 141
     - a valid word at the pins or the reset (these wake the slice, so they do not wait for
       ``clock_enable``)
   * - none (port valid, credit and reset registers, ``clock_enable``)
     - about 110
     - always clocked

Register counts are from the routed slice of runs/slice-route-11. The index port and fill hop gates
take their enables from input pins, and so, through the ports' ``rst_n`` term, do the activation port's
gate and two of the counters' gates. The pins' budgets leave too little time to reach a gate clocked
at the pin (the index valid arrives 550 ps after the register mean, about 790 ps after the pin's edge,
and a gate at the pin samples about 860 ps after it). These gates therefore stay by their ports,
part way down the ungated tree, where their clock arrives about 150 ps after the pin's edge and the
enable has at least 200 ps from the port. The flow finds these gates by tracing each enable back to
the pins. The fill hop gate's enable branches off ahead of the fill
inputs' hold delay. ``ring_clk`` keeps its three gates
in the ring node, with about 100 ungated registers, on a tree of its own.

The tree below each gate is built by the tree builder from SLVT buffers (``BUFx8`` to ``BUFx16f``) with
the clock wire estimated on M5. The SRAM clock pins are taken off the root gate's net before the tree is
built and hung on the register tree afterwards, so the builder does not grow a separate macro tree and
delay the registers to match it. The builder pads the small gated trees and the ungated registers with
delay buffers to the root gate's tree, and ``slice_clock_balance.tcl`` trims those chains to the mean
of the registers that no chain feeds. The ungated port registers thus sit on the same mean as the rest,
which the port budgets and the port skew check need.

A trial of the builder alone on the placed slice of runs/slice-route-11 (runs/slice-cts-4, placement
parasitics, SS) gives the figures behind the budget below. With LVT buffers and the root gate in the
middle of the slice, as built, its registers were clocked at a mean of 384.8 ps. SLVT buffers took
that to 295.6 ps, and with the root gate moved to the pin and the SRAMs off its net to 292.9 ps, of
which 46 ps are two buffers from the pin to the gate and 47 ps the split between the root gate's
registers and the group gates that still hung below it. Both go with the one-level structure.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======  ===========================================
at SS                                          budget  made of
=============================================  ======  ===========================================
west pin to slice ``clk`` pin                  313     trunk and H-tree, routed (runs/top-route-15)
slice ``clk`` pin to gate clock pin            15      the gate cluster at the pin
gate, clock to gated clock                     35      ``ICGx4`` in SLVT (runs/slice-cts-4)
gate to register, mean                         190     four or five buffer levels
slice ``clk`` pin to register, mean            240     the architecture allows about 255
slice registers about their mean               +-25    all gates and the ungated registers
latest register                                578     313 + 240 + 25
insertion delay limit                          595     the specification's limit
top's own registers                            +-30    about the slices' mean register arrival
skew over the registers of both levels         100     the specification's limit
=============================================  ======  ===========================================

The skew counts every register of both levels. The slices' pins lie within 13 ps of one another
(runs/top-route-15), the slice's registers span 50 ps, and the top's registers lie within 30 ps of
the slices' mean, so the earliest and latest registers of the unit are at most about 13 + 25 + 30
= 68 ps apart, within 100 ps.

Insertion delay and skew are nominal figures, read with the derates off. The 5% OCV derate is a
margin of the timing checks and is already in every setup and hold figure, the neighbour-hold budget
included, so derating the latencies as well would count it twice. With the late derate on the whole
path the latest register would come at about 607 ps.

The first pass spent about 130 ps on two gates in series, five to six buffer levels, delay chains for
the gated groups and about 57 ps of useful skew on the decoder's window registers (the slice's
registers 371 to 489 ps behind its pin, runs/slice-route-11). The rank-order stage that needed the
skew is now split in the RTL, and no register is clocked late on purpose.

On the finished levels (runs/top-route-19 with the slice of runs/eco-7, routed and extracted, SS) the
eight slice pins lie within 7.4 ps (282.9 to 290.3 ps), each slice clocks its registers 225 to 297 ps
behind its pin with a mean of about 249 ps, and the top's registers have a mean of 539.8 ps. The
latest register is the top's reset synchronizer at 591.8 ps, and the skew over all 44,631 registers
is 83.7 ps.

Enable timing and hold into the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates are clocked about 225 ps before the registers that compute their conditions, so an enable
path has 888.89 - 225 - 27 ps of uncertainty, less the gate's setup of about 20 ps, or about 615 ps.
The group conditions are one or two gates deep after their registers, and the AND with
``clock_enable`` adds one. ``clock_enable`` itself is an ungated register at the register mean. Hold
into a gate is relaxed by the same 225 ps.

Port budgets across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets at both levels count from the mean clock arrival at the registers, not from the edge at
the ``clk`` pin. Counted from the pin, an output with a 320 ps budget must reach the pin 569 ps after
the edge, but it leaves a register clocked 570 ps after the edge, and an input with a minimum delay
of zero would need 570 ps of hold delay. A register-to-register path across the boundary has 888.89 - 27 = 862 ps.
Where the two clock paths split at the root, 5% OCV on the insertion delay costs another 57 ps, and
two slice pins may differ by 20 ps. One set of slice budgets holds in all eight placements.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - slice ports
     - budget
     - reasoning
   * - ``idx_*`` and ``rst_n`` (in), ``idx_credit`` (out)
     - 550 ps
     - beat register clock-to-output about 50 ps, 450 um of repeated M6 about 250 ps and OCV 57 ps make about 360 ps on the top's side, and 312 ps are left in the slice
   * - ``act_*`` (out), ``act_credit`` (in)
     - 550 ps
     - 500 um to the collector about 280 ps, FIFO entry select and setup about 70 ps and OCV make about 410 ps
   * - ``fill_in_*`` (in)
     - 385 ps
     - 297 ps in the sending slice, 5 ps across the channel, 20 ps of pin skew, 57 ps of OCV and the 6 ps that the hop keeps
   * - ``fill_out_*`` (out)
     - 565 ps
     - the receiving slice's 477 ps, the channel, skew, OCV and the 6 ps kept
   * - ``fill_in_*`` and ``ring_in_*`` (minimum)
     - -85 ps
     - neighbour hold, below
   * - ``ring_*``, scan
     - 5 ns
     - half the 10 ns period to each side

The slice's constraints carry these figures. The two fill budgets leave the sending slice 297 ps and
the receiving slice 477 ps of the 862 ps, so a hop at both limits takes 297 + 5 + 20 + 57 + 477 = 856 ps
and keeps 6 ps.

Neighbour hold
~~~~~~~~~~~~~~

The fill and ring chains hop from one slice's output register to the next slice's input register
across a channel of at most 12 um, and from the top's fill sequencer and ring controller into
``s0`` and ``n0``. Between ``s1`` and ``s2`` (and ``n1`` and ``n2``) the tree splits at the root.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - hold budget between neighbours at SS
     - ps
   * - 5% OCV, early on the launch side and late on the capture side, on 570 ps (0.05 x 570 x 2)
     - 57
   * - hold uncertainty
     - 8
   * - nominal skew between two slice ``clk`` pins
     - 20
   * - total
     - 85

The budget takes OCV on the whole insertion delay. The trunk from the west pin to the root is common
to all pairs and the timer credits it back, so the true figure is lower, and the top's branch
leaves at the root to keep that credit for the top-to-slice hops as well. We keep the 85 ps until the
first tree gives the real figure.

The slice carries the hold delay on its ``fill_in_*`` and ``ring_in_*`` paths (a minimum input
delay of -85 ps), so one budget holds in all eight placements and the top adds no buffers in the
channels. Since the same -85 ps stands at both corners while the cells are about twice as fast at FF,
the FF corner sizes the delay. One ``HB4xp67`` gives about 93 ps at SS and 44 ps at FF (RVT Liberty,
1.4 fF), so each of the 192 chain inputs (143 fill, 49 ring) needs about two, some 39 um2 or 0.7%
of the slice's 5,886 um2 of cells, against a limit of 10% for all hold buffers.

The 20 ps in the budget is the skew between two slice pins. The hops from the top's fill sequencer and
ring controller into ``s0`` and ``n0`` also see the top's registers up to 30 ps from the slices' mean
and the slice's hop register up to 25 ps from its own, so the budget does not cover them by itself.
The top times those hops against the slice's timing view, whose hold arcs on ``fill_in_*`` and
``ring_in_*`` carry the slice's fixed delay, and repairs any miss on its own side. Flat timing checks
every hop at both corners (runs/flat-timing-3: top to ``n0`` held with 62.6 ps to spare at FF on
``clk``, 82.6 ps on ``ring_clk``).

Latency and flow control
------------------------

Index stream rate
~~~~~~~~~~~~~~~~~

At 25% density a 64-bit bitmap word selects 16 activations, so each activation costs 4 index
bits, and 64 activations a cycle need exactly the 256 bits of the stream. A run-length code of 4
bits also selects one activation, but gaps of 15 or more need padding codes. At 25% a gap reaches
15 with probability 0.75^15 = 1.3%, so run-length lists need 1.35% more codes and reach about 63.1
activations a cycle. The stream has no margin at 25%, so the ``workload`` run that measures 64 uses
bitmap words with 16 nonzeros each and lists of whole beats. Such words are also free of bank
conflicts, since each group of eight stays inside one aligned window of 64 positions, in which each
bank holds a single word.

A beat occupies its slice's 64-bit port for four cycles, so a slice takes at most one beat every four
cycles. With round-robin beats each slice gets one every eight cycles, which it consumes at 25%
density in eight cycles. A host that sends each list as one contiguous packet gets a beat every four
cycles, which is a quarter of the rate.

Index buffer and its credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The index buffer holds 128 words in two halves of 64. The slice returns a credit each time its read
side leaves a half, so the distributor starts with 128 words of credit and regains 64 at a time.
When a credit is in flight the slice still holds the other half, which lasts at least 64 cycles at
one word a cycle against a return path of a few cycles. ``idx_tready`` is registered and cannot look
at ``idx_tdest``, so it drops while any slice has fewer than four free words. The depth beyond one
half absorbs the difference between a slice's use and its even share of the stream. At exactly 25%
that difference has no drift to drain it, which is a further reason for the even workload above.

Collector FIFO and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice sends a link word only with a credit, and the collector returns one for each word it pops.

=====  ====================================================================
cycle  step
=====  ====================================================================
c      word in the slice's activation port register, on ``act_*``
c+1    word at the head of the collector FIFO and on the east pins, popped
c+2    the collector's credit register drives ``act_credit``
c+3    the slice's ``act_credit`` port register
c+4    the credit counter holds the credit, and the next word is chosen
c+5    the next word on ``act_*``
=====  ====================================================================

A credit therefore comes back every five cycles, and a link needs five credits to send a word every
cycle. The eight-entry FIFO gives eight, which leaves three for short gaps in ``act_ready`` before
the slice has to stop. When ``act_ready`` stays low the FIFO fills and the slice stops without losing
a word. There are no spine stations, since each would add two cycles to the loop.

DECODE_WINDOW
-------------

``DECODE_WINDOW`` sets how many positions the decoder hands the compactor each cycle. At 64 a bitmap
word is decoded in one cycle. At 32 it takes two. The sixteen codes of a run-length word fit one
window in both. The compactor holds up to eight positions over to the next window and sends a group
only once a ninth position or the list's end is known (design review M2), so a window that does not bring the held tail up to eight
costs a cycle without output.

A cycle count of the compactor alone on random bitmaps (endless lists, no conflicts) gives these
rates per slice, by window and density:

=========  =====  =====  ======  =====  =====
window     6.25%  12.5%  18.75%  25%    50%
=========  =====  =====  ======  =====  =====
64         4.0    7.1    7.9     8.0    8.0
32         2.0    4.0    5.8     7.1    8.0
=========  =====  =====  ======  =====  =====

At 64 a slice reaches eight a cycle from about 20% density, and below that it is held to 64
positions a cycle. At 32 the slice misses eight a cycle at 25% as well (7.1 on random bitmaps and
6.7 on words of exactly 16 nonzeros), so 32 does not meet the throughput target and is only a
fallback for size. It misses the latency limits as well (``t+13`` at the slice for a bitmap word,
``t+12`` for a run-length word), because a bitmap word takes two decode cycles. Above 64 nothing is
gained, because the index buffer and the index port deliver one 64-bit word a cycle. The RTL accepts
64 and 32.

The sign-off bench cannot set a parameter, so ``make bench-window32`` builds the slice bench on a
copy of the RTL whose default window is 32 and runs it in CI. It leaves out the workload run and the
cases' latency check, since those judge the latency and throughput limits that 32 misses, and keeps
every other run and every data check.

The decoder and compactor grow roughly with the number of positions they select from (the window
and the held tail). The first synthesis (run slice-place-1 in ``runs/``) gave 58,127 slice cells
at 64 and 41,797 at 32. We keep 64, because 32 misses the throughput target. The slice is therefore
about twice the architecture's estimate of 27,000 cells, most of it in the decoder's rank-order
stage (19,162 cells) and the compactor (11,982).

Resets
------

Both resets are synchronous. ``rst_n`` goes into one register only, the first stage of its
synchronizer, which stands at the west pin. From the synchronizer the core reset spreads through a
small tree of registers, each of which drives the loads of one region, so that the only reset wires
that cross the spine run from one register to the next. A slice's own reset register and the top's
core stages sit at the same depth, so both levels enter and leave reset in the same cycle, and the
port stages close the stream readies and the links one cycle before the logic behind them, as the
slice's ports close on its ``rst_n`` pin.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - stage
     - register
     - drives
   * - 1, 2
     - synchronizer (``u_reset_control``)
     - the stage 3 registers
   * - 3
     - one per slice column (``u_reset_control``, ``g_column``)
     - the ``rst_n`` pins of the column's south and north slice, which face each other across the
       spine
   * - 3
     - west port stage (``u_reset_control``)
     - ``idx_tready``, ``fill_tready`` and the west core stage
   * - 3
     - collector port stage (``u_output_collector``)
     - the link valid registers and the collector core stage
   * - 4
     - west core stage (``u_reset_control``)
     - the distributor, the fill sequencer and the ring controller's ``clk`` side
   * - 4
     - collector core stage (``u_output_collector``)
     - the link FIFOs and the list ends
   * - 4
     - each slice's own reset register
     - the slice's logic

The collector builds its two stages inside its own fence and on the east clock branch, so its reset
loads hang off a register beside them. Before the tree one register at the west end drove them 300
to 570 um away and missed setup by 81.3 ps, and the ``rst_n`` input fed several registers through
hold buffers and missed by 140.3 ps, both in the sign-off run of runs/top-route-15.

The minimum length must cover the path to the last register that takes the reset, and what that
register needs once the reset is there:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - part
     - cycles
   * - synchronizer
     - 2
   * - spine stage (column registers and port stages)
     - 1
   * - core stage of the top, or in step with it the slice's own reset register
     - 1
   * - slice root gate: its enable register takes the slice's ``rst_n`` pin at stage 3, so the gate
       passes the stage 4 edge
     - 0
   * - group gates: their enables hold the root enable register and the slice's reset, and stand
       beside the root gate on ``clk``
     - 0
   * - deepest pipeline: every stage of both levels clears its valid bits on the reset itself (or,
       at the slice's ports, on its ``rst_n`` pin), so no stage waits for the one ahead to drain
     - 0

Four cycles therefore reach every register with its gates open, and a reset held that long leaves
no control output unknown at the release. *Harris-SGU interface* (Resets) specifies a longer
minimum, so that a further stage, such as a station halfway along the spine or a reset stage in the
slice, can be added without a change at the pins.

``ring_rst_n`` closes the controller's ring ports straight from the pin, so ``ring_out_valid`` is 0
from the cycle after it is sampled low. It reaches the controller's logic through a two-flop
synchronizer, and the slices' ring nodes leave reset in the same cycle as the controller (design
review M3). A message taken in the fourth ``ring_clk`` cycle after the release needs at least two
cycles to pass the controller, so it cannot reach ``s0`` before ``s0`` leaves reset. The specification's minimum covers the two-cycle spread with margin. The
ring's enable bit crosses into ``clk`` through a two-flop synchronizer and only stops the streams,
so a ring reset alone never stops the core clock.

Clock gating and idle power
---------------------------

Idle power (unit enabled, no streams) must be at most 15% of the sustained workload's standard-cell
power, both at the typical corner. Each slice has a root clock gate whose enable is registered in
the ``clk`` domain and is the OR of a valid index or fill word, pending work and the slice's reset.
Register groups have gates of their own beside it on ``clk``, and each group's enable includes the
root enable (Slice clock tree, above). ``test_mode`` goes straight to the test-enable pin
of each gate and not through the enable register, so scan data in that register cannot switch a
gate during shift.

In idle these stay clocked:

* the trunk and H-tree, up to the gates at each slice's pin,
* in each slice the ungated registers (port valid, credit, reset and enable registers, and the core
  side of the counter snapshot, which must answer a ring request while the slice sleeps), and the
  clock pins of the gates,
* in the top the synchronizers, credit counters and ready registers.

The top's beat registers (about 2,100 flops) and collector FIFOs (4,672 flops) sit behind gates that
open only on a write (their valid bits and the links' head registers, which take the reset, are not
among them), because together they are 14% of the unit's flops and would take about half
the idle budget alone. With those gated, about 3,000 of some 48,000 flops stay clocked (6%, an
estimate). Leakage at the typical corner adds to the idle figure, so SLVT cells, limited to 32% of
the cells, go only where timing needs them. The idle power script compares the ``idle`` run with the
``workload`` run.

Power grid and IR drop
----------------------

The static IR-drop limit of 3% per rail covers both levels, whose drops add. It is split as 2.25% in
the top, from the source points to the slices' M5 pins, and 0.75% in the slice, from its pins to the
cells. At 0.7 V (typical) that is 15.75 mV and 5.25 mV. The top carries the whole unit's current over
the mesh and through the via stacks, while a slice carries only its own over short distances.

The slice's grid is M1 and M2 rails with M5 straps over the whole slice, macros included, and its
power pins are the M5 straps. The top's M8 and M9 mesh reaches those straps through via stacks.
The straps stand in pairs of a VSS and a VDD strap, 0.12 um wide and 0.072 um apart, one pair every
5.4 um with the first strap centred 0.3 um into the core. Every signal pin keeps at least 0.072 um
from a pair, the kit's M5 spacing beside a wire that wide. A pin in line with a strap cuts the strap
short, and the router then reaches the pin right at the strap's end (runs/eco-4). The access via and
the wire down the pin's track are no wider than the pin, so the same gap holds for them.

The SRAMs count 3 mW per bank and 2 mW per index buffer, 26 mW a slice and 208 mW for the unit. With
about 30 mW of cells a slice and 40 mW in the top (estimate) the unit draws about 0.5 W, or 3.8 A/mm2
at 0.7 V over the die of Slice outline (4.3 A/mm2 inside a slice). The figures below take 4.6 A/mm2,
the first estimate's, which leaves some margin. Each rail has an M9 strap through each column of its bumps. A strap between two bumps p
apart serves p x p of the die and, fed at both ends, drops J r p^3 / 8 at its middle. For a 1.6 um
strap (r about 0.22 ohm/um) that is 8 mV (1.1%) at p = 40 um and 16 mV (2.2%) at 50 um. The M8
straps between the M9 straps add about 0.3% at 40 um. A bump pitch of 40 um for each rail, with the
ground bumps offset by half a pitch, leaves room in the 2.25% for the via stacks. The drop analysis
uses these points as sources. The figure rests on the SRAMs' typical power and on the cell estimate,
so it is re-derived from the first power run.

Scan
----

Flops are swapped to ``SDFH`` scan flops by script and every reset is synchronous, because no ASAP7
scan flop has an asynchronous reset. ``SDFH`` has only QN, so the chains invert at each stage. Each
chain holds at most 800 flops on one clock, and the scan pins connect straight to the first and last
flop of a chain.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level
     - chains
     - capacity against the estimate
   * - slice
     - 8 (7 on ``clk``, 1 on ``ring_clk``)
     - 5,600 ``clk`` flops
   * - top
     - 12 (11 on ``clk``, 1 on ``ring_clk``)
     - 8,800 ``clk`` flops against about 8,000 (beat registers, collector FIFOs, input registers)
   * - unit
     - 76 in, 76 out
     - the longest chain loads in 8 us at 100 MHz

The top keeps 10% of headroom at the first estimate. If its synthesis needs a twelfth ``clk`` chain,
the scan ports grow and *Harris-SGU interface* (Ports) changes with them.

Checks
------

The CI floorplan and scan check (``scripts/check_floorplan``) holds the placed slice and the flow's
settings to utilization, keep-outs, pin sides, macro orientation, chains and routing layers. The
project's scripts measure what sign-off does not: utilization per region, channel widths, the
layers of the H-tree and the ``ring_clk`` trunk, insertion delay and skew across the hierarchy,
hold-buffer share, SLVT share, idle power, flat timing at both corners with hold between each pair
of neighbours, the scan shift simulation through each chain, and a four-state reset simulation.
The five-cycle exception on the top's ``clk`` scan ports rests on the top bench's ``scan_in``
playback, which can only fail where ``scan_in`` reaches scan flops, so the bench's ``core_reset``
run also goes on the routed netlists of both levels. *Harris-SGU design review* lists each finding with
the run that covers it.

Both trunks must lie on M6 and M7 but for the via stacks at their pins. Below M6 a stack may hold
wire within 0.315 um of its pin's cell, which is one trunk pitch (the 0.16 um wire and the kit's
0.072 um spacing beside it) and the 0.083 um that an M5 landing needs for the minimum area, and at
most one path across that box (its half-perimeter).

RTL freeze
----------

The RTL is frozen from commit ``9d66f6a`` on, the last RTL change being the reset of the link words'
lane valids and last, which the four-state reset simulation called for. The outlines frozen then were the
slice at 151.794 x 148.77 um (core 149.634 x 146.61 um) and the die at 664.74 x 332.37 um, derived
from 48% utilization of the first synthesis. The changes below left that slice at 36.7%, so the
outlines were derived again under Slice outline, at 138.564 x 135.54 um and 611.82 x 305.91 um, both
within the frozen areas. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it in ``runs/``.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``7bcad51``
     - top only: the links cleared from a registered copy of ``rst_n`` (``act_valid`` falls one cycle
       later), and the cones from the stream pins to the fence counters, the release count and the
       beat and spare gate enables made shallow without changing the cycle behaviour
     - runs/top-route-5: every input path from the west pins missed setup by 98 to 146 ps after the tree
   * - ``a4b3adf``
     - top only: a waiting first fill beat drops ``idx_tready`` so that the fence is judged on
       registers, index room judged on registers, ``act_ready`` moved from the head gate's enable to
       its load select; the specification's stream rules changed with it
     - runs/top-route-6: ``idx_tdest`` still reached ``fill_tready`` through the fence (-174.7 ps)
   * - ``67a063c``
     - top only: ``rst_n`` into the first stage of its synchronizer alone, and the core reset through
       registered stages, one register for each slice column's ``rst_n`` pins, a port and a core stage
       at the west end and the same two stages inside the collector (Resets above). The readies and
       the links close four cycles after ``rst_n`` is sampled low, and the specification's reset
       rules changed with it.
     - sign-off run of runs/top-route-15: setup -140.3 ps on ``rst_n`` into the reset control,
       -81.3 ps from the core reset register at the west end into the collector, -33.5 ps and
       -29.4 ps from the single slice reset register to the ``rst_n`` pins of ``s3`` and ``n3``
   * - ``1072890``
     - top only: the collector's list ends registered at the fill sequencer (``list_returned``)
       before the fence counts them. The latest cycle for a tile's first fill beat moves one cycle
       later in the specification's fill stream rules.
     - sign-off run of runs/top-route-15: setup -110.6 ps from ``list_done`` in the collector into
       the fill sequencer's counts
   * - ``6f4f7d4``
     - slice only: the compactor's lanes read the window through a rotation by lane 0's slot, which is
       held once for each position bit and kept apart in synthesis, in place of sixteen lane ranks whose
       equal bits synthesis merged; the cycle behaviour is unchanged
     - runs/slice-route-11: -99.1 ps at SS from the compactor's ``target`` registers to
       ``group_position``, 262 endpoints, behind one merged flop with 449 loads
       (runs/slice-route-11-estimate)
   * - ``2c1eaa7``
     - slice only: the decoder in four register stages (count, prefix, rank order as offsets, window
       base), each rank searching only the groups that can hold it; the slice latency is one cycle
       longer, and the specification's latency figures changed with it
     - runs/slice-cts-3: the rank-order stage took 22 logic levels and met setup only with about 57 ps
       of useful skew on its 896 window registers, which the revised clock budget no longer allows
       (runs/decoder-timing)
   * - ``f483f46``
     - both levels (``sgu_snapshot``): the first acknowledge after a ring reset only toggles the
       request, so the ring side's first copy is one captured after the release; the specification's
       snapshot rule changed with it
     - runs/bench-13: a ring reset that started a few ``clk`` cycles after a capture let BUSY read
       0x57, a value from before the reset, three to five ring cycles after the release, and after
       power-up the ring side read the holding register that was never loaded
