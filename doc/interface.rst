Harris-SGU interface
====================

Harris-SGU gathers INT8 activations for the chip's matrix engine. A host loads an activation tile into
the slices over the fill stream, then sends index lists over the index stream. Each list marks the
nonzero weights of one weight row, and the unit returns the activations at those positions, in list
order, eight per link word. This page specifies what is seen at the ports and registers of both levels,
fully enough to verify from. Names follow *Harris-SGU plan*.

All times are in cycles of the port's clock. "Cycle t" means the cycle that ends with rising edge t.
A transfer on a valid/ready pair happens in a cycle where both are high at the rising edge.

Top level (sgu_top)
-------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888.89 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``idx_tvalid``, ``idx_tready``
     - in, out
     - 1, 1
     - ``clk``
     - index stream handshake
   * - ``idx_tdata``
     - in
     - 256
     - ``clk``
     - four index words, word 0 in bits 63:0
   * - ``idx_tdest``
     - in
     - 3
     - ``clk``
     - slice: 0 to 3 are ``s0`` to ``s3``, 4 to 7 are ``n0`` to ``n3``
   * - ``idx_tlast``
     - in
     - 1
     - ``clk``
     - word 3 of this beat ends the list
   * - ``idx_tuser``
     - in
     - 1
     - ``clk``
     - format of the beat's four words: 0 bitmap, 1 run-length
   * - ``fill_tvalid``, ``fill_tready``
     - in, out
     - 1, 1
     - ``clk``
     - fill stream handshake
   * - ``fill_tdata``
     - in
     - 128
     - ``clk``
     - sixteen activation bytes, byte 0 in bits 7:0
   * - ``fill_tdest``
     - in
     - 8
     - ``clk``
     - mask of the slices that take the beat, bit k for link k
   * - ``fill_tlast``
     - in
     - 1
     - ``clk``
     - the beat ends the tile
   * - ``act_valid``, ``act_ready``
     - out, in
     - 8, 8
     - ``clk``
     - link k handshake
   * - ``act_data``
     - out
     - 584
     - ``clk``
     - link k word in bits ``73k+72:73k``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - ring message into the unit
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - ring message out of the unit
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (0 in ``func``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 76, 76
     - chain's clock
     - chain k of slice j on bit ``8j+k`` (``k`` = 7 is the ``ring_clk`` chain), top chains on 64 to 75 (75 is the ``ring_clk`` chain)

Links and slices are numbered alike: link k carries slice k's words, with ``s0`` to ``s3`` on links
0 to 3 and ``n0`` to ``n3`` on links 4 to 7.

Every input goes straight into a register and every output leaves a register, except ``act_ready``,
which pops the collector's head in the same cycle. ``idx_tready`` and ``fill_tready`` are registered
and never depend on the same cycle's inputs.

Activation tile
~~~~~~~~~~~~~~~

Each slice holds one tile of 16384 INT8 activations. Activation ``p`` (a 14-bit position) is byte
``p[2:0]`` of word ``p[13:6]`` in bank ``p[5:3]``, so 64 consecutive positions aligned to 64 read one word in every bank.

A tile is a sequence of fill beats that ends with ``fill_tlast``. Beat ``n`` of a tile (counted from 0)
carries positions ``16n`` to ``16n+15``, position ``16n+i`` in byte ``i``. The beat count restarts at 0
after reset and after every beat with ``fill_tlast``. A tile may end before beat 1023. Positions that
it does not write keep their old value. A tile longer than 1024 beats wraps to position 0.

Every beat of a tile must carry the same ``fill_tdest``. A slice takes a beat where its bit of
``fill_tdest`` is set. Bank contents are not reset.

Index lists
~~~~~~~~~~~

A list is a sequence of 64-bit index words sent to one slice. It ends with the word that carries
``last``. On the stream a beat holds four words of one list (word 0 first), so a list is a whole
number of beats and ``idx_tlast`` ends it. Lists sent to one slice are answered in order. Lists to
different slices are independent.

The decoder keeps a 14-bit cursor that is 0 at the start of each list and wraps at 16384.

* Bitmap word (``idx_tuser`` = 0): bit ``i`` set selects position ``cursor + i``, for ``i`` from 0
  to 63 in that order. The cursor then advances by 64.
* Run-length word (``idx_tuser`` = 1): sixteen 4-bit codes ``c``, code ``j`` in bits ``4j+3:4j``,
  taken from ``j`` = 0. A code below 15 selects position ``cursor + c`` and advances the cursor by
  ``c + 1``. Code 15 advances the cursor by 15 and selects nothing, so it also serves as padding.

For example, the bitmap word ``0x0000_0000_0000_0011`` at the start of a list selects positions 0
and 4, and the run-length word ``0xFFFF_FFFF_FFFF_FF30`` selects positions 0 and 4 as well (codes 0,
3, then padding). A list may mix formats word by word, and each word is decoded from the cursor that
the words before it left.

A list whose positions select ``n`` activations produces ``ceil(n / 8)`` link words, or one word when
``n`` is 0. Every word but the last carries eight activations. The last word carries the remaining
1 to 8 (none for an empty list) and has ``last`` set. So every list ends with exactly one ``last``,
and the split of a list into words does not depend on timing, bank conflicts or back-pressure.

Link word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - ``data``
     - lane ``j`` in bits ``8j+7:8j``, the ``j``-th activation of this word in list order
   * - 71:64
     - ``lane_valid``
     - lane ``j`` holds an activation; always ``2^m - 1`` for ``m`` lanes
   * - 72
     - ``last``
     - the word ends its list

Lanes that are not valid read 0.

Index stream rules
~~~~~~~~~~~~~~~~~~

The index stream carries exactly what eight slices use at 25% density, so the host must interleave
beats over the slices. Two beats to the same ``idx_tdest`` must be at least four cycles apart
(accepted in cycles ``t`` and ``t+4`` or later). A host that sends one list as a contiguous packet
waits three cycles between its beats. The distributor does not check this rule, and a beat that
breaks it may overwrite the previous beat to that slice.

``idx_tready`` is low:

* while the core is in reset (see Resets) and up to cycle ``r+8``, where ``r`` is the first cycle in
  which ``rst_n`` is sampled high,
* while the stream enable (ring register ``CONTROL.enable``) is 0, from at most 6 cycles after the
  register is written,
* while some slice would have fewer than four free words in its index buffer if the previous cycle's
  beat had gone to it, counting words that are accepted but not yet sent. A slice that took no beat
  in that cycle is thus held to eight free words, and the top never fills an index buffer beyond
  124 of its 128 words,
* from the second cycle after a tile's first fill beat is first offered until the tile's last beat
  has been written in every slice that the tile names (the fence below). A first beat counts as
  offered only in cycles in which the unit is out of reset and enabled (see Fill stream rules). A
  beat that is still offered when a core reset ends or the enable returns counts as first offered
  again from then.

The fence ends in a fixed cycle. When a tile's last beat is taken in cycle ``t``, the slice in column
``c`` of its row (``s0`` and ``n0`` are column 0, ``s3`` and ``n3`` column 3) completes its write in
cycle ``t+4+c``. ``idx_tready`` is low up to cycle ``t+3+c`` for the highest column ``c`` that
``fill_tdest`` names in either row (0 if it names none), and it is high in cycle ``t+4+c`` unless one
of the other rules above holds it low. For example, a tile for ``s2`` and ``n1`` (``fill_tdest`` =
0x24) whose last beat is taken in cycle 100 lets ``idx_tready`` rise in cycle 106.

Fill stream rules
~~~~~~~~~~~~~~~~~

Between tiles ``fill_tready`` is low, and it rises for a tile's first beat only after that beat is
offered. The fence is judged in a cycle in which ``idx_tready`` is low, so that no list can start in
it: the unit lowers ``idx_tready`` in the second cycle after the offer and raises ``fill_tready``
once every slice named in the beat's ``fill_tdest`` has returned ``last`` for every list that the
unit accepted for it. The beat is thus taken in the third cycle after it is first offered at the
earliest, or in the second when ``idx_tready`` was already low in the cycle after the offer.
It is taken at the latest in the third cycle after the offer, or in the second cycle after the last
word with ``last`` that a named slice still owes is taken on its link, whichever is later. The unit
counts a list as returned two cycles after the slice hands that word to the collector, which is the
cycle after the word is first on its link when the link's FIFO holds nothing ahead of it. The count
does not wait for the word to be taken, so a word that waits behind others or behind a low
``act_ready`` may leave after the beat. For example, a first beat for ``s1`` offered
in cycle 200 is taken by cycle 203 if ``s1`` owes no list, and by cycle 232 if link 1 delivers the
end of its last list in cycle 230. A first beat that waits across a core reset is taken by cycle
``r+9``, with ``r`` as in Index stream rules.
``fill_tready`` is also low while the core is in reset and up to cycle ``r+8``, and while the stream
enable is 0, with the same delays as ``idx_tready``. Within a tile the fill stream takes one beat a
cycle.

A write to ``CONTROL`` lands in the first ``clk`` cycle that ends no earlier than the ``ring_clk``
edge at which the controller performs it. After a write of 1 that lands in cycle ``w``, the unit
counts as enabled from cycle ``w+1``, and ``idx_tready`` is high by cycle ``w+4`` unless another rule
holds it low. After a write of 0 it may still count as enabled until the streams stop, and the latest
cycles above do not apply to a beat that is still waiting when the write lands. For example, a first
beat that is offered while the enable is 0 and held is taken in cycle ``w+3`` or ``w+4`` if no named
slice owes a list, because ``idx_tready`` is still low in cycle ``w+2``. Which of the two it is
depends on where the write falls against ``clk``.

Tile and list fence
~~~~~~~~~~~~~~~~~~~

A tile and the lists that read it never overlap in one slice. The unit fences them, and the host
must keep two rules so that the fence cannot deadlock on the shared index stream:

1. Offer a tile's first beat only after every index beat of the lists meant for the previous tile on
   the named slices has been accepted, up to and including ``idx_tlast``.
2. Send the lists meant for a new tile only after its first fill beat has been accepted.

With these rules a list reads the tile that was complete when its first beat was accepted. The
fill sequencer holds the first beat of a tile until every named slice has sent ``last`` for every
list it took, counting an index beat accepted in the cycle after the first beat is offered, and the
index distributor accepts no index beat from the second cycle after that first beat is offered until
the tile's last beat has been written in every named slice. While the first beat
waits, lists for slices that the tile does not name wait too. A list that breaks
rule 2 and arrives before the first fill beat is accepted reads the old tile.

Output links and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each link has an eight-entry FIFO in the collector, whose head drives ``act_valid[k]`` and the
link's bits of ``act_data``. The word is held while ``act_valid[k]`` is high and ``act_ready[k]`` is
low. The matrix engine may hold ``act_ready`` low for any time, and the slices stop without losing a
word. ``act_ready`` may be high with no valid word.

Latency
~~~~~~~

On an idle unit and without bank conflicts, the first link word that an index beat closes leaves on
the east pins at most 17 cycles after the beat is accepted on the west pins: one cycle in the beat
register, up to three in serialization (word 3 of a beat), twelve in the slice and one in the
collector. Word ``j`` of a beat accepted in cycle ``a`` is on its slice's ``idx_*`` in cycle
``a+1+j``, so the first link word that it closes leaves by cycle ``a+14+j``. Further link words
closed by the same index word follow one a cycle, as in the slice (Slice, Latency). The bench figure
``latency_cycles`` counts the worst case over the word positions of a beat, with lists of one beat
that select a single position, so it is bounded by the same count, which is also the unit's limit.

Register ring
~~~~~~~~~~~~~

A ring message is one 48-bit word with a valid bit. It enters at ``ring_in``, passes the ring
controller, ``s0`` to ``s3``, the controller again, ``n0`` to ``n3`` and the controller once more,
and leaves at ``ring_out`` a fixed number of ``ring_clk`` cycles later. Messages leave in the order
they entered, one may enter every cycle, and none is dropped outside reset. The controller performs
a message addressed to it at the ``ring_clk`` edge after the one that takes the message on
``ring_in``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:44
     - ``hop``
     - target node: 0 the controller, 1 to 4 ``s0`` to ``s3``, 5 to 8 ``n0`` to ``n3``
   * - 43
     - ``write``
     - 1 write, 0 read
   * - 42
     - ``done``
     - set by the target; 0 on entry
   * - 41
     - ``error``
     - set by the target for an unknown address; 0 on entry
   * - 40
     - reserved
     - passed unchanged
   * - 39:32
     - ``address``
     - register address at the target
   * - 31:0
     - ``data``
     - write data, or read data on the way out

A node that receives a message with ``done`` = 0 and ``hop`` = 0 performs it: a read puts the
register's value in ``data``, a write stores ``data`` and leaves it in the message. Either sets
``done``. An unknown address sets ``done`` and ``error`` and, for a read, returns 0. A write to a
read-only register sets ``done`` only, and changes neither the register nor ``data``. A node that
receives ``done`` = 0 and ``hop`` above 0 decrements ``hop``. The controller's second visit (between
``s3`` and ``n0``) and its third (before ``ring_out``) leave the message unchanged. So a message
with ``hop`` of 9 or more leaves with ``done`` = 0 and ``hop`` reduced by 9. A message with ``done``
= 1 on entry passes every node unchanged. Slices have no identity input: the hop count is their
address.

