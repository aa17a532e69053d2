Harris-SGU integration notes
============================

Harris-SGU is one rectangular block of 611.82 by 305.91 um that abuts the matrix engine on its east
edge. The host's index and fill streams, the register ring, clocks, resets and scan enter on the west
edge, and the eight gathered-data links leave on the east edge with link 0 southmost. Signals route
on M2 to M7, and M8 and M9 carry the power mesh. Ports, registers and behaviour are specified in
*Harris-SGU interface*, and sizes and budgets are derived in *Harris-SGU plan*.

Outline
-------

The die is twice as wide as it is tall. Eight placements of the slice (138.564 x 135.54 um) stand
in two rows of four, the south row in R0 and the north row mirrored (MX), so that both rows face a
spine of 24.03 um along the die's centre line. The spine holds the top's logic, with the
distributor, the fill sequencer and the ring controller at its west end and the output collector at
its east end. ``flow/scripts/top_die_area.tcl`` derives the die from the slice abstract with
channels of 11.88 um and margins of 10.8 um west and east and 5.4 um north and south. It rounds the
height up to whole rows and makes the width twice the height, and the slices are centred, so each
side margin comes out at 10.962 um.

With the origin at the south-west corner of the die, the floorplan is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - region
     - x (um)
     - y (um)
   * - west margin
     - 0 to 10.962
     - whole height
   * - slice columns 0 to 3 (``s0`` and ``n0`` to ``s3`` and ``n3``)
     - 10.962 to 149.526, 161.406 to 299.97, 311.85 to 450.414, 462.294 to 600.858
     - rows below
   * - channels
     - 149.526 to 161.406, 299.97 to 311.85, 450.414 to 462.294
     - each row
   * - east margin, against the matrix engine
     - 600.858 to 611.82
     - whole height
   * - south margin
     - whole width
     - 0 to 5.4
   * - south row (R0)
     - columns above
     - 5.4 to 140.94
   * - spine
     - whole width
     - 140.94 to 164.97, centre line at 152.955
   * - north row (MX)
     - columns above
     - 164.97 to 300.51
   * - north margin
     - whole width
     - 300.51 to 305.91

``flow/scripts/top_floorplan.tcl`` computes these corners and places each slice there with
``place_macro``, which moves it slightly onto a grid of its own. On the frozen outline that moved
every slice by 0.03 um in x and 0.024 um in y (runs/top-route-17), so the exact corners are those that
the floorplan log prints. The figures above replace the frozen outline of 664.74 x 332.37 um with slices
of 151.794 x 148.77 um, on which every routed top so far was built.

Pins
----

Every signal pin is on the west or east edge. The pin placer puts them on the two horizontal layers
that the flow gives it (``IO_PLACER_H``), M4 and M6, on every other track, which is 0.096 um on M4
and 0.128 um on M6. ``flow/scripts/top_pins.tcl`` gives each group a band along its edge, measured
from the die's centre line, which is also the spine's. Within a band the placer picks the layer and
the order of the pins for wire length, so neither is fixed and both can change with any change to
the top. The chip must take them from the top's abstract (``make views-top``).

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - group
     - pins
     - edge
     - band about the centre line (um)
   * - ``clk``
     - 1
     - west
     - on the centre line, M6 (see Clocks)
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - 5
     - west
     - -4 to +4
   * - ``idx_*``
     - 263
     - west
     - -12 to +12, the spine's own width
   * - ``fill_*``, south half
     - 70
     - west
     - -32 to -12, beside ``s0``
   * - ``fill_*``, north half
     - 69
     - west
     - +12 to +32, beside ``n0``
   * - ``ring_in_*``, ``ring_out_*``
     - 98
     - west
     - +32 to +64, beside ``n0``
   * - ``scan_in``, ``scan_out`` bits 0 to 31 and 64 to 75
     - 88
     - west
     - -104 to -64, beside ``s0``
   * - ``scan_in``, ``scan_out`` bits 32 to 63
     - 64
     - west
     - +64 to +104, beside ``n0``
   * - ``act_valid[k]``, ``act_ready[k]``, ``act_data[73k+72:73k]``
     - 75 per link
     - east
     - -80 + 20k to -60 + 20k, links 0 to 3 south of the line and 4 to 7 north of it

