eco-1: the detailed route after a repair on a routed database
============================================================

In runs/top-route-3 the ECO stage (``flow/scripts/eco.tcl``) inserted 393 hold buffers and its
detailed route counted 1,394,421 violations 60% of the way through its first pass. These runs looked
for the cause on a scratch copy of that routed database (``5_3_fillcell.odb``), 6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - guides read by the detailed router
     - violations at 10% of the first pass
   * - A
     - as in runs/top-route-3: incremental global route around the repair
     - 533,765
     - 235,179
   * - B
     - plain global route, which leaves nets with wires alone (127,143 um routed, no overflow)
     - 569,201
     - 236,352
   * - C
     - B, and the guides of the 33,448 nets that keep their wires cleared first
     - 102,684
     - 236,094
   * - D
     - no repair: fillers removed and the detailed router run on the routed database
     - 
     - 0
   * - E
     - C with hold repair capped at 0.01% (101 buffers, 155 nets routed again)
     - 2,565
     - 253,626

The database keeps the main global route's guides for every net, so in B the router still read
guides for all of them. Clearing those guides (C) left only the 5,764 changed nets guided, and the
count did not move. The router itself reads a routed database cleanly (D). With a repair fifty times
smaller (E) the count stayed the same, so it does not come from the changed nets themselves: once
any net needs routing, the first pass counts violations across the whole design. The cause is still
open. Its warnings name only new
hold-buffer nets (``marker bloat 4x width but could not find two grids``). C and E were stopped at 10%.

Result: ``eco.tcl`` now runs a plain global route with the untouched nets' guides cleared (C). Until
the cause is found, both levels run their ECO stage with ``ECO_REPAIR=none``: it extracts, reports
setup and hold at both corners and writes the routed database unchanged, so the misses stand in
``signoff/pending``. Not tried: destroying every wire and routing again from the guides, and letting the first pass run
to its end to see whether the later passes clear the count.

The cause was found later: extraction drops the router's patches from the database in memory, and
the ECO extracted before it repaired (runs/eco-2).
