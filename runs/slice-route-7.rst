slice-route-7: index buffer at the west edge, crossbar between the channel mouths
===============================================================================

runs/slice-route-6 left 715 overflowed edges after global routing and a detailed route that had
not ended after fifteen passes. Its reports, read net by net, gave two causes:

* ``channel_data``, channel 1's 64 data bits, made 504 of the 715 overflowed edges. A third of the
  crossbar (127 cells) stood at the foot of the west channel, at x = 80 um, y = 2 to 32 um, because
  the east channel's fence kept it out of the east channel. Channel 1's data then crossed columns 1
  and 2 at bank height, where no horizontal track exists, so the detailed router took them up the
  east channel, across the strip and down the west channel, through the corner where most of its
  violations stayed::

      NET channel_data\[10\]
        u_crossbar/_429_                   A2   AO21x2_ASAP7_75t_R    80.51   31.59 INPUT
        g_channel\[1\].u_channel/_6420_    Y    INVx1_ASAP7_75t_R    120.42   31.59 OUTPUT

* The index buffer stood in the middle of the strip above the west channel, inside the decoder
  (3,866 um2 of cells, 41% of the slice), which the placer spread on both sides of it. The buffer's
  read data leave from its east edge, so the read data of the west half crossed the buffer, where M2
  and M4 are blocked (cap-0 horizontal overflow over the buffer, 162 edges).

The fixes (commit ``c5a4377``): the buffer stands against the west edge of the core with its pins
facing east; the crossbar is fenced during global placement into a 6 um band at the foot of the
strip over columns 1 and 2; the west chain pins are packed at two M4 tracks to stay above the
buffer's keep-out. A first try fenced the crossbar into the whole strip, which the placer then kept
every other cell out of (GPL-0301, 128% utilization). A second stopped in detailed placement on a
row end on top of bank 2 (DPL-0033), because the buffer's keep-out overlapped the bank's, so the
buffer went up by 2 um.

Run
---

``make slice-grt`` then ``make slice-route``, 6 threads, on the placement of commit ``c5a4377`` (the
rest of the flow unchanged from runs/slice-route-6).

.. list-table::
   :header-rows: 1

   * - 
     - runs/slice-route-6
     - slice-route-7
   * - placement, tree, global route
     - 1,179 s, 1,324 s, 917 s
     - 911 s, 1,379 s, 608 s
   * - setup after the tree, SS
     - -35.8 ps, TNS -76.4 ps
     - -36.0 ps, TNS -334.4 ps
   * - hold after the tree, FF
     - -17.0 ps, TNS -18.8 ps
     - -21.5 ps (``idx_valid``), TNS -35.5 ps
   * - global route overflow
     - 793 gcells
     - none (M2 56%, M3 59%, M4 35%, M5 22% used)
   * - detailed route, violations after each pass
     - 31291 7940 7192 1335 824 719 614 586 578 557 491 ... 417 after 15, not ended
     - 25274 6005 4818 477 178 98 87 87 12 12 12 12 12 5 5 5 5 4 4 4 ...

The detailed passes took 24, 27 and 24 minutes for the first three and about a minute each from
the ninth on.

The last four violations
------------------------

From the fifteenth pass on, four violations are left, one at each bank column, all alike::

    violation type: Metal Spacing
        srcs: inst:g_bank\[0\].u_bank/u_ram net:bank_data\[128\]
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

``bank_data[128]`` is bit 0 of bank 2's read data. Its pin (``rd_out[0]``) lies 48 nm above the
bank's lower edge, and the bank below stands flush, so its M4 obstruction ends 48 nm under the pin.
The router cannot mend that. The geometry now leaves two M4 pitches (0.096 um) between the two
banks of a column (commit after ``43367cc``), and the floorplan check allows a column of 84.1 um.

A one-row overlap of the two keep-outs (bank 2 and the buffer) also put nine cells 0.16 um inside
bank 2's keep-out in this placement, which the CI floorplan check (``macros/halo``) fails. The
geometry now keeps a whole row between the two keep-outs (commit ``43367cc``); a rebuild of that
placement passes the check and its global route has no overflow either (777 s).

Finishing and sign-off
----------------------

The ECO stage ran as a report (``ECO_REPAIR=none``, runs/eco-1), then finishing and the GDS
(``make -C $FLOW_HOME ... do-finish do-gds``, called directly rather than through the stage keys,
because the floorplan scripts had moved on to ``43367cc``). Extracted timing from the ECO report: setup -711.8 ps, hold -25.1 ps.

The worst setup path runs through one repair buffer of channel 1 (``place17652``, BUFx10) that the
legalizer put at x = 80.6 um in the west channel, 40 um from its 77 loads in the east channel, so
the net goes up, across the strip and down again (351 ps in the buffer, 689 ps in the next gate).
Global placement creates the buffer over the banks, outside every fence, and the legalizer takes
the nearest free site, which lies west of column 1. A rebuild of the placement put the same buffer
in the same place. ``slice_fence_release.tcl`` now moves every cell named under a fenced unit into
its fence before the fences are released (135 cells in that rebuild, this buffer among them, which
then lands at x = 119.1 um).

``signoff run signoff/sgu_slice.toml`` on this database, 26 minutes: SIGNOFF FAIL with 20 checks
passed. The failures and what was done:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - status
   * - structure
     - ``fill_out_mask[3]`` is a constant output
     - listed under ``[[allow]]`` (the hop shifts the mask down); passes with ``--only``
   * - crossings
     - 98 crossings of the counter snapshot unlisted
     - listed as synchroniser and qualified schemes; passes with ``--only``
   * - routing
     - minimum area (M2 14,057, M3 1,112) and corner spacing (M2 1,079, M3 6,499, M4 1,595), plus the 4 bank-edge spacings
     - open: the flow's router reports 4
   * - drc
     - M2.S.6 333, M3.S.6 1,745, V1.M2.EN.2 13,748, V1.S.3 7 on 48 of 240 windows; 2 M2 wires missing from the GDS
     - open
   * - lvs
     - the same 2 M2 wires missing from the GDS
     - open
   * - slack
     - setup -711.8 ps SS (611 endpoints), hold -10.4 ps FF
     - open, stray buffer fixed in the flow
   * - clocks, electrical
     - clock slew 99.7 ps at TT against 60 ps (17 pins); data slew from the stray buffer; ``scan_out`` without port buffers
     - open
   * - record
     - no row in ``runs/signoff.csv``
     - open until the slice passes

Passed among others: bench, coverage, mutants, gatesim, equiv, rtl, placement, grid, macros,
power (72.1 mW, 53.1 mW of it the SRAMs' estimate), IR drop (0.31%), sdc, constrained, exceptions,
corners and parasitics. The scan shift simulation passes all 8 chains on this netlist, hold buffers
are 3.24% of the cell area and SLVT cells 2.9% of the cells.