The fill pins are split between the two corners because a single band beside ``s0`` overflowed that
corner's routing (runs/top-route-15). They are dealt to the two halves alternately in name order, so
each half carries every other bit of ``fill_tdata``. The control band lies inside the index band. In
runs/top-route-17, on the frozen outline, the placer put 424 west pins on M4 and 233 on M6, and 333
east pins on M4 and 267 on M6. The M4 pins are 0.084 x 0.024 um and the M6 pins 0.069 x 0.032 um.

Keep-outs
---------

The top's scripts set no keep-out outside the die. Inside it, the core and its rows stand 1.08 um
from every edge, the port buffers and tap cells stand at that core edge, and the west and east
margins carry the escape routes from the pins to the spine. The abstract that ``make views-top``
writes obstructs M1 to M9 over the whole die apart from the pins, so the chip can route nothing
across the unit. What reaches each edge, and what we recommend that the chip keeps free there, is
given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - edge
     - reaches the edge from inside
     - the chip should keep free
   * - west
     - 657 signal pins on M4 and M6 from -104 to +104 um about the centre line, ``clk`` on M6 at the
       line, the ends of the M8 straps along the whole edge
     - the M4 and M6 tracks in front of the pin bands, with M5 and M7 beside them for the turns of
       the host's buses, and a placement halo of 2.16 um (the top's own halo round each slice) so
       that the chip's cells do not crowd the pin access
   * - east
     - 600 ``act_*`` pins on M4 and M6 from -80 to +80 um, the ends of the M8 straps
     - the matrix engine's pins must face the ``act_*`` pins on the same layer and track, or the
       chip must leave a routing channel between the two blocks. The same halo as on the west edge
       is recommended.
   * - north, south
     - no signal pins, the ends of the M9 straps
     - nothing beyond the kit's spacing. A neighbouring block may abut.
   * - every edge
     - M8 (west and east) and M9 (north and south) straps end at the boundary as power pins
     - the chip's own M8 and M9 must either join a strap end of the same net or keep the kit's
       spacing from it

Power
-----

``flow/scripts/top_pdn.tcl`` builds the top's mesh. The slices' power pins are their M5 straps, which
the top reaches from M8 through via stacks, and the top's own cells sit on M1 and M2 rails with M5
straps of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - layer
     - direction
     - width
     - placement
   * - M9
     - north-south
     - 1.6 um
     - one VSS and one VDD strap every 40 um, 20 um apart, the set centred on the die (15 of each on
       this die), reaching the north and south edges
   * - M8
     - east-west
     - 1.6 um
     - one VSS and one VDD strap every 10.8 um, VDD 5.4 um north of VSS, the first VSS strap centred
       2.0 um inside the core, reaching the west and east edges
   * - M5
     - north-south
     - 0.12 um
     - VSS and VDD pairs every 5.4 um over the top's core
   * - M1, M2
     - east-west
     - 0.018 um
     - cell rails

The unit is fed at bump points on the M9 straps, 40 um apart along each strap. VDD points stand at
10 + 40k um from the south edge and VSS points at 30 + 40k um, so each VSS point is half a pitch off
its VDD neighbours in both directions. On this die that gives 120 VDD and 105 VSS points. ``make
top-report`` lists them with their coordinates in ``sgu_top/reports/asap7/sgu_top/base/top_bumps.txt``
in the build folder, and the chip's bumps must land on them.

