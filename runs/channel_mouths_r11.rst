.. ==========================================================================
.. channel_mouths_r11.rst  Channel mouth overflow after the capture-reset fix
.. ==========================================================================

Channel mouth overflow after the capture-reset fix
==================================================

1 Symptom
---------

Commit 81d7f78 added a reset synchronizer, six settle flops and two
polarity registers (39,821 synthesized cells against 39,801). The placement that
followed overflowed global routing again, and the route step stopped
ahead of repair (r11)::

    [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 56 tracks
    Error: route.tcl, 33 global routing leaves 36 gcell edges over capacity

The edges lay in the green channel of the east column, 15 to 65 um from
its mouth (x 1,677 to 1,728 um, y 1,188 to 1,290 um), on Metal1 and
Metal5. Their nets were the channel's read and held data and the green
filter's sample and product registers, which the placer had drawn into
the mouth. The layout of r10 had the same structure with no track to
spare, so any change of the netlist could tip it.

2 Trials
--------

Each trial was judged at global routing on the same netlist, 4 threads.
Overflow is in tracks, before and after the repairs on global routes.

=====  ==============================================  ==========  ==========
Run    Change from r11                                 Before      After
=====  ==============================================  ==========  ==========
r12    placement density 0.55                          55          stopped
r13    Metal1 at 0.4, Metal5 at 0.05                   10          stopped
r14    r13 and 48 um channel-side mouth blockages      14          stopped
r15    48 um channel-side mouth blockages              58          stopped
r16    channel 108 um                                  2           stopped
r17    r14 with Metal3 and Metal4 at 0.05              17          stopped
r18    channel 108 um, Metal1 at 0.4                   0           2
r19    channel 108 um, strip mouth blockage 36 um      13          stopped
r20    channel 115.2 um                                0           2
r21    channel 115.2 um, Metal1 at 0.4                 0           0
r22    r18 with hard strip mouth blockages             1           stopped
r23    channel 115.2 um, hard strip mouth blockages    0           0
=====  ==============================================  ==========  ==========

A lower density and blockages inside the channel only moved the cells,
and with them the overflow, further along the channel (r12, r15). Lower
adjustments gave little and were dropped, since the placer reads them
too (r13, r17). Capacity in the channel itself helped (r16, r20), and
what was left after the repairs sat in the first gcell of the strip at
the mouth corners, where hold and repair buffers were legalized into the
soft blockage (r18, r20). A hard blockage keeps them out (r23).

3 Fix
-----

The channels are 115.2 um, one gcell more than r10, and the strip-side
mouth blockages are hard. The bank grows to 1,072.8 um and still clears
the north strip. r23 routed with no overflow before or after the repairs,
0 router violations and 0 antenna faults, at +1.15 ns setup and +0.03 ns
hold on global routes.

4 Not checked
-------------

Only r23 and the main run that followed it were routed in detail. r21
reached the same overflow with soft blockages and a lower Metal1
adjustment and was not routed.
