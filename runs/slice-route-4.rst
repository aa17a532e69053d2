slice-route-4: the first detailed pass stops at macro pins that no M3 track crosses
===================================================================================

``make slice-final`` on the committed flow (6 threads), with the counter snapshot in the east channel
fence and the macros' M4 pins on the M4 tracks (runs/slice-route-3).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 1,101 s
     - 
   * - clock tree and repair
     - 1,656 s
     - setup -6.9 ps (TNS -21.0 ps) at SS, hold +1.6 ps at FF (``4_cts_timing.rpt``)
   * - global route
     - 772 s
     - 420 gcells of overflow kept (``-allow_congestion``)
   * - detailed route
     - stopped by hand after 58 minutes
     - 15,267 violations at 70% of the first pass, and 15 nets that the router could not route

The first pass printed the same 15 failures as the detailed route of runs/slice-route-2, net for net
and route box for route box, although the macros had since moved 24 nm up and the cells had been
placed again::

    Failed to find a path between pin g_bank\[5\].u_bank/u_ram/rd_out[0] and source aps:
    ( 309 107 3 ) (Idx) / ( 131670 1164 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net bank_data\[320\] in worker of routeBox ( 131670 0 ) ( 135660 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_front/read_data\[12\] in worker of routeBox ( 51870 87780 ) ( 55860 91770 ).

In slice-route-2 such errors ended the stage when the first pass finished, so this run was stopped.

Cause
-----

Every failure lies at the pin edge of banks 5 and 7 (the east column, R0 at x = 133.974 um) or of
the index buffer (MY, pin edge at x = 54.800 um), and none at the other six banks. A failing gcell
holds almost nothing else: around ``rd_out[0]`` of bank 5 there are a tap cell and the VSS rail, and
the global route's guide covers the pin on M4. The macro LEFs cover the whole macro with an
obstruction on M1 to M4, and each pin is a 24 nm square on M4 inside it at the macro's edge. The M3
tracks run at x = 9 + 36k nm. For the six banks that routed, a track crosses every pin (banks 1 and 3
3 nm from the pin centre, banks 0 and 2 5 nm, banks 4 and 6 11 nm). For the east column (pins from
133,974 to 133,998 nm, tracks at 133,965 and 134,001) and for the buffer (pins from 54,776 to 54,800
nm, track at 54,801) none does.

Fix
---

``slice_geometry.tcl`` now moves such a macro by less than one track pitch until its pin centres lie
on an M3 track, and stops the floorplan if any macro is left without a track across its pins. The east
column moves 21 nm west (x = 133.953 um, the east channel is 17.029 um wide) and the buffer 13 nm east
(x = 46.453 um). The check was run once with the east column's old position and stopped the script::

    Error: macro at x 133.974 R0 has no M3 track across its pins

The slice is rebuilt from the floorplan with this change (runs/slice-route-5).