The static IR-drop limit of 3% per rail covers both levels, whose drops add. It is shared as 2.25% in
the top, from the bump points to the slices' M5 pins, and 0.75% in each slice, from its pins to its
cells. Both shares are counted with ideal supplies at the bump points, so any drop in the chip's own
bumps and package above them comes on top. The measured drops come from the sign-off runs of each
level. The slice reads 0.53% on VDD and 0.62% on VSS (runs/slice-route-18) and meets its share. The
top, analysed with each slice's own power (71.9 mW a copy at TT), reads at most 1.80% on VDD and
1.57% on VSS at its own cells, but 2.88% and 4.93% at the one node of each slice where the analysis
puts that slice's current (runs/top-route-19). That node reaches the grid through one point on each
of the slice's 72 pin shapes, not along the straps where the grid's stacks stand, so the figure is
pessimistic, and it stands open. Both levels' figures are estimates (see Estimates).

The SRAMs count 3 mW per activation bank and 2 mW per index buffer, 208 mW for the unit, and the
plan estimates about 0.5 W in all at the typical corner. The unit enabled with no streams draws at
most 15% of the sustained workload's standard-cell power, so the accelerator can leave it enabled
between layers.

Clocks
------

``clk`` runs at 1.125 GHz (888.89 ps). Its pin is a 0.4 x 0.032 um shape on M6 at the west edge,
which ``flow/scripts/top_htree.tcl`` places on the spine's centre line (the mean of the two rows'
slice ``clk`` pins). The H-tree's root buffer stands 2 um inside the edge on the same line, and no
gate stands ahead of the tree. ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``. Its pin is
placed by the pin placer within 4 um of the centre line on M4 or M6 (on M4, 0.29 um north of the
line, in runs/top-route-17), and its trunk's root buffer also stands 2 um inside the edge. In
``shift`` both clocks run at 100 MHz.