Controller registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - read/write
     - 1
     - bit 0 ``enable``: 0 stops both streams (``idx_tready`` and ``fill_tready`` low); other bits read 0
   * - 0x01
     - ``SCRATCH``
     - read/write
     - 0
     - 32 bits, no effect
   * - 0x02
     - ``BUSY``
     - read
     - 0
     - bit k: slice k has an accepted list that the unit does not yet count as returned, as in Fill
       stream rules, and a list counts from its first beat (snapshot)

Slice registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``LISTS``
     - read
     - 0
     - lists completed (words with ``last`` sent), 32 bits, wraps (snapshot)
   * - 0x01
     - ``ACTIVATIONS``
     - read
     - 0
     - valid lanes sent, 32 bits, wraps (snapshot)
   * - 0x02
     - ``REPLAYS``
     - read
     - 0
     - cycles in which the bank select replayed a conflict, 32 bits, wraps (snapshot)
   * - 0x03
     - ``SCRATCH``
     - read/write
     - 0
     - 32 bits, no effect

A snapshot register lives in the ``clk`` domain and is copied to the ring side by a request and
acknowledge handshake that repeats on its own. A read returns a value that the counter held at most
16 ``ring_clk`` cycles earlier. Within 16 ``ring_clk`` cycles after a ring reset ends a snapshot read
returns either 0 or a value that the counter held after the reset ended, because the ring side takes
its first copy only from a request raised after the release. A read therefore never returns a value
from before a ring reset, or a holding register that was never loaded. Within 16 ``ring_clk`` cycles after a core reset ends it may return the value from
before that reset. A count taken during a core reset, before the clear, may include words that the
reset drops. The core side of the handshake has no reset, so a core reset alone never makes
the ring side copy a value while it changes.

