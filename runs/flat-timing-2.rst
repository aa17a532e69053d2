flat-timing-2: the routed top of top-route-14 with the slice of slice-route-11
==============================================================================

The project's flat timing (``make flat-timing``, 3 threads) on the netlist and SPEF that the top's
whole sign-off run wrote for runs/top-route-14, and on those of the slice's whole sign-off run on
runs/slice-route-11 (read once for each of the eight placements, ``PD_SLICE_SIGNOFF`` pointing at that
run's folder). Neither level had its ECO repair, and the top was built on this slice's views. Run on
``35a77ae``'s scripts; the corners were then run again on ``ae2a08a``, which adds the worst paths to
the log and leaves the verdicts alone.

.. list-table::
   :header-rows: 1

   * - item
     - flat-timing-1 (top-route-5, slice-route-8)
     - flat-timing-2, SS
     - flat-timing-2, FF
   * - setup, every path
     - -385.2 ps at SS (TNS -158.9 ns)
     - -211.7 ps (TNS -95.3 ns)
     - not reported
   * - hold, every path
     - -214.4 ps at SS, -258.0 ps at FF
     - -70.5 ps (TNS -14.0 ns)
     - -123.9 ps (TNS -9.0 ns)
   * - fill hops, worst
     - +54.2 ps at FF (n1 to n2)
     - +268.1 ps (n1 to n2)
     - +112.0 ps (n1 to n2)
   * - ring hops, worst
     - -5.8 ps at FF (top to n0)
     - +217.4 ps (top to n0)
     - -7.3 ps (top to n0)
   * - parasitics
     - 50 loaded drivers without, in part
     - none missing (2,623 drivers without a load left out)
     - the same

Every fill hop and every ring hop between slices holds at both corners, the tightest being the two
that cross the root split (s1 to s2 and n1 to n2, 112 ps at FF). The ring's entry into the north row
misses again, ``u_ring_controller/north_out_valid`` to ``u_slice_n0/u_ring_node/message_valid`` at
-7.3 ps at FF, while the same hop into the south row holds by 5.6 ps.

The worst hold paths at FF are not between the levels. The three worst of the ``clk`` group are the
fill stream's inputs into the fill sequencer (``fill_tvalid`` -40.0 ps, ``fill_tdest[6]`` -36.1 ps),
as in the top's own sign-off run. The three worst of ``ring_clk`` are the ring outputs
(``ring_out_valid`` -123.9 ps, ``ring_out_data[32]`` -100.1 ps)::

   228.1  228.1   clock network delay (propagated)
   ...
   293.5   data arrival time
   409.4  409.4   clock network delay (propagated)
   417.4 ^ u_slice_s0/u_snapshot/ring_value[38]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  417.4   output external delay

The port budgets are placed at the mean register arrival of each clock (``at_mean_arrival``). Timed
alone, the top sees only its own registers, so the reference for ``ring_clk`` lies near its own
launching registers. In the flat netlist the mean includes every slice register behind the slices'
own ``ring_clk`` trees, and the reference becomes a slice register at 409.4 ps, 181 ps after the top's
launching register. The ring outputs then miss hold by the difference. Which of the two means the
chip's receiver will see is an integration question, and doc/integration.rst does not answer it yet.
The analysis sessions of runs/top-route-12 read the reference pin 181 ps late as well, which points
to the same mechanism there. That was not checked.

At SS the worst hold path is an input as well, ``idx_tdest[0]`` into the distributor at -70.5 ps,
where the top alone read -21.7 ps. The input budgets hang on the ``clk`` reference in the same way,
so we take it for the same effect.

The worst setup paths at SS are the index wires of runs/top-route-14, now timed to the slice's own
port register: ``g_slice[7].beat_last[0]`` to ``u_slice_n3/u_index_port/word_last`` at -211.7 ps and
``g_slice[3].beat_format`` to ``u_slice_s3/u_index_port/word_format`` at -207.7 ps, against -157.4 ps
at the slice pin in the top's own run. They are the longest runs from the distributor at the west end
to the east column.