.. list-table:: ``clk`` latency at SS
   :header-rows: 1
   :widths: 40 20 40

   * - from the ``clk`` pin to
     - plan's budget
     - finished top-route-19 with eco-7 (``make check-clock``)
   * - the eight slice ``clk`` pins
     - 313 ps
     - 282.9 to 290.3 ps
   * - a slice's registers behind its pin, mean
     - 240 ps
     - 247.8 to 249.4 ps over the eight (225.2 to 296.5 ps in all)
   * - the top's own registers
     - within 30 ps of the slices' mean
     - mean 539.8 ps (519.5 to 591.8 ps)
   * - the latest register of the unit
     - 595 ps at most
     - 591.8 ps (the top's reset synchronizer)
   * - spread over every register (skew)
     - 100 ps at most
     - 83.7 ps (508.1 to 591.8 ps)

``ring_clk`` has no insertion budget of its own. In the same run its trunk reached the eight slice
``ring_clk`` pins at 286.9 to 292.8 ps, and its registers at 404.5 to 452.4 ps. The H-tree's row legs
bring the slices' ``clk`` pins a slew of 101 to 123 ps at SS.

Each port budget counts from the mean arrival of the port's clock at the unit's registers, which the
plan's port budgets put about 570 ps after the ``clk`` pin. The chip's clock tree should therefore
treat the ``clk`` pin as a sink with that insertion delay and drive it early by the same amount, so
that the unit's registers line up with the host's and the matrix engine's. The flat timing reports of
``make timing-handoff`` give the mean arrival at both corners.

The unit's registers are counted differently at the two levels. The top's own sign-off sees the
slices as hardened blocks, so its mean is taken over the top's registers, which the tree stage
balances to the slices' mean register arrival. Flat timing takes the mean over every register of
the unit. The two references agree only as far as that balance holds after routing. In
runs/flat-timing-2 the slices' ``ring_clk`` pins came out up to 97 ps apart and well after the top's
own ring registers, so the flat reference for ``ring_clk`` moved onto a slice register 181 ps after
the top's launching register, and the ring outputs missed hold there by that much. With the
``ring_clk`` trunk routed like the H-tree, the pins came within 15 ps and the miss fell to 29.0 ps
at FF (runs/flat-timing-3). The budgets under Port budgets hold for the chip only where both
references agree within the skew limit of 100 ps, which is why the top's trees are balanced to the
slices' mean.

``scan_en`` and ``test_mode`` are static. Both are 0 in functional operation and 1 in ``shift``.

Resets
------

Both resets are active low and synchronous. Each is sampled on its own clock and timed like the
other inputs of that clock (see Port budgets), so its clock must run for the whole reset. Either may
be asserted and released in any cycle, alone or together, and neither needs the other. In the table,
``t`` is the first cycle in which the reset is sampled low and ``r`` the first in which it is
sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 12 15 37 36

   * - pin
     - minimum low
     - while asserted
     - after the release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The ports work normally up to cycle ``t+3``. From ``t+4`` ``idx_tready``, ``fill_tready``
       and every ``act_valid`` are 0, and the core of both levels is cleared at the end of ``t+4``.
       Index beats accepted in ``t`` to ``t+3`` are dropped, and a fill beat accepted then may or
       may not be written.
     - The core is cleared for the last time at the end of ``r+3``. ``idx_tready`` and
       ``fill_tready`` may stay low up to cycle ``r+8``, and a first fill beat that waits across the
       reset is taken by cycle ``r+9``. The links start empty.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``ring_out_valid`` is 0 from ``t+1``, and ``ring_in_valid`` is ignored in every cycle in
       which ``ring_rst_n`` is low. Messages in flight are lost, ``CONTROL`` returns to 1 and
       ``SCRATCH`` to 0.
     - The first message taken is one with ``ring_in_valid`` high in cycle ``r+3``, the fourth
       cycle counting ``r`` as the first.

At power-up the chip should:

#. start ``clk`` and ``ring_clk`` and hold ``scan_en`` and ``test_mode`` at 0,
#. assert ``rst_n`` and ``ring_rst_n`` in either order, and ignore ``idx_tready``, ``fill_tready``
   and ``act_valid``, which are unknown until cycle ``t+4`` of ``rst_n``,
#. hold ``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at least 8
   ``ring_clk`` cycles,
#. release them in either order, and start the streams on ``idx_tready`` and ``fill_tready`` rather
   than after a count of cycles.

``CONTROL.enable`` comes out of a ring reset at 1, so the streams need no ring write to start.

Either reset may also be applied alone in mid-traffic. A core reset leaves the ring working and the
bank contents as they are, but it drops the index beats and link words in flight and restarts the
fill tile count at 0, so the host must send the interrupted tile again from its first beat and send
its lists again. Snapshot reads return the cleared counters once 16 ``ring_clk`` cycles have passed.
A ring reset leaves the core and its traffic alone, and the ring's master must send again any
message that was in flight.

Port budgets
------------

Budgets are external delays against the mean register arrival of the port's clock. Minimum external
delays are zero, so the unit accepts inputs that change right at the clock edge. Inputs are taken as
driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 14 14 30

   * - ports
     - direction
     - budget
     - clock
   * - ``idx_tvalid``, ``idx_tdata``, ``idx_tdest``, ``idx_tlast``, ``idx_tuser``, ``rst_n``
     - in
     - 400 ps
     - ``clk``
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tdest``, ``fill_tlast``
     - in
     - 400 ps
     - ``clk``
   * - ``idx_tready``, ``fill_tready``
     - out
     - 400 ps
     - ``clk``
   * - ``act_valid``, ``act_data``
     - out
     - 320 ps
     - ``clk``
   * - ``act_ready``
     - in
     - 320 ps
     - ``clk``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - in
     - 5 ns
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 5 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 ns
     - the chain's clock, in ``shift``

Every input goes into a register and every output leaves one, except ``act_ready``, which pops the
collector's head in the same cycle. The matrix engine must therefore produce ``act_ready`` within its
320 ps. ``idx_tready`` and ``fill_tready`` never depend on the same cycle's inputs.

Streams
-------

The index stream has no margin at 25% density, so the host's index engine decides the unit's
throughput. It needs a queue per slice and a round-robin arbiter, because two beats to one
``idx_tdest`` must be at least four cycles apart (*Harris-SGU interface*, Index stream rules). The
unit does not check this, and a beat that breaks the rule may overwrite the one before it. A
chip-level checker on that rule is worth having. A host that sends each list as one contiguous
packet still works but gets a quarter of the rate.

A list is a whole number of beats. Its last beat can be padded with all-zero bitmap words or with
run-length words of code 15 (``0xFFFF_FFFF_FFFF_FFFF``), which select nothing.

Tiles and lists are ordered by the unit's fence, which needs two host rules (*Harris-SGU interface*,
Tile and list fence):

