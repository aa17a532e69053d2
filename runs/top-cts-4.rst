top-cts-4: the top's registers on two end branches
==================================================

In runs/top-route-3 the top's registers hung off one branch at the H-tree's centre. The tree builder
spanned about 330 um each way from it, and one of its stages (a buffer at x = 445 um driving 13 loads
over 215 um of the spine) carried 203 ps at FF, so the collector's gated registers were clocked up
to 300 ps after the slices' registers that feed them. That gave the 134 ps hold miss on extracted
parasitics.

The top's registers stand at the two ends of the spine, so the branch was split (commit after
``c5a4377``):

* ``top_htree.tcl``: ``clk_top_branch`` beside the centre drives ``clk_top_west`` (distributor, fill
  sequencer, ring controller, reset) and ``clk_top_east`` (output collector) over the net
  ``clk_htree_top_net``, which the H-tree route takes on M6 and M7 with its own nets.
* ``top_pre_cts.tcl``: once the registers are placed, each end buffer moves to the middle of the
  registers and clock gates that it drives, and the builder grows a tree under each.
* ``top_post_cts.tcl``: each end branch is balanced on its own to the slices' mean register arrival,
  on the mean of the registers below it.

Run
---

The tree stage on a scratch copy of the build folder, with the slice views of runs/slice-route-6
(tree database), 8 threads. The first two attempts stopped in the new code: ``dbBox`` has no
``xCenter`` in this OpenROAD, and the per-branch mean compared the database's escaped names
(``g_link\[0\]``) with the timer's (``g_link[0]``), so the east branch found no register.
The third ran through::

    clk_top_west: 197 sinks, moved to (101.545, 164.860)
    clk_top_east: 160 sinks, moved to (517.502, 166.423)
    clk_top_west: target 735.7 ps, top mean 496.2 ps before and 735.3 ps after 12 delay buffers
    clk_top_east: target 735.7 ps, top mean 487.2 ps before and 733.2 ps after 12 delay buffers

The H-tree route at the end of the stage, now eleven nets, ended with no violation.

.. list-table::
   :header-rows: 1

   * - after the tree (placement parasitics)
     - runs/top-cts-3 (one branch)
     - top-cts-4 (two end branches)
   * - slice ``clk`` pins, spread
     - 1.1 ps
     - 1.1 ps
   * - top mean against its target
     - within 10 ps
     - -1.8 ps (west 734.6, east 733.6 against 735.7)
   * - hold, FF
     - +9.6 ps
     - +9.9 ps
   * - setup, SS
     - -205.6 ps
     - -239.8 ps, TNS -68.8 ns

The worst setup paths are, as before, ``rst_n`` from the west pin into the collector's port
registers at the east end: the input budget counts from the mean register arrival, and the path
crosses about 500 um of spine through three wire buffers (490 ps of data path). Not checked here:
the spread of the registers' arrival within each branch, and hold on extracted parasitics, which
runs/top-route-4 gives.
