eco-2: the ECO's detailed route with the routed wires' patches kept
==================================================================

In runs/eco-1 the router met about 236,000 violations in the first pass after any repair on a routed
database. The slice whole sign-off run on runs/slice-route-7 pointed at the cause: its routing check found
no patch on any wire, because ``extract_parasitics`` drops the detailed router's patches (its min-area and
end-of-line fills) from the database in memory, and ``eco.tcl`` had extracted before it repaired and wrote
its database after extracting. The router then had to mend every min-area shape of the design.

``eco.tcl`` now writes every database before any extraction in its session. The first session writes the
unchanged copy, extracts and reports; if a kind of miss in ECO_REPAIR remains, it leaves a request file,
and the stage's make rule starts a second session that reads the first one's SPEF instead of extracting,
repairs, and routes the changed nets with every other wire and patch in place.

Run: a scratch copy of the routed slice of runs/slice-route-7 (``5_3_fillcell.odb``), ECO_REPAIR=hold,
4 threads, with the second session started from inside the first (the make rule came after this run).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (extracted)
     - setup -711.8 ps (the stray buffer of runs/slice-route-7), hold -25.1 ps
   * - hold repair
     - 262 buffers; RSZ-0064 (not every check within the margin), worst -18.7 ps at FF on the estimate
   * - changed
     - 490 instances added, resized or moved; 976 nets routed again; 65,045 nets keep wires and patches
   * - detailed route, first pass
     - 0 at 10% and 20%, 2,616 at the end (24 min 47 s)
   * - second pass
     - 247 (25 min 19 s)

The run was stopped after the second pass to free memory for the main runs: the first session, still
loaded while the second ran, held about 20 GB beside it. The make rule now runs the second session after
the first has ended. Result: ECO_REPAIR is ``setup hold`` at the slice and ``hold`` at the top.
