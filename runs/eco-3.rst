eco-3: the ECO on the routed slice of slice-route-11
===================================================

The ECO stage (``make slice-eco``) on a copy of runs/slice-route-11's routed slice, whose stage keys
match the committed flow once the global route's setup margin is taken out again (``587ef82``). It
extracts, reports, repairs slew, setup and hold in a second session and routes the changed cells
again with their neighbours. In runs/slice-route-11 that route went down to 58 violations, and then
every second pass took 7.5 minutes and 33 GB and removed one.

Repair
------

The first session reads the same figures as before, and hold is now repaired up to the slice's 15 ps
margin (``aa534da``), since the fill hops read +3.8 ps here and -8.3 ps in sign-off.

::

   eco: setup -99.1 ps, hold 3.8 ps (5_4_eco_before.rpt)
   eco: 204 slew and capacitance violations
   [INFO RSZ-0038] Inserted 59 buffers in 50 nets.
   [INFO RSZ-0051] Resized 369 instances: 39 up, 0 up match, 0 down, 330 VT
   [INFO RSZ-0043] Swapped pins on 27 instances.
   final |  0 | 369 | 0 | 2 | 27 | +0.0% | -22.333 | -23.4 | -23.4 | 2 | u_index_port/u_data_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 233 hold buffers.
   eco: 678 instances added, resized or moved, 2671 with their neighbours; 5713 nets routed again

Route
-----

The route now stops after seven passes and hands what is left to the rip-up rounds (``488e911``, then
``3e48f6c``, because ``-droute_end_iter`` names the last pass and 7 still ran an eighth).

===========  ======================================  =====================================
attempt      passes (violations)                     end
===========  ======================================  =====================================
1, 2         pass 0 in progress                      killed by the kernel when memory ran out
                                                     (20.7 and 21.5 GB, with the top's detailed
                                                     route and two bench builds running)
3            29543 2052 934 139 88 82 82, then an    killed when memory ran out at 36 GB
             eighth pass
4            29543 2052 934 139 88 82 82 (36 min);   stopped in round 1
             round 1: 532 121 119 95 95
5 (swapped   30084 2058, then DRT-1231 at             round 1 on 829 nets still running at
pins         ``u_ring_node/ring_out_data[9]/SE``;     landing
routed       after the rip-up of its four cells:
again)       31410 3142 2211 ... 1300 1286 1279
===========  ======================================  =====================================

The violations left were 54 of 88 on M1, and most were shorts between two nets of one cell::

   violation type: Short
           srcs: net:u_front/u_decoder/u_order/_15100_ net:u_front/u_decoder/u_order/_15105_
           bbox = (49.7520, 86.2360) - (49.7700, 86.2580) on Layer M1

repair_timing swapped the nets of equivalent inputs on 27 cells. Such a cell keeps its master and its
place, so the ECO did not count it as changed, and its old wires still ended on the other pin: two
shorts for each of the 27 cells. Ripping up the named nets did not help, since the rip-up rounds
guide only the nets that lost their wires and the neighbouring cells' wires stayed. From ``35a77ae`` on,
a cell whose pins carry the same nets in another order counts as changed. It keeps its place and loses
its wires with its neighbours.

With the swapped cells routed again (attempt 5: 697 cells changed, 2,763 with their neighbours,
5,879 nets), no violation is left on M1. The route first stopped in its second pass on DRT-1231, a pin
without access point on a scan input of the ring node, which the ECO handles by ripping up that cell
and its neighbours and starting the router again. The second start ended its seven passes at 1,279
violations on M2 to M5, mostly end-of-line keep-out (586), shorts (292) and spacing (199), where the
first start of attempt 4 had reached 82. Why the restart converges so much worse was not found
before landing. The database after the failed start was not checked, and neither was whether the
restarted global route left the ripped nets on other layers. Round 1 of the rip-up had begun on
829 nets at landing.

Not run: the slice's finishing, views and whole sign-off run on a repaired route. The slice of
record stays the unrepaired route of runs/slice-route-11.
