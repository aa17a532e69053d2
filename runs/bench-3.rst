bench-3: the top's bench, coverage and mutants on the new stream rules
======================================================================

``signoff run signoff/sgu_top.toml -j 3 --only lock,design,bench,mutants,coverage`` on commit ``e3b99b4``,
whose top RTL takes its stream inputs straight into registers (runs/top-route-6, runs/top-route-7) and
whose bench follows the changed stream and reset rules of the specification. The slice's RTL and bench
did not change, and its figures stay those of runs/bench-2. 35 minutes.

=========  ==============================  ==============================  ===================
level      coverage, lines / branches      mutants killed, all / control   runs/bench-2
=========  ==============================  ==============================  ===================
top        100%, 100%                      28/30, 17/20                    29/30, 17/20
=========  ==============================  ==============================  ===================

The bench figures: ``activations_per_cycle`` 64, ``latency_cycles`` 16, random 25% bitmaps 62.73 a cycle
(62.74 before), contiguous packets 17.44 (17.69 before). The first fill beat of each tile now waits
two or three cycles for the fence, which accounts for the small drops.

The bench was changed in three steps, each from the specification's text and apart from the RTL
change, and each new check was seen to fail once on a bad case:

* ``act_valid`` may stay high in the first cycle of a core reset and must be low from the second; a
  word taken in that first cycle is checked in order (core_reset and both_resets failed on all eight
  links with the check a cycle early);
* on an idle unit only ``idx_tready`` must be high; ``idx_tready`` must be low from the second cycle
  after a tile's first fill beat is offered (the fence run failed 14 times with the first cycle
  required); the first beat may be taken in the third cycle, or in the second when ``idx_tready`` was
  already low after the offer (the coverage build of the fence run failed at clk cycle 5759 with the
  third cycle required always); the index liveness and post-reset deadlines allow for a waiting
  first beat; the full-buffer case expects the one-beat margin of the index room rule.

Survivors, with the reason that no specified outcome at the top shows them:

* the index buffer's format-flag write enable held at 1 (``sgu_index_buffer.sv:60``): it writes a
  flag into the slot at the write pointer, which is free whenever the buffer is not full. The top's
  index room rule keeps every buffer at most 124 of 128 words full, so at the top this mutant changes
  nothing; it was killed at the top by the full-buffer case of runs/bench-2, which the rule now
  forbids. The slice bench, which drives the slice's own index port, still fills a buffer
  completely (runs/bench-2);
* the slice's root gate enable held at 1 (``sgu_slice.sv:88``): it only keeps the gate open, and every
  register behind it has its own load enable, so only idle power changes (as runs/bench-2);
* the snapshot's acknowledge and the reset constants of the acknowledge synchronizers (control draw):
  as in runs/bench-2, reads are only fresher or come a ring cycle earlier.

Not run: the gate-level bench of the routed top, and a directed case for an index beat to a slice
that a tile names arriving in the cycle after the tile's first beat is offered (a host rule forbids
it, and the bench's host keeps the rules).