Resets
~~~~~~

Both resets are sampled on their own clock and may be asserted and released in any cycle, alone or
together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register of both levels: beat registers, credits, index buffers' pointers,
       pipelines, collector FIFOs, fence counters, fill tile count, snapshot counters
     - ring registers and messages, bank contents
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - every ``ring_clk`` register: ring messages in flight, ``CONTROL`` (to 1), ``SCRATCH``
     - all core state and traffic

``rst_n`` reaches the logic through a synchronizer and registered stages, so the ports follow it four
cycles late. When ``rst_n`` is first sampled low in cycle ``t``, ``idx_tready``, ``fill_tready`` and
every ``act_valid`` are 0 from cycle ``t+4`` until the reset ends, and the core logic of both levels
is cleared at the end of cycle ``t+4``. Up to cycle ``t+3`` the ports work as in normal operation. A
link presents its head word (a held word stays), and a word taken in those cycles is the next word of
the link, in order. An index beat accepted in cycles ``t`` to ``t+3`` is dropped, and a fill beat
accepted in them may or may not have been written, as may one that was in flight before. Every other
word in flight in the core is dropped. At power-up the three ports are unknown until cycle ``t+4``.
When ``rst_n`` is first sampled high again in cycle ``r``, the logic is cleared for the last time at
the end of cycle ``r+3``, and the stream rules above give the cycles in which the readies return.