#. offer a tile's first fill beat only after every index beat of the lists meant for the previous
   tile on the named slices has been accepted,
#. send the lists meant for a new tile only after its first fill beat has been accepted.

A host that breaks the first rule can deadlock both streams, and one that breaks the second reads the
old tile. Every beat of a tile must carry the same ``fill_tdest``. Writing 0 to ``CONTROL.enable``
over the ring stops both streams without touching traffic already accepted.

The matrix engine may hold ``act_ready`` low for any time. The collector holds the word and the
slices stop without losing data. Link k carries slice k's words (*Harris-SGU interface*, Output links
and credits).

Register ring
-------------

The unit is one segment of the chip's register ring. Messages enter at ``ring_in``, pass the ring
controller and the eight slices, and leave at ``ring_out`` in order, a fixed number of ``ring_clk``
cycles later. One message may enter every cycle. The unit takes nine hop counts (the controller and
eight slices), so a message for a node beyond the unit leaves with its ``hop`` reduced by 9 and
``done`` still 0. The message format and the registers are given in *Harris-SGU interface*
(Register ring).

To program the unit, the chip's ring master sends one message per access. For example, the write
that stops both streams is ``0x0800_0000_0000`` (``hop`` 0 for the controller, ``write`` 1, address
0x00 for ``CONTROL``, data 0), and it leaves the unit with ``done`` set. The slices' counters are read
with ``hop`` 1 to 8 in the same way.

Scan
----

The unit has 76 chains, each on one clock and at most 800 flops long. Chain k of slice j is on bit
8j + k of ``scan_in`` and ``scan_out``, and the top's chains are on bits 64 to 75. Bits 8j + 7 and
75 shift on ``ring_clk``, the others on ``clk``. Scan pins connect straight to the first and last
flop of a chain, so there is no lockup stage at either end. In ``func`` the ``scan_out`` pins follow the
last flop of each chain and toggle with functional data, so the chip must not sample them outside
scan. The top's constraints give the scan pins five cycles in ``func`` on that condition.

The scan flops (``SDFH``) have only an inverting output, so each chain inverts at every stage. A
pattern's expected data must allow for the parity of each chain's length, which the scan stitching
reports. ``test_mode`` opens all clock gates directly. The unit is timed in ``func`` and ``shift``
only. Capture cycles with ``test_mode`` high are not a timed mode, so at-speed capture is not
covered.

Hand-off views
--------------

