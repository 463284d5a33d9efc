.. ==========================================================================
.. route_knots_r25.rst  Routing after the reset-domain fix, r25 to r30
.. ==========================================================================

Routing after the reset-domain fix
==================================

1 Symptom
---------

The reset-domain fix (R16 of the design review) changed the capture FIFO
side resets, the capture reset synchronizer and the frame buffer's abort
condition (39,905 synthesized cells against 39,821). The placement that
followed stopped at the first global route (r25)::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Error: route.tcl, 33 global routing leaves 2 gcell edges over capacity

Both edges were in the first gcell of the filter strip at a channel mouth,
right under the corner of the upper macro of the pair: Metal1 at the east
red mouth (x 1,648.8 um, y 950.4 um) and Metal2 at the west green mouth
(x 1,339.2 um, y 1,310.4 um), one track over each.

2 Trials
--------

Every run below used 8 threads on the same netlist. Overflow is in gcell
edges over the adjusted capacity.

=====  ==================================================  ==========  ==========
Run    Change from r25                                     First GR    After repair
=====  ==================================================  ==========  ==========
r26    region adjustment of 0.1 on Metal1 and Metal2       19          stopped
       inside the mouth blockages
r27    Metal1 adjustment 0.45                              1           stopped
r28    stop moved behind the repairs' incremental route    2           2 (stale)
r29    first route's markers cleared before the            2           0
       incremental route
r30    r29 and the knot rerouted after detailed routing    2           0
=====  ==================================================  ==========  ==========

A region adjustment adds to the layer's reduction instead of replacing
it, so r26 took capacity away from the mouths and was dropped. r27 only
moved the edge and was dropped as well, since it changes the margin of the
whole die for one gcell.

In r28 the repairs' incremental route reported the same two edges, but
the router also printed::

    [WARNING GRT-1279] This global route stored no congestion markers. The 2 markers
    in category "Global route" are from an earlier global route

The incremental route had in fact cleared both edges. The route stage
now deletes the first route's markers before the repairs, records the
first route's edges in the log, and stops only on edges left after the
repairs, ahead of detailed routing.

3 Detailed routing
------------------

r29 reached detailed routing with no overflow and left one violation after
four rounds, a Metal2 spacing between the wires to two neighbouring pins
of the western FIFO macro (``B_ADDR[7]`` and ``B_BIST_ADDR[6]``, at
x 289.3 um, y 1,244.2 um). With the route not closed, the antenna check
found 193 nets over the Metal4 ratio. A second call of the router from the
same wires ended the same way. Routing the two nets again from their
guides, with their wires removed, closed the route with no violation and
no antenna fault. The route stage now does this for the nets named in the
router's report, at most twice (r30).

4 Result
--------

r30 routed with 0 router violations and 0 antenna faults. Its route-stage
timing, on the flow's own extraction at 7.50 ns, was +0.81 ns setup and
+0.06 ns hold. The sign-off figures of r30 are in ``signoff_r30.rst``.

5 Not checked
-------------

Only r29 and r30 were routed in detail. The mouths still have no track to
spare on the first global route, so a later netlist change can tip them
again.
