slice-route-1: detailed routing refused after global routing overflowed over the banks
=====================================================================================

Global and detailed routing of the database of runs/slice-cts-2 in a flow variant, with
``GENERATE_ARTIFACTS_ON_FAILURE = 1`` (6 threads). Global routing ended as before, in 32:47::

    M2              434009        257576           59.35%             3 /  0 / 858
    M3              628353        398548           63.43%             0 /  4 / 388
    M4              495367        166884           33.69%             1 /  0 / 295
    M5              470684         98327           20.89%             0 /  4 / 88
    Total          2028413        921335           45.42%             4 /  8 / 1629
    [ERROR GRT-0116] Global routing finished with congestion.

The stage wrote its database, but it holds no routes, and the detailed router stops at once::

    Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` ...

So the overflow cannot be left to the detailed router, and nothing was routed.

Cause
-----

Binning the 1,445 entries of the congestion report by 10 um shows no overflow in the north strip.
All of it lies in the bank band (y below 90 um): over columns 1 and 2 (x 80 to 120 um, the two
columns that stand back to back between the channels), over column 3, and at the east channel's
mouth. 1,069 of the entries are horizontal, and M2 and M4 have no capacity over a bank. The nets
named most often are ``channel_data`` (835 entries), ``write_data`` (256) and the compactor's
``group_position`` (168). Their pins show why::

    channel_data[117]   g_channel[0] driver at (78.5, 33.5)   u_crossbar sink at (126.0, 37.8)
    channel_data[81]    g_channel[0] driver at (80.2, 33.8)   u_crossbar sink at (127.7, 33.8)
    g_channel[0]/_0022_ g_channel[0] register at (79.7, 30.2) g_channel[0] gate at (119.9, 34.8)

The global placer sees the banks only as fixed cells, not as routing blockages, so it put the
crossbar (which takes both channels' data), part of the bank select and a few of channel 0's cells
into the east channel, halfway between the channels. Every net from the west channel to them then
runs straight across columns 1 and 2 at bank height. By cell count, 414 crossbar cells sit at x 110
to 140 um, and the bank wrappers of banks 0 and 2 sit in the east channel's mouth, 100 um from their
banks.

Fix
---

``slice_east_fence.tcl`` fences the east channel during global placement. It holds channel 1
(3,226 cells, 342 um2, about 32% of the channel's free area) and the wrappers of banks 4 to 7, and
keeps every other cell out, so the crossbar, the bank select and channel 0 stay in the strip and the
west channel. ``slice_fence_release.tcl`` removes the fence before legalization, so that the repair
buffers may still go anywhere. The wider regions of runs/slice-place-3 are not repeated: they held
the decoder's rank-order stage in a channel, and this fence holds only the unit that the channel
serves. The run that follows is slice-place-4.