Every view is written from a level's final database (``6_final.odb``) into the build folder. The
targets rebuild no flow stage, so they stop with a message when a level has not been finished.
``make views`` runs ``views-slice``, ``views-top``, ``assembled-gds`` and ``check-views`` in turn,
in about 10 minutes with 3 threads (7 when the slice's abstract and models are up to date).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - view
     - file in the build folder
     - target
   * - slice abstract
     - ``sgu_slice/views/sgu_slice.lef``
     - ``make views-slice``
   * - slice timing models at SS, TT and FF
     - ``sgu_slice/views/sgu_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views-slice``
   * - slice GDS, netlist, parasitics and constraints
     - ``sgu_slice/views/sgu_slice.gds``, ``.v``, ``sgu_slice_ss.spef`` (and ``_tt``, ``_ff``),
       ``sgu_slice_func.sdc``, ``sgu_slice_shift.sdc``
     - ``make views-slice``
   * - top abstract, netlist, parasitics and constraints
     - ``sgu_top/views/sgu_top.lef``, ``.v``, ``sgu_top_ss.spef`` (and ``_tt``, ``_ff``),
       ``sgu_top_func.sdc``, ``sgu_top_shift.sdc``
     - ``make views-top``
   * - H-tree branch points
     - ``sgu_top/views/htree_branch_points.txt``
     - ``make views-top``
   * - assembled GDS
     - ``sgu_top/views/sgu_top.gds``
     - ``make assembled-gds``
   * - check of the slice's abstract and models
     - ``checks/views.log``
     - ``make check-views``
   * - flat timing at SS and FF
     - ``checks/flat_timing_ss.rpt`` and ``_ff.rpt``, with their logs
     - ``make timing-handoff``
   * - the top on the slice's models at SS and FF
     - ``checks/model_timing_ss.rpt`` and ``_ff.rpt``, with their logs
     - ``make timing-handoff``

The slice's abstract and models are the ones that the top's own flow reads (``make slice-views``),
here made from the routed slice. Each model is written in an OpenROAD session that holds its corner
alone, from the slice's constraints without a driving cell on ``clk`` and ``ring_clk``, so the fast
model carries the fast clock-to-output. Every input has setup and hold, every output a
clock-to-output arc, and both clock pins carry their insertion delay inside the slice. The models set
a default maximum transition of 320 ps, the kit's value for the cells behind each slice pin, so that
the top buffers its long nets to the slices. ``fill_out_mask[3]`` has no arc because it is tied
to 0. With the SS model comes ``clock_latency.txt``, the mean register arrival behind each clock
pin, to which the top balances its own registers.

``make check-views`` compares the abstract with the routed slice (size, every pin's layer and
rectangles, obstructions on exactly the routed layers M1 to M5) and checks each model's ports,
arcs, clock latency and slew limit, and that the FF clock-to-output lies below the SS one.
``make check-views-bad`` shows it failing on an old abstract and two broken models in
``tests/cases/views_bad``.

The kit has one set of extraction rules, so the SS, TT and FF parasitics are links to one
extraction, the same one that the flow's finishing stage writes. The constraints of each mode are the
committed mode SDC, read on the extracted layout at SS with the tree built and written back by
OpenSTA. Each port budget therefore names the register that lies nearest the mean clock arrival
(``-reference_pin``), and the files need none of the project's scripts. The netlists leave out fill,
tap and decap cells.

The assembled GDS is the top's own GDS, since the top's finishing stage already streams the slice's
GDS in. ``make assembled-gds`` (``flow/scripts/assemble_gds.py``, KLayout) writes it to the views
only after it has found the ``sgu_slice`` cell, compared every cell below it by shapes and placements
with the slice GDS that ``signoff/sgu_top.toml`` names, and matched the eight placements and the
outline against the top's DEF. With ``--merge`` the script also fills an empty slice cell from the
slice's GDS, for a top streamed without it. ``make assembled-gds-bad`` empties the slice cell in a
copy in the build folder and shows the check failing. Two things in the GDS need the chip's
attention. The SRAM cells (``fakeram_256x64``, ``fakeregfile_128x64``) are empty, because the kit
has no layout for them. The standard cells that both levels use carry each shape twice, because the
merge adds the slice's copy of a cell to the top's copy of the same name.

Timing on the slice's models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the top with each slice as its timing model and abstract. Flat timing reads
both routed netlists with their extracted parasitics instead. ``make timing-handoff`` runs both ways
at SS and FF with the same script and the top's functional constraints, and reports the worst slack
of each path class. The table gives the figures of runs/views-2, on the finished top of
runs/top-route-19 with the slice of runs/eco-7. The top has no ECO repair, so its inputs miss, and
the figures show the difference between the two ways as well as the margins.

.. list-table:: Worst slack (ps), slice models / flat
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - class
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - inside a slice
     - (in the model) / 5.8
     - (in the model) / 37.9
     - (in the model) / 349.9
     - (in the model) / 6.2
   * - inside the top
     - 180.4 / 180.4
     - 18.3 / 18.3
     - 461.1 / 461.1
     - -1.0 / -1.0
   * - top to slice
     - 95.4 / 49.4
     - 203.1 / 169.8
     - 397.5 / 345.6
     - 66.7 / 44.8
   * - slice to top
     - 28.0 / 22.9
     - 28.4 / 11.5
     - 325.5 / 313.9
     - 18.6 / 14.9
   * - fill hops
     - 116.1 / 52.4
     - 336.3 / 276.3
     - 497.5 / 478.4
     - 141.1 / 115.1
   * - ring hops
     - 9124.6 / 9112.6
     - 322.0 / 288.7
     - 9364.4 / 9356.5
     - 114.2 / 101.2
   * - inputs
     - -52.2 / -47.9
     - 7.6 / 5.7
     - 132.6 / 110.3
     - -2.4 / 17.2
   * - outputs
     - 81.2 / 76.8
     - 99.2 / 101.1
     - 247.6 / 269.9
     - 45.2 / 7.2

Paths inside the top read the same both ways. Two differences matter for integration.

The models are optimistic on paths that cross into or out of a slice. Their setup and hold values
are single numbers that do not depend on the input edge or on the slice's own clock path in the
placement. The models read 5 to 64 ps more setup and 4 to 60 ps more hold on those paths than flat
timing. Every hop still holds flat at both corners, at least +101.2 ps at FF, but the plan's hop
budget has to be judged on flat timing.

Inputs and outputs move in opposite directions because their budgets count from different means.
The top's own sign-off, like the model runs, takes the mean ``clk`` arrival over the top's registers,
and flat timing takes it over every register of the unit. On these levels the two means lie about
5 ps apart, so inputs and outputs differ by a few ps at SS. At FF the inputs' hold reads -2.4 ps on
the models, on ``idx_tdest`` into the distributor, and +17.2 ps flat.

H-tree script
~~~~~~~~~~~~~

``flow/scripts/top_htree.tcl`` builds the ``clk`` H-tree. It finds the eight slice instances by
master, takes their ``clk`` pins, and puts the branch points on the pins' mean lines: the trunk on
the spine's centre line, the quarter points midway between columns 0 and 1 and between columns 2
and 3, and the row points on each row's pin line. It places and fixes a buffer at each point and at
each trunk segment, and marks the tree so that placement and repair leave it alone. It also places
the ``clk`` pin on M6 at the west end of the trunk. The script runs as the hook after the top's power
grid (``POST_PDN_TCL`` in ``flow/sgu_top/config.mk``).

On a changed floorplan it runs again with ``make top-floorplan``. The floorplan stage's key covers
the script, the floorplan and die scripts and the slice's abstract, so moving the slices, changing
the die or a new slice outline reruns the floorplan with the tree and then every later stage. The
script assumes two rows of four slices. It prints its branch points and each slice pin in um into
the grid step's log (``sgu_top/logs/asap7/sgu_top/base/2_4_floorplan_pdn.log``), and ``make
views-top`` copies them to ``sgu_top/views/htree_branch_points.txt``.

Estimates
---------

The SRAM models (``fakeram_256x64`` and ``fakeregfile_128x64``) have a typical Liberty view only.
Sign-off derates them by 10% at both corners, but every figure that rests on SRAM timing or power
remains an estimate: setup slack on paths through the banks and the index buffer, the power figures
and the IR drop. The idle figure is taken at the typical corner. The outline rests on the routed cell
area of runs/slice-route-12, not on the SRAM views. The README's table of targets gives the measured
figures and says which of them are not yet met.