From the cycle after ``ring_rst_n`` is sampled low, ``ring_out_valid`` is 0, and ``ring_in_valid`` is
ignored in every cycle in which ``ring_rst_n`` is low. The first
message taken after a ring reset is one with ``ring_in_valid`` high in the fourth ``ring_clk`` cycle
after ``ring_rst_n`` is sampled high, counting that cycle as the first.

A ring reset alone sets ``CONTROL.enable`` back to 1, so it never stops the core in mid-transfer. A
core reset alone leaves the ring working, and snapshot reads return the cleared counters once 16
``ring_clk`` cycles have passed.

Slice (sgu_slice)
-----------------

The slice is hardened once and placed eight times. Its port budgets are the same in every
placement. The slice interface edge faces north in R0.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - resets, synchronous to their clocks, registered at the top
   * - ``idx_valid``, ``idx_data``, ``idx_format``, ``idx_last``
     - in
     - 1, 64, 1, 1
     - one index word per cycle from the distributor
   * - ``idx_credit``
     - out
     - 1
     - one-cycle pulse: 64 words of the index buffer are free again
   * - ``act_valid``, ``act_data``
     - out
     - 1, 73
     - one link word per cycle to the collector
   * - ``act_credit``
     - in
     - 1
     - one-cycle pulse: the collector popped one of this link's words
   * - ``fill_in_valid``, ``fill_in_mask``, ``fill_in_addr``, ``fill_in_data``
     - in
     - 1, 4, 10, 128
     - fill beat from the west neighbour or the top
   * - ``fill_out_valid``, ``fill_out_mask``, ``fill_out_addr``, ``fill_out_data``
     - out
     - 1, 4, 10, 128
     - fill beat to the east neighbour
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring message from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring message to the next node
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

