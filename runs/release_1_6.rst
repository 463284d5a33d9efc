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

Sign-off of these layouts (``signoff_1_6.rst``) passed, but two project
checks failed on them. ``make check-clocks`` found the capture FIFO's read
ports of r41 0.189 ns ahead of their registers' mean at the slow corner,
over the 0.1875 ns (7.50 ns) and 0.1805 ns (7.22 ns) that half the skew
target allows::

    FAIL core_clk at slow: u_capture_fifo.u_memory_high.u_macro/B_CLK at 1.861 ns, -0.189 ns from its registers' mean
    FAIL core_clk at slow: u_capture_fifo.u_memory_low.u_macro/B_CLK at 1.862 ns, -0.189 ns from its registers' mean

and ``make check-clocks-fast`` found the fast grade's insertion delay at
2.102 ns against 2.020 ns. The clock tree stage now puts a buffer in front
of each macro clock pin that lies more than a quarter of the skew target
ahead of the mean on placement estimates (8 pins of r41, among them the
two read ports, and 12 of the fast grade). For the fast grade, tree-stage
trials from its placement gave these latencies at the slow corner:

=====================================  ===================
Tree settings (skew bound, cluster)    Latency (ns)
=====================================  ===================
0.15 ns, 60 um (base)                  1.92 to 2.07
0.25 ns, 60 um                         1.72 to 1.98
0.35 ns, 60 um                         1.60 to 1.95
0.15 ns, 90 um                         1.93 to 2.06
0.20 ns, 90 um                         1.69 to 1.91
0.25 ns, 90 um                         1.85 to 2.09
=====================================  ===================

The fast grade takes 0.20 ns and 90 um (``flow/settings_fast.tcl``). A
trial with the mouth's free area back at 24 um gave 1.95 to 2.11 ns, so
the wider mouth is not the cause. After the change the project's clock
check passes on all three revisions:

==================  ======================  =========  ===================
Layout              core_clk insertion      Skew       Target
==================  ======================  =========  ===================
r41                 1.877 to 2.135 ns       0.258 ns   0.375 / 2.250 ns
Raised              1.877 to 2.135 ns       0.258 ns   0.361 / 2.166 ns
Fast grade          1.584 to 1.878 ns       0.294 ns   0.337 / 2.020 ns
==================  ======================  =========  ===================

The flow's own figures of the delivered layouts are listed below, with 8
threads. Slack is that on the extracted routed block after the routed
round, with sign-off's cell views and the kit's.

=================  ========  ==========  =========  ========  ========  ===============
Layout             Period    WNS (ns)    Hold (ns)  Overflow  DRC       Routed round
=================  ========  ==========  =========  ========  ========  ===============
r41                7.50 ns   +0.85       +0.05      1         0         1 hold buffer
raised, round 1    7.22 ns   +0.73       +0.05      ECO       0         3 cells
f4                 6.734 ns  +0.35       +0.06      0         0         3 hold buffers
=================  ========  ==========  =========  ========  ========  ===============

Overflow is that of the first global route, in gcell edges; r41's one edge
was cleared by the repairs on global routes, so no edge was left for the
detailed router. The raised revision's round works to a setup margin of
0.60 ns, which r41 almost holds at 7.22 ns, so it changed three cells and
rerouted six nets.
