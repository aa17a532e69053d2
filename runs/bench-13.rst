bench-13: snapshot reads after a ring reset
===========================================

The counter snapshot (``sgu_snapshot``) copies a ``clk`` counter into the ``ring_clk`` domain with
a toggle handshake whose core side has no reset. In ``c997c2f`` a ring reset set the request to 1
and cleared only the ring side's acknowledge synchronizer. When the core side had just answered a
request of 1, the reset raised no new request, and after the release the ring side loaded the
holding register as it stood before the reset. At power-up the same path loads a holding register
that was never written. ``f483f46`` lets the first acknowledge match after a ring reset only toggle
the request, and *Harris-SGU interface* (Register ring) now says that within 16 ``ring_clk`` cycles
after a ring reset ends a snapshot read returns 0 or a value that the counter held after the end.

Why the benches missed it
-------------------------

Both benches judged a read soon after a ring reset against a window that reached back 16 ring
cycles before the reset began, so a copy from before the reset passed as a value of that window.
At the top, a ``BUSY`` bit was judged only where its class had held for 17 ring cycles before the
read, and a list that is returned during the reset never gives that. The ring reset runs also read
the counters only once after each release, behind the scratch registers, and never from the power-up
state in which the fault leaves the handshake.

Change
------

The check that both benches include (``tb/sgu_bench.svh``) now follows the new sentence. Within 16
ring cycles after a ring reset ends, a read must be 0 or lie between the count seen at the link at
the end of the reset (two ``clk`` cycles earlier, as in the ordinary window) and the count released
so far. A value from before a core reset counts there only if that core reset began no more than
eight ``clk`` cycles before the ring reset ended, since the counters hold it only until the core
reset clears them. After the 16 cycles the ordinary age rule applies as before. At the top, ``BUSY``
is judged the same way. Within the 16 cycles it must be 0, or else every bit whose class (0 with
nothing outstanding, 1 with a list's last word queued deeper than the collector holds) has held
since eight ``clk`` cycles before the end must read that class. Both benches count these reads.

Both benches have a new run, ``snapshot_ring_reset``:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - part
     - top (``sgu_top_tb``)
     - slice (``sgu_slice_tb``)
   * - power-up
     - core reset of 16 cycles, ring reset of 9 ring cycles, 20 ``BUSY`` reads, one a ring cycle
       from the first cycle that takes a message
     - core reset of 16 cycles, ring reset of one ring cycle, 21 reads of ``LISTS``,
       ``ACTIVATIONS`` and ``REPLAYS`` in turn, one a ring cycle from the release cycle
   * - ring reset rounds
     - the six rounds of ``ring_reset``
     - the eight rounds of ``ring_reset``
   * - sweep
     - 48 resets of 8 ring cycles. Before each, lists of three or four dense beats go to a random
       set of slices, so ``BUSY`` is up over the last copies before the reset and down long before
       it ends. 20 ``BUSY`` reads follow, then every slice register.
     - 72 resets under mixed traffic, of one ring cycle (the slice's minimum) and of 8 (the unit's)
       in turn, each followed by 21 reads as at power-up
   * - offset
     - 0 to 69 ``clk`` cycles after a ring edge, in steps of 3, twice
     - 0 to 70 ``clk`` cycles after a ring edge, in steps of 2, twice

The offset moves each reset through every phase of the handshake, whose request toggles every
three ring cycles. The run starts from all ones (``+verilator+rand+reset+1`` in its plusargs), so
the handshake's acknowledge, request synchronizer and holding register start at 1. The core reset
has cleared the counters before the ring reset ends, so all ones is a value that no counter and no
``BUSY`` holds after the release.

Sign-off allows twelve runs a bench, and both lists were full. The new run holds the rounds of
``ring_reset``, so its entry replaces ``+test=ring_reset +seed=11`` in both ``designs/*.json``.
``ring_reset`` can still be run alone.

Runs
----

Each new run was built with the sign-off bench's Verilator command and flags, on HEAD and on a copy
in which ``rtl/common/sgu_snapshot.sv`` is the module of ``c997c2f`` (kept in the build folder, not
in the repository). The ICG cell was the latch model of ``tb/sgu_gate_sim.sv``. On the old module
the slice run stops at its twentieth error, first at power-up, then after the resets that follow::

   ERROR at 65.086 ns (clk cycle 73, ring cycle 7): register 0 read 4294967295, expected 0 or 0 to 0 (message entered 30.0 ns after a ring reset ended at 15.1 ns, last core reset 0.0 to 15.5 ns)
   ERROR at 75.086 ns (clk cycle 85, ring cycle 8): register 1 read 4294967295, expected 0 or 0 to 0 (message entered 40.0 ns after a ring reset ended at 15.1 ns, last core reset 0.0 to 15.5 ns)
   ERROR at 1555.086 ns (clk cycle 1751, ring cycle 156): register 2 read 43, expected 0 or 45 to 4294967295 (message entered 30.0 ns after a ring reset ended at 1505.1 ns, last core reset 0.0 to 15.5 ns)
   ERROR at 4395.086 ns (clk cycle 4949, ring cycle 440): register 1 read 21093, expected 0 or 21443 to 23280 (message entered 40.0 ns after a ring reset ended at 4335.1 ns, last core reset 0.0 to 15.5 ns)
   BENCH FAIL (20 errors, stopped)

The top run fails on the power-up copy, and then in the sweep, where each failing reset shows the
stale ``BUSY`` in three reads one ring cycle apart::

   ERROR at 347.758 ns (clk cycle 392, ring cycle 35): BUSY read ff, message entered 50.0 ns after a ring reset ended at 97.8 ns, where bits ff must read 00
   ERROR at 8077.758 ns (clk cycle 9097, ring cycle 808): BUSY read 42, message entered 50.0 ns after a ring reset ended at 7827.8 ns, where bits ff must read 00
   ERROR at 8087.758 ns (clk cycle 9108, ring cycle 809): BUSY read 42, message entered 60.0 ns after a ring reset ended at 7827.8 ns, where bits ff must read 00
   ERROR at 8097.758 ns (clk cycle 9119, ring cycle 810): BUSY read 42, message entered 70.0 ns after a ring reset ended at 7827.8 ns, where bits ff must read 00
   BENCH FAIL (20 errors, stopped)

To see how often the sweep alone meets the fault, we ran a scratch copy of each bench without the
power-up start and the rounds, and with no error limit. On the old module 45 of the top's 48 resets
failed, and 53 of the slice's 72 (all 36 of eight cycles and 17 of the 36 of one cycle). A reset
of eight cycles fails even when it finds the request at 0, because the copy that the reset's own
request brings was taken during the reset. The scratch copies are not kept.

On HEAD both runs pass, in the sign-off runs below::

   snapshot: 1271 reads within 16 ring cycles after a ring reset, 473 of them 0        (slice)
   ring resets: 36 of 1 cycle
   BENCH PASS
   snapshot: 686 BUSY reads and 24 slice register reads within 16 ring cycles after a ring reset, 677 and 3 of them 0        (top)
   BENCH PASS

The stricter check also fails the old module in two older slice runs, ``ring_reset`` (8 errors,
first ``register 2 read 27, expected 0 or 31 to 4294967295``) and ``short_resets`` (3 errors). The
top's ``ring_reset`` still passes on it, because its reads never meet the three ring cycles in which
the stale copy stands. Every other run of both lists passes on both modules.

.. list-table::
   :header-rows: 1

   * - run
     - ``c997c2f`` snapshot
     - HEAD
   * - slice ``snapshot_ring_reset``
     - fail, 20 errors in 6 us
     - pass, 29 us simulated, 0.79 s
   * - top ``snapshot_ring_reset``
     - fail, 20 errors in 14 us
     - pass, 58 us simulated, 2.0 s
   * - slice ``ring_reset`` and ``short_resets``
     - fail, 8 and 3 errors
     - pass
   * - top ``ring_reset``
     - pass
     - pass
   * - the other runs of both lists
     - pass
     - pass

Times are the CPU seconds of one run in sign-off's bench check.
``signoff run signoff/sgu_slice.toml --only bench --out build/so-bench-slice -j 2`` on
``ecd410f`` took 59 s with its build::

   PASS  bench        16 of 16 items passed, 58 s
   SIGNOFF PARTIAL sgu_slice (not signed off): 1 passed; not run: lock, design, ...

``--only bench`` runs no mutants, so the same command with ``--only design,bench,mutants`` (``--out
build/so-mut-slice``) followed, in 379 s::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 377 s

The mutants stand at 29 of 30 and 18 of 20, as in runs/bench-11, with survivors 23, 100 and 101.
All slice runs together took 2.6 s (``rtl_simulation_s``). At the top, ``signoff run
signoff/sgu_top.toml --only design,bench --out build/so-bench-top -j 2`` on the same commit took 551 s, most of it
the bench's build, and all twelve runs together took 14.5 s::

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 549 s

Not run
-------

* Coverage and gate-level runs at either level, and the top's mutants.
* The runs start from all ones, and the scratch copies from zeros. Random starts
  (``+verilator+rand+reset+2``) were not tried.