Index port and credits
~~~~~~~~~~~~~~~~~~~~~~

The index buffer holds 128 words, used as a circular queue in two halves of 64. After a core reset
the distributor may send 128 words. The slice pulses ``idx_credit`` once each time its read side
leaves a half, so every pulse returns 64 words. Words are taken every cycle that ``idx_valid`` is
high. The distributor never sends more words than it has credit for, and the slice does not check
this.

Activation port and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the slice may send eight words. It sends a word only with a credit, and each
``act_credit`` pulse returns one. ``act_valid`` is high for exactly one cycle per word.

Fill chain
~~~~~~~~~~

A fill beat on ``fill_in`` is registered in the slice's hop register and leaves on ``fill_out`` in the
next cycle with its mask shifted down by one (``fill_out_mask = {1'b0, fill_in_mask[3:1]}``) and its
other fields unchanged. ``fill_out_valid`` is ``fill_in_valid`` registered and is 0 when the shifted
mask is 0. The slice writes the beat into its banks when ``fill_in_mask[0]`` is set: bytes 0 to 7 go
to bank ``2a[1:0]`` and bytes 8 to 15 to bank ``2a[1:0]+1``, word ``a[9:2]``, where ``a`` is
``fill_in_addr``. The write is complete three cycles after the beat is on ``fill_in``. A beat with
``fill_in_mask[0]`` set must not arrive while the slice holds a list.

Ring node
~~~~~~~~~

A message on ``ring_in`` leaves on ``ring_out`` two ``ring_clk`` cycles later, handled as in the
register ring above.

Resets
~~~~~~

Both resets of the slice are synchronous, and its ports follow the reset pins themselves. When
``rst_n`` is sampled low at the end of cycle ``t``, the slice ignores ``idx_valid``, ``fill_in_valid``
and ``act_credit`` in cycle ``t`` and in every later cycle in which ``rst_n`` is low.
``idx_credit``, ``act_valid`` and ``fill_out_valid`` are 0 from cycle ``t+1``, and the slice's logic
is cleared at the end of cycle ``t+1``. When ``rst_n`` is first sampled high again in cycle ``r``, the
logic is cleared for the last time at the end of cycle ``r``, and a word on ``idx_*`` or ``fill_in_*``
or a credit on ``act_credit`` in cycle ``r`` is taken. ``rst_n`` must stay low for at least two
cycles at the slice's pin, because the clock gates open on the edge after the reset reaches the root
enable register. The unit's minimum of 16 ``clk`` cycles (Resets, above) covers it.

``ring_rst_n`` acts in the same way on the ring node: ``ring_in_valid`` is ignored in every cycle in
which ``ring_rst_n`` is low, ``ring_out_valid`` is 0 from the cycle after it is first sampled low,
and one cycle clears the node. A reset of one clock alone leaves the other domain working.

Latency
~~~~~~~

Latency is counted per link word, from the index word that closes it. A link word is closed by the
index word that brings its eighth position together with a ninth (or more), or by the word with
``last``. An idle slice holds no word of any list. On an idle slice and without bank conflicts, the
first link word closed by a word that is on ``idx_*`` in cycle ``t`` is on ``act_*`` in cycle
``t+12`` at the latest, and each further link word closed by the same index word follows one cycle
after the one before (a word of 16 positions with ``last`` closes two, in ``t+12`` and ``t+13``). A
link word whose eighth position is not followed by a ninth waits for the next word or for ``last``,
as Bank conflicts and merges describes. The bench figure ``latency_cycles`` at this level must be at
most 12.

Bank conflicts and merges
~~~~~~~~~~~~~~~~~~~~~~~~~

The compactor hands the bank select up to eight positions at a time (a group). Positions in one
bank and one word are merged into a single read. Positions in one bank and different words
conflict: each cycle the bank select reads, for each bank, the word of the lowest pending lane in
that bank, together with every pending lane that shares that word, and replays the rest in the next
cycle. A group of ``k`` distinct words in its busiest bank takes ``k`` cycles. The packer collects
every pass of a group and writes one link word, so conflicts change timing only, never the words or
their order.

Throughput
~~~~~~~~~~

Without conflicts, with credits available and an index word ready, a slice sends one full link word
(eight activations) a cycle at 25% density or more, that is, while every index word of the list
selects at least 16 positions. Below that no cycle is promised, and the rates in *Harris-SGU plan*,
DECODE_WINDOW, are only averages. An index word counts as ready from the latest cycle that
Latency allows for its first link word, so a link word of such a word leaves by that cycle or in
the cycle after the link word before it, whichever is later. The decoder reads one index word a cycle, so a
list below 12.5% density is limited to 64 positions a cycle.
