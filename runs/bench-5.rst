bench-5: the end of the fence and the latest first fill beat
============================================================

*Harris-SGU interface* gave the earliest cycle in which a tile's first fill beat can be taken, but no
latest one. It also said that ``idx_tready`` stays low after a tile until the last beat has been
written, without the cycle in which it comes back. We read both from the fill sequencer and the index
distributor, wrote them into the specification (Index stream rules, Fill stream rules) and added a
check for each to the top bench. The RTL did not change.

``signoff run signoff/sgu_top.toml -j 2 --only lock,design,bench`` on commit ``8ebc59d``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 355 s
   figures: bench_latency_cycles=16 bench_window_start_ns=2560 bench_window_end_ns=5224.5 bench_activations_per_cycle=64 bench_random_rate=62.73 bench_contiguous_rate=17.44

The figures are those of runs/bench-4.

End of the fence
----------------

When the last beat is taken in cycle ``t``, the sequencer loads its release count in cycle ``t+1``
with ``2+c``, where ``c`` is the farthest named column, registered from ``fill_tdest``. The hold
ends in cycle ``t+3+c``, so the registered ``idx_tready`` can be high in cycle ``t+4+c``. That is the
cycle in which the slice in column ``c`` completes its write, since the beat is on its ``fill_in`` in
cycle ``t+1+c`` and takes three cycles to write. The bench already required the stream low up to
``t+3+c``. It now also requires it high in ``t+4+c`` wherever no other rule can hold it low: the
enable has settled, no core reset ended in the last nine cycles, no new first beat was offered before
cycle ``t+3+c``, and every index buffer surely has room. For the room we count a list's words as read
once its last word has left on the link, and require at most 120 words beyond the last half that the
slice has surely read. In the ``fence`` run the check is made after every tile except the first of
each pair, whose successor's offer holds the stream, so the room condition skipped none.

Latest first fill beat
----------------------

From the second cycle after the offer ``idx_tready`` is low, and the sequencer compares, for each
named slice, the lists started against the list ends that the collector registers as each last word
enters its FIFO. ``fill_tready`` is registered from that comparison, so the beat is taken two cycles
after the last such word enters the collector, and three cycles after the offer when nothing is
owed. The word reaches the link one cycle after it enters the collector at the earliest, and later
when ``act_ready`` is low or words wait ahead of it. So the exact cycle depends on the collector's
contents, which the ports do not show. The specification gives the bound that the ports do show,
the later of the third cycle after the offer and the cycle after the word is taken on its link, and
the unit meets it exactly when the FIFO is empty and ``act_ready`` is high. The bench marks the first
cycle, from the one after the offer on, in which no named slice owes a ``last`` word, and fails when
the beat is not taken by the bound, or by the ninth cycle after a core reset ends.

Each run prints how often the bounds were checked:

=================  ============================  ============================
run                first beats checked, in the   ``idx_tready`` rises checked
                   latest cycle
=================  ============================  ============================
fence              24, 10                        20
cases              6, 6                          7
core_reset         3, 1                          3
ring               1, 0                          2
other eight runs   0                             1 each (idle 0)
=================  ============================  ============================

In most runs the only tile is the start's full tile. Its first beat is offered before the bench
counts the enable as settled after the ring reset, so its latest cycle is not checked.

========================================  ====================================  ====================================
rule                                      bench-4                               bench-5
========================================  ====================================  ====================================
``idx_tready`` after a tile's last beat   low up to ``t+3+c``                   low up to ``t+3+c``, high in ``t+4+c``
tile's first fill beat                    not before the second or third cycle  also not after its latest cycle
                                          after the offer
========================================  ====================================  ====================================

Each check seen to fail
-----------------------

Each check was made one cycle early in the bench alone, run with the same command, and set back.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - check
     - change
     - result
   * - rise of ``idx_tready``
     - required high in ``t+3+c``
     - ``FAIL bench 5 of 16 items passed``, every run but ``idle``:
       ``idx_tready still low 6 cycles after a tile's last fill beat was taken, after its write in
       column 3`` (20 errors in ``fence``, stopped)
   * - latest first beat
     - bound one cycle earlier
     - ``FAIL bench 13 of 16 items passed``: ``fence`` 10 errors, the first ``first fill beat of a tile
       not taken 44 cycles after its offer, 0 after the named slices' last list ended``, and ``cases`` 6
       and ``core_reset`` 1, ``not taken 2 cycles after its offer, 1 after the named slices' last list
       ended``

The first form of the second failure is the link's term of the bound, the second the offer's.

Not run
-------

Coverage, mutants and the gate-level bench were not run. The release count of the fill sequencer had
no mutant in the draw of runs/bench-4, so the score would not move. The latest-beat check does not
cover a first beat offered while the enable is not settled in the bench's view, and a list for a
named slice taken in the cycle after the offer is still not exercised (rules 1 and 2 of the fence
forbid it).

The RTL registers a first beat as waiting even while ``CONTROL.enable`` is 0, so once the enable
returns it can take the beat in the next cycle, before the third cycle after the first enabled offer.
No list can slip past, because ``idx_tready`` is low while the enable is 0. The enable reaches the
core at no fixed cycle, so the bench cannot check this, and it was not simulated.
