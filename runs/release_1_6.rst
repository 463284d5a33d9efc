.. ==========================================================================
.. release_1_6.rst  Layouts of release 1.6
.. ==========================================================================

Layouts of release 1.6
======================

1 Start
-------

Release 1.6 repairs two faults of the capture measurement
(``capture_check.rst``). The repair adds seven ``cap_clk`` flops to the
sync duty counters, a comparison that takes a level without a whole run
as saturated, a gate on the vsync edge, and a changed count branch in the
period measurement, so it reaches the capture unit's polarity, line and
frame logic and the timing controller. r40's spare flops have their
clocks tied low and sit off the ``cap_clk`` tree, which serves the west
strip only, and the fast grade of release 1.5 is a new layout of its
netlist already. Each revision of release 1.6 is therefore a new layout
of release 1.6's synthesized netlist (40,404 cells, 38,509 logic cells,
8,579 flops) on the base floorplan, run by the flow's own stages:

- r41, the base layout at 7.50 ns, with r37's pin shapes
  (``flow/pins_base.tcl``), the routed timing round and the spare plan;
- the raised revision, the timing round at 7.22 ns on r41;
- the fast grade f4 at 6.734 ns, the same stages with
  ``flow/settings_fast.tcl``.

r37 is built up to its pin stage only. The ECOs of releases 1.3 and 1.4
and r38 to r40 are built by ``make final`` at commit 2ea7aec.

2 Runs
------

The first r41 stopped in the route stage. The first global route left one
upright gcell edge a track over its adjusted capacity, and the repairs
did not clear it::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Error: route.tcl, 68 repairs leave 1 gcell edges over capacity

    violation type: Vertical congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (1656.0000, 950.4000) - (1663.2000, 957.6000) on Layer -

The edge lies in the gcell column at the east edge of the filter strip,
beside the corner of the east column's red channel (line buffers 2 and 3,
red) below ``u_line_buffer_3_red``, whose pins face the channel. The
mouth's free area reached 24 um into the strip and 7.2 um past the channel
along the macros, so no cell stood in that gcell, but the cells placed
beside the free area ran their upright wires along the strip's edge into
the channel. Two trials from global placement, with 3 threads, each cleared
the edge:

=================================  =========  =========  ========  ===========
Free area at each mouth            Overflow   WNS (ns)   DRC       Metal5 (mm)
=================================  =========  =========  ========  ===========
24 um wide, 7.2 um past (run 1)    1          stopped    stopped   stopped
36 um wide, 7.2 um past            0          +0.95      0         750.3
24 um wide, 14.4 um past           0          +0.91      0         761.0
=================================  =========  =========  ========  ===========

WNS is the flow's slack after routing, before the routed round. The wider
area keeps the cells five gcells from the strip's edge, so their upright
wires leave the edge column, and it gave more slack and less wire; it is
now the setting of every revision (``mouth_width`` in
``flow/settings.tcl``). The fast grade took the same stages and settings
and routed with no edge over capacity at its first run.

The flow's own figures of the delivered layouts are listed below, with 8
threads. Slack is that on the extracted routed block after the routed
round, with sign-off's cell views and the kit's.

=================  ========  ==========  =========  ========  ========  ===============
Layout             Period    WNS (ns)    Hold (ns)  Overflow  DRC       Routed round
=================  ========  ==========  =========  ========  ========  ===============
r41                7.50 ns   +0.78       +0.06      0         0         1 hold buffer,
                                                                        1 cell resized
raised, round 1    7.22 ns   +0.66       +0.06      ECO       0         1 cell
f4                 6.734 ns  +0.33       +0.06      0         0         2 hold buffers
=================  ========  ==========  =========  ========  ========  ===============

The raised revision's round works to a setup margin of 0.60 ns, which r41
already holds at 7.22 ns, so it changed one cell and rerouted two nets.
