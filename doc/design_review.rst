Harris-SGU design review
========================

The plan was reviewed three times by working concrete cases through it: R1 to R13 on the first
plan, S1 to S5 on the plan together with *Harris-SGU interface*, C1 to C5 on the one-level slice clock
tree (plan, Clocking), D1 to D4 on the top's reset tree and the fence's added cycle, E1 to E5 on the decoder's added
stage, and F1 to F5 on the slice outline derived again from the smaller RTL (plan, Slice outline). Each row gives the failing case, its
severity, the fix now in the design or the reason there is none, and the run or check that covers
it. For S1 to S5 the fix column gives the design's present answer. Bench runs are named by their
``+test`` name, at the top (``sgu_top_tb``) or in the slice (``sgu_slice_tb``). The bank select's
replay rules and the register ring are also model-checked in Murphi (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The collector had a two-entry buffer per link while a credit took five to seven cycles to
       return, so a link sent two words every six cycles (2.7 activations a slice, 21 for the unit).
     - high
     - Eight-entry FIFO per link with a credit per pop and no spine stations, so the loop is five
       cycles.
     - ``workload`` at both levels (``activations_per_cycle`` 64 and 8), ``stalls`` at both levels
   * - R2
     - At 25% density the 256-bit index stream is exactly full. A host that sends each list as one
       packet gets a beat every four cycles (16 activations a cycle), and 8-bit run-length codes
       would cap the unit at 32.
     - high
     - Beats interleaved over the slices by interface rule, one beat register per slice loaded from
       the pins, 4-bit run-length codes.
     - top ``workload`` (round robin), top ``contiguous`` (data checked, rate reported)
   * - R3
     - A compactor confined to one 64-position window spends ceil(n/8) cycles on it, 2.43 on
       average for random 25% bitmaps, so a slice gives 6.6 activations a cycle.
     - high
     - The compactor carries held positions into the next window with the decoder one word ahead.
       It holds up to eight and sends a group only once a ninth position or the list's end is
       known (see M2). A group never mixes two lists.
     - ``random_bitmaps`` at both levels (rate reported), ``cases`` at both levels (order across
       window boundaries), Murphi model ``bank_select``
   * - R4
     - A tile sent right after an index list overwrites positions that lists still queued in the
       slice will read, and a list sent while a tile is filling reads ahead of the fill.
     - high
     - Fence in the top. The fill sequencer holds a tile's first beat until every named slice has
       sent ``last`` for its lists, and the distributor holds index beats until the tile is
       written.
     - top ``fence``, slice ``fill``
   * - R5
     - The latency count left out the spine station on the return path and the three cycles that
       the fourth word of a beat waits, which gives 19 to 20 cycles against 17.
     - high
     - No spine stations, beat registers at the pins, and the worst word of a beat counted. With the
       bank macros' own cycle included this gives 16 against 17 and 11 against 12.
     - ``workload`` at both levels (``latency_cycles`` at most 17 and 12)
   * - R6
     - With synchronous resets, a flop behind a gate held shut by the ring enable or by a pending
       flag that powers up at 0 never sees reset, so the slice starts with random credits and
       pointers.
     - high
     - Every gate enable includes the reset, ``test_mode`` opens every gate, no gate stands ahead
       of the H-tree, and the minimum reset length is derived in ungated ``clk`` cycles.
     - ``core_reset`` and ``both_resets`` at both levels (random start), four-state reset
       simulation, sign-off ``gatesim`` (random starts)
   * - R7
     - A unit root gate on the ring's enable bit stops the core clock at an arbitrary cycle on a ring
       reset alone. A frozen ``act_valid`` is taken again, beats taken on a frozen ``idx_tready``
       are lost, and the bit is asynchronous to the gate's latch.
     - high
     - No gate ahead of the H-tree. The enable crosses into ``clk`` through a two-flop synchronizer
       and only drops ``idx_tready`` and ``fill_tready``.
     - ``snapshot_ring_reset`` at both levels, which runs the ``ring_reset`` rounds (every activation checked), ``ring``, sign-off ``crossings``
   * - R8
     - Credits that arrive after a slice's root gate has closed (``act_ready`` low across a list
       end) reach a counter behind the gate and are lost. After a few such list ends the slice
       deadlocks.
     - medium
     - Credit counters, port registers and fill hop registers sit ahead of the root gate.
     - ``stalls`` at both levels (``act_ready`` held low across list ends until the slices sleep)
   * - R9
     - Top scan inputs registered on ``clk`` fed the ``ring_clk`` chains, so the first and last hop
       of those chains crossed between unrelated clocks and shifting failed at random.
     - medium
     - Scan pins connect straight to the ends of single-clock chains, and the ``ring_clk`` chains
       have pins of their own.
     - scan shift simulation through every chain (not built yet: chains are stitched, the
       simulation is not written), sign-off ``slack`` in ``shift`` (not run yet)
   * - R10
     - Two stacked banks are 84 um tall, so a 114 um slice leaves 30 um for the 33.6 um index
       buffer. Turned by 90 degrees, the buffer's M4 supply stripes run parallel to the M5 straps
       and the grid cannot reach them.
     - high
     - The buffer stays upright in a north strip that makes the slice about 122 um tall, with w
       about h + 3 um for the 2:1 die.
     - CI floorplan and scan check (``scripts/check_floorplan``, macro orientation), sign-off
       ``macros`` and ``grid``
   * - R11
     - In a 117 x 114 um slice the channels hold 57% of the free area but only about 3,000 cells of
       byte and bank selects, which leaves the north strip at about 86% with every east-west net
       crossing it.
     - high
     - Each region is sized to about 48%. Holding units in the channels by placement regions cost
       450 ps of slack before repair (runs/slice-place-2), so the placer is free and the utilization
       script reports each region: 46.6%, 42.7% and 49.1% placed (runs/slice-place-3).
     - ``make check-utilization``, CI floorplan check (region items), run records
   * - R12
     - The neighbour hold delay was sized from OCV alone on the ``clk`` tree. It left out the
       nominal skew between slice clock pins, and the ring hops run on the ordinary ``ring_clk``
       tree.
     - medium
     - Both trees bring the eight slice clock pins within 20 ps, and the slice's chain inputs carry
       a hold delay for 85 ps at SS (minimum input delay of -85 ps).
     - flat timing at both corners with neighbour-pair hold on both clocks, insertion delay and
       skew script
   * - R13
     - With eight-entry FIFOs on eight 73-bit links and a beat register per slice the top has about
       8,000 flops, more than eight chains of 800 can hold.
     - medium
     - Twelve top chains (11 on ``clk``, 1 on ``ring_clk``) on scan pins 64 to 75, recounted at the
       first synthesis.
     - CI floorplan and scan check (at most 800 flops and one clock per chain)
   * - S1
     - A host that holds back the rest of an old list's index beats until the new tile's first fill
       beat is taken waits forever, because the fill sequencer waits for that list's ``last``. No
       rule said which tile a list sent around a fill reads.
     - high
     - Two host rules and the distributor's hold, as in *Harris-SGU interface* (Tile and list
       fence). A list reads the tile that was complete when its first beat was accepted.
     - top ``fence``
   * - S2
     - Counted from the edge at the ``clk`` pin, the port budgets cannot be met with 570 ps of
       insertion delay. An output must reach its pin 569 ps after the edge but leaves a register
       clocked 570 ps after it.
     - high
     - Sign-off counts port budgets from the mean clock arrival at the registers
       (``at_mean_arrival``), so the external clock is taken to arrive with the tree's mean latency.
       Input hold is budgeted from that.
     - sign-off ``sdc`` and ``clocks`` checks at the top
   * - S3
     - Nothing told the decoder whether an index word holds a bitmap or run-length codes.
     - high
     - Format bit ``idx_tuser`` per beat, passed to the slice as ``idx_format`` with each word and
       stored in the index buffer beside ``last``.
     - top ``cases`` (``mixed_formats`` case), slice ``cases``
   * - S4
     - On a replayed bank conflict the output order and the word boundaries were undefined, so no
       bench could predict the link words.
     - high
     - The packer collects every pass of a group into one word in list order. Every word but a
       list's last carries eight activations, and every list ends with exactly one ``last``, on an
       empty word for an empty list.
     - ``conflicts`` at both levels, ``cases`` (``conflicts`` case), Murphi model ``bank_select``
   * - S5
     - The root gate's enable register is a scan flop, so with ``test_mode`` passing through it the
       shifted data switches the slice's root clock gate during shift.
     - high
     - ``test_mode`` goes straight to the test-enable pin of every gate, not through the enable
       register.
     - scan shift simulation through every chain (not built yet: chains are stitched, the
       simulation is not written), sign-off ``slack`` in ``shift`` (not run yet)
   * - M1
     - Found by the Murphi model ``ring``. The snapshot's core side was reset by ``rst_n``. A core
       reset cleared the acknowledge after the ring side had taken it, the core side captured again,
       and the ring side copied the holding register in the edge at which it changed.
     - medium
     - The core side of the handshake has no reset, so its acknowledge changes exactly once per
       request. A snapshot read within 16 ``ring_clk`` cycles of a core reset may return the value
       from before it (*Harris-SGU interface*, Register ring).
     - Murphi model ``ring``, ``core_reset`` and ``both_resets`` at both levels, and the newest-copy
       check of both benches (runs/bench-8)
   * - M2
     - Found by the Murphi model ``bank_select``. With a tail of at most seven, a list whose eighth
       position arrives before its last, empty word sends a full word without ``last`` and then an
       empty word with ``last``, two words where the interface gives one.
     - medium
     - The compactor holds up to eight positions and sends a group only once a ninth position or
       the list's end is known.
     - Murphi model ``bank_select``, ``cases`` (``window_edges`` and ``empty_lists``) at both levels
   * - M3
     - Found by the Murphi model ``ring``. If the slices' ring nodes leave reset two cycles after the
       controller, the first message taken after a ring reset is dropped at ``s0`` and the next
       leaves out of order.
     - medium
     - The controller's ring reset is released in the same cycle as the slices' nodes.
     - Murphi model ``ring``, ``snapshot_ring_reset`` at both levels (with the ``ring_reset`` rounds)
   * - C1
     - Clock structure with one gate level (plan, Clocking). As first written, the table of gates gave
       the group enables as the root enable and the group's condition only. During a reset the
       conditions are low, so the counters and the link word's lane valids would leave reset unknown.
     - high
     - Every enable holds the slice's reset register as well (``clock_enable`` and the condition or
       the reset, port gates the valid or the reset), as the RTL already had. The plan's table now
       says so.
     - ``make reset-sim`` on the new RTL, and the slice and top benches' reset tests
   * - C2
     - The index port and fill hop gates take their enables from input pins. Clocked at the pin,
       225 ps before the register mean, a gate leaves the index valid about 55 ps from the port and
       the fill valid, behind its hold delay, about 34 ps.
     - medium
     - Those two gates stay by their ports, part way down the ungated tree (clock about 150 ps after
       the pin), and the fill gate's enable branches off ahead of the hold delay.
     - setup at SS on the gates' enables in the next slice run and its sign-off run
   * - C3
     - The -85 ps minimum input delay covers the skew between two slice pins only. The hops from the
       top into ``s0`` and ``n0`` add the top's registers (up to 30 ps from the slices' mean) and the
       slice's hop register (up to 25 ps), which could need up to 133 ps of hold.
     - medium
     - The top times those hops against the slice's timing view, whose hold arcs carry the slice's
       delay, and repairs on its side. Flat timing checks every hop.
     - flat timing at SS and FF with every hop listed (last runs/flat-timing-3, top to ``n0`` +62.6 ps
       on ``clk`` and +82.6 ps on ``ring_clk`` at FF, before the new tree)
   * - C4
     - With the 5% late derate on the whole path, the latest register comes at about 607 ps against
       595 ps, and the skew at about 106 ps.
     - medium
     - Insertion delay and skew are nominal figures (derates off), because OCV is a margin of the
       timing checks and is already in every setup and hold figure. The plan says so with the
       reason.
     - ``make check-clock`` (nominal arrivals at SS)
   * - C5
     - The plan stated ``test_mode`` only for the slice's ``clk`` gates. Read so, the top's beat and
       FIFO gates and the ring nodes' gates would pass no edge in shift and break their chains.
     - low
     - Every clock gate wrapper at both levels and on both clocks takes ``test_mode`` on its test
       enable (the RTL already does), and the plan now says so.
     - ``make scan-sim-slice`` and ``make scan-sim-top``, which shift through every chain
   * - D1
     - Reset tree of the top (plan, Resets). The beat registers and collector FIFOs sit behind gates
       that open only on a write, so a reset would not reach them, and the links' lane valids and last
       would stay unknown after a reset.
     - none
     - No fault in the design: those gates clock data registers only. The links' head registers and
       every valid bit take the reset (the head gate's enable holds it). The plan now says so.
     - ``make reset-sim`` (``act_data`` last and lane valids of every link among the top's control
       outputs)
   * - D2
     - The plan gave the ring reset only a two-flop synchronizer, which cannot make ``ring_out_valid``
       0 in the cycle after ``ring_rst_n`` is sampled low, as the specification says.
     - none
     - No fault in the design: the controller's ring ports close straight from the pin, as the
       specification says. The plan's sentence was out of date and now says so.
     - ``snapshot_ring_reset`` at both levels (with the ``ring_reset`` rounds)
   * - D3
     - The core side of the slice's counter snapshot would have no clock while the slice sleeps, so a
       snapshot read after a ring reset would never be answered.
     - none
     - No fault in the design: the snapshot's core side runs on the ungated clock. The plan's list of
       what stays clocked in idle now names it.
     - ``idle`` and the snapshot checks of both benches (runs/bench-8)
   * - D4
     - The slice's section of the interface gave no reset behaviour at the slice's own pins, so the
       slice bench had nothing to check a reset in mid-transfer against.
     - low
     - *Harris-SGU interface* (Slice, Resets) now gives the cycles at the slice's pins.
     - ``core_reset`` and ``snapshot_ring_reset`` (with the ``ring_reset`` rounds) of the slice bench
   * - E1
     - Decoder in four stages (plan, Data flow). A word of 16 positions with ``last`` closes two link
       words, and the second leaves at ``t+13``. A word of exactly eight positions waits for the
       next word's ninth position (M2), so the specification's "at the latest ``t+12``" fails for
       it. The bench measured only lists of one position.
     - medium
     - *Harris-SGU interface* (Latency, at both levels) now counts latency per link word from the
       index word that closes it, with each further link word of the same index word one cycle
       later. The first link word meets 12 and 17, which is how the requirement is read here.
     - ``latency_cycles`` of both benches (single positions); the cases with two link words a word
       are not yet in the benches
   * - E2
     - The plan said that only a word arriving behind others is written into the index buffer, so
       words taken straight from the port would never return their credits and the stream would stop
       after 124 words.
     - none
     - No fault in the design: every word is written and a word taken straight from the port moves
       the read pointer past it. The plan now says so.
     - ``sparse`` and ``empty_lists`` at both levels (spaced lists)
   * - E3
     - The added stage's registers could take the slice over 48% utilization, which had 13 um2 of
       headroom on runs/slice-route-11.
     - none
     - The new decoder and compactor synthesize to 11,536 um2 against 12,316 um2 before
       (runs/decoder-timing), so the slice has more headroom, not less.
     - ``make check-utilization`` on the next routed slice
   * - E4
     - Offsets from the window base sized by the 64-position window would wrap a run-length word's
       positions, which reach 239 (fifteen padding codes, then code 14).
     - none
     - No fault in the design: the offsets are 8 bits. The plan now gives the width.
     - ``mixed_formats`` and ``window_edges``; the word with fifteen padding codes is not yet a bench
       case
   * - E5
     - With ``DECODE_WINDOW`` at 32 a bitmap word takes two decode cycles, so the slice misses 12 and
       the unit 17.
     - low
     - The plan says that 32 misses the latency limits as well as the throughput target, and keeps
       it only as a fallback for size.
     - none for the limits (the design is built and signed off at 64); the slice's function at 32 is
       run in CI by ``make bench-window32``
   * - F1
     - The clock budget still rested on the first die. The H-tree's 313 ps and the slice's latest
       register of runs/slice-route-12 (331.9 ps) give 645 ps against 595 ps. The smaller die shortens
       the tree by about 46 um (about 289 ps), which still leaves 621 ps, and the slice's tail
       (68 ps over its mean) breaks the skew limit.
     - high
     - The plan's tree lengths follow the new die. The slice's far-sink buffers are SLVT, which took
       the latest register from 283.2 to 270.7 ps after the tree (mean 246.7 ps, runs/slice-route-13).
     - ``make check-clock`` on the next routed top; slice port skew in the slice's sign-off run
   * - F2
     - The region table still gave the first outline's areas and shares (15,031 um2 in all, where the
       new core leaves 12,295 um2 outside the macros).
     - high
     - The table gives the placed shares of the new outline.
     - ``make slice-check-floorplan`` (utilization per region) in CI
   * - F3
     - The outline gives 47.9% only with the routed cells, while the floorplan check reads the placed
       slice, which holds 44.5%.
     - medium
     - The plan says which figure each check reads. The floorplan check holds the placed slice within
       5 points of 48%, and ``make check-utilization`` reads the routed one.
     - ``make slice-check-floorplan`` in CI, ``make check-utilization`` on the routed slice
   * - F4
     - The integration notes and several plan figures still gave the first outline (the die of
       664.74 x 332.37 um, 279 um edges, 4.6 A/mm2 on 0.156 mm2, hold buffers at 0.9%).
     - medium
     - The notes and the plan give the new outline and figures. The new outline stays within the
       frozen areas, which the limits hold as upper bounds.
     - ``signoff lock`` (die_area goals) at sign-off
   * - F5
     - 4w + 3c + 2mx gives 611.496 um while the die is 611.82 um wide, and nothing said where the
       0.324 um goes.
     - low
     - The die script rounds H up to whole rows, and the rows are centred, so each side margin takes
       half of it (plan, Die outline).
     - the top's floorplan log (``Slices ... die ... channel ... spine``)
