.. ==========================================================================
.. channel_mouths.rst  Global route overflow at the bank channel mouths
.. ==========================================================================

Global route overflow at the bank channel mouths
================================================

1 Symptom
---------

With three horizontal taps (39,800 cells) the first routed layout (r02)
overflowed global routing by 3,882 tracks, 3,749 of them horizontal. The
overflow sat in the bank channels at the filter strip, most of it in the
green channel of the west column::

    [INFO GRT-9010] 1670 gcell edges exceed the adjusted capacity by 3882 tracks; all have free tracks.
    comment: capacity:19 usage:30 congestion:11
    bbox = (1317.6000, 1180.8000) - (1324.8000, 1188.0000) on Layer -

The detailed router still closed with no violation, so the overflow was
against the adjusted capacity only. It was mended before any layout went
further.

2 Cause
-------

The route guides of r02 were cut at the channel's end (x 1,330 um). Of
the 324 nets that cross it, most run between the DOUT registers, the
``a22oi`` cells of the 4:1 read selects and the strip. Each select gathers
bits 16 apart, which lie 180 um apart along the macro, and the placer pulls
the selects to the strip, so all 64 read wires of each macro run to the
channel's end. The write and held data (128 nets) enter there as well.
An 80 um channel gives about 256 horizontal tracks on Metal3 and Metal5
after the adjustments of r02 (0.5 and 0.15), and Metal1 was not routed.

A density cap at the mouth (r03) emptied it of cells but left the wires,
and the overflow moved 200 um west. A cap over the whole channel (r05)
acted as a hard blockage: the registers left the channels, and overflow
rose to 11,227 tracks with the placed design 0.95 ns short. Both were
dropped.

3 Fix
-----

The channel was given the capacity that its traffic needs:

- Metal1 is routed, with an adjustment of 0.5; Metal2 keeps 0.3, and the
  upper layers, which carry only via stacks, keep 0.1.
- The channel is 100.8 um and the gap between pairs 7.24 um, so the bank
  keeps its height (1,029.6 um against 993 um before).
- The macro edges that face a channel or the strip lie on the 7.2 um
  gcell grid, so no gcell at a mouth is cut by a macro.
- A soft blockage keeps cells out of the first 24 um of the strip beside
  each channel mouth, where the channel's wires turn onto Metal2.

The route step now stops when global routing leaves any gcell edge over
capacity, before repair and again after it.

4 Figures
---------

Each step was judged at global route. The table gives the overflow of the
first global route of each run.

=====  =====================================  ==============  ============
Run    Change                                 Overflow        Setup (ns)
=====  =====================================  ==============  ============
r02    stock adjustments, Metal2 to Metal5    3,882           +0.14 (est.)
r03    density cap 30% at the mouths          3,911           not kept
r04    Metal1 routed, adjustments lowered     39              +1.00
r06    channel 90 um, pair gap 5 um           1               +1.06
r07    channel 100 um                         4               stopped
r08    upper layers at 0.1                    3               stopped
r09    macro edges on the gcell grid          5               stopped
r10    soft blockage at the mouths            0               +0.85
=====  =====================================  ==============  ============

At r10 the repairs on global routes (758 hold buffers) also left no
overflow, and the router ended with no violation and no antenna fault.
Setup was taken after extraction at both corners. Global-route-only trials
on the r02 placement (Metal3 at 0.3: 900 tracks; Metal2 at 0.3 and Metal3
at 0.15: 294; with Metal1: 74) showed that adjustments alone would not
close the mouths.

5 Not checked
-------------

The read selects still sit near the strip; a placement that keeps each
select beside its first input would halve the read wires in the channel,
but the placer has no such constraint. Routing time and violations were
watched only at the router's own checker; the sign-off deck run is in
``signoff_r10.rst``.
