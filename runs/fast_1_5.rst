.. ==========================================================================
.. fast_1_5.rst  Fast grade of release 1.5 at 6.734 ns
.. ==========================================================================

Fast grade at 6.734 ns
======================

1 Released layouts at 6.734 ns
------------------------------

r40 (4c67ef2d...) and the raised revision (c92f8c60...) were timed at
6.734 ns with 0.202 ns of setup uncertainty before any fast grade run:

- ``signoff run signoff/frc_fast.toml -D layout=build/p4/final --only timing``
  and the same with ``build/frc_raised/final`` (sign-off's extraction and
  cell views);
- ``flow/endpoints.tcl`` on ``build/p4/17_metal.odb`` and
  ``build/frc_raised/round_1.odb`` (the flow's extraction, with sign-off's
  cell views and with the kit's), every endpoint under 0.4 ns listed;
- the hand-off views of r40 built at 6.734 ns and read by
  ``scripts/check_handoff.py``.

=====================================  ===========================  ===========================
Figure at 6.734 ns                     r40                          Raised
=====================================  ===========================  ===========================
Sign-off setup, slow / typical / fast  -0.187 / +1.421 / +1.915 ns  -0.020 / +1.419 / +1.916 ns
Sign-off hold, slow / typical / fast   +0.259 / +0.170 / +0.076 ns  +0.259 / +0.172 / +0.077 ns
Sign-off endpoints below zero          2 (TNS -0.295 ns)            1 (TNS -0.020 ns)
Flow timing, kit's cells, slow         -0.328 ns, 14 endpoints      -0.171 ns, 3 endpoints
Views, setup slow / typical / fast     -0.328 / +1.416 / +1.900 ns  not built
Views, hold slow / typical / fast      +0.236 / +0.139 / +0.050 ns  not built
core_clk insertion and skew, slow      1.730-2.082 ns, 0.352 ns     1.731-2.085 ns, 0.353 ns
=====================================  ===========================  ===========================

The raised revision's views were not built at 6.734 ns. Its flow timing
with the kit's cells is the same timing as the views' (netlist, the flow's
extraction and the kit's Liberty), which on r40 read -0.3283 ns against
the views' -0.328 ns.

The worst endpoint of each class, on the kit's cells:

::

    r40     configuration read  -0.328  u_config_port.u_request.value[5] -> u_config_port.u_data_word.value[27]
    r40     window compare      -0.240  u_timing_controller.u_matcher.width_upper[1] -> u_timing_controller.outside_window
    r40     macro access        -0.135  u_vertical_scaler.write_data[12] -> u_line_buffer_0_green.u_macro/A_DIN[12]
    r40     filter arithmetic   -0.073  u_filter_green.coefficient[21] -> u_filter_green.product[125]
    r40     across units        -0.061  u_raster_generator.output_line[7] -> u_vertical_scaler.position_next[27]
    raised  configuration read  -0.171  u_config_port.u_request.value[0] -> u_config_port.u_data_word.value[16]
    raised  macro access        -0.154  u_vertical_scaler.write_data[12] -> u_line_buffer_0_green.u_macro/A_DIN[12]

No clock-gate enable came within 0.4 ns. On sign-off's path report of
r40, the configuration read runs from the request register through a
minimum ``nand4_1`` that drives 60 fF at the mode table's read
multiplexer (1.18 ns) and the window compare through ten AOI stages,
all ``p3_cone`` cells of release 1.3's functional ECO:

::

    1 59.9842 1.1155 1.1803 7.3268 v p3_cone_606/Y (sg13g2_nand4_1)
    ...
    -0.2020 8.3843 clock uncertainty
    -0.3950 8.1170 library setup time
    -0.1866 slack (VIOLATED)

Measured against the project's clock targets at 6.734 ns (skew 0.337 ns,
insertion 2.020 ns), r40's tree misses both. The start chosen from these
figures is a new implementation of release 1.4's synthesized netlist on
the base floorplan (specification section 12.2).

2 Run 1
-------

``make fast`` at commit 368c1fb, 8 threads, from release 1.4's
synthesized netlist (``build/p4/synth/frc.v``, 40,325 cells), with the
base flow and ``flow/settings_fast.tcl`` (repair behind the tree to
0.20 ns; every other setting the base's).

==============================  =================  ===============
Stage                           WNS, flow (ns)     Hold, flow (ns)
==============================  =================  ===============
Placement                       -0.28 (TNS -0.60)  -0.70 (no tree)
Behind the tree, repaired       +0.28              +0.10
Routed                          +0.17              +0.06
Routed round, before            -0.03              +0.04
Routed round, after             +0.34              +0.05
==============================  =================  ===============

The repair behind the tree found 266 endpoints under its margin, removed
1,955 buffers and inserted 956. Global routing ended with one gcell edge
one track over its adjusted capacity, with free tracks, as the base flow
does; the router left 0 violations and 0 antenna violations after one
repair round (272 antenna nets at global route). The routed round added
179 setup buffers, resized 3 delay cells to buffers and added 1 hold
buffer. The spare stage placed 627 cells in 33 clusters (25 on the grid,
8 by the control units) with every other cell in place.

Sign-off's timing groups on the result (``--only
parasitics,slack,electrical,clocks,corners``, all passed):

=====================================  ==========  ==========  ==========
Slack (ns)                             Slow        Typical     Fast
=====================================  ==========  ==========  ==========
Setup, func                            +0.446      +1.440      +1.972
Hold, func                             +0.227      +0.146      +0.071
Setup, shift                           +0.786      +3.314      +4.729
Hold, shift                            +0.227      +0.146      +0.071
=====================================  ==========  ==========  ==========

Clock latency 1.811 ns, skew 0.291 ns, port skew 0.147 ns, clock slew
61 ps (sign-off figures). The project's clock check at 6.734 ns:

::

    core_clk  slow  registers  7883 macros 16  insertion 1.705-1.996 ns  skew 0.291 ns
    cap_clk   slow  registers   689 macros  2  insertion 1.031-1.152 ns  skew 0.122 ns
    core_clk  fast  registers  7883 macros 16  insertion 0.784-0.960 ns  skew 0.176 ns
    clock check: 0 failures

The floorplan check gives 54.6% utilization of the design's cells
(54.7% with the spares) and chains of 1,126 to 1,127 flops on core_clk
and 689 on cap_clk. The layout holds 55,508 placed instances without
fill (r40 56,653): 7,439 buffers against r40's 8,754, and 3,164 clock
tree cells against 3,007.

Run 1 met every timing and clock target of the plan, but its abstract
was no drop-in for the base's (section 3).

3 Runs 2 and 3
--------------

The LEF comparison of run 1's abstract with r40's (``make lef-compare``)
failed on 381 of 427 ports:

::

    FAIL pin adc_pixel1[15]: shapes differ, ('Metal3', 'RECT', (0.0, 958.34, 0.72, 958.54)) against ('Metal3', 'RECT', (0.0, 956.66, 0.72, 956.86))
    FAIL and 361 more
    compare_lef: FAIL

The pin placer orders each edge's pins by the netlist that it reads, and
release 1.4's netlist is not release 1.2's, from which r37's pins were
placed. The fast grade's pin stage now takes every port's shape from the
base layout's pin stage (``flow/pins_base.tcl``). Design review F1 moved
the crossing bound to 6.734 ns in the same rebuild.

Run 2 stopped in the route stage, whose check found the repairs on
global routes leaving one gcell edge over capacity:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Error: route.tcl, 68 repairs leave 1 gcell edges over capacity

The edge (capacity 16, usage 17, upright layers) lies at the mouth of the
east column's green channel, at the strip's edge beside
``u_line_buffer_3_green``'s pin edge (x 1,649 to 1,656 um, y 1,310 to
1,318 um). The macro's write data drivers (``A_DIN[0]`` to ``A_DIN[4]``)
were placed on that corner, just past the channel's end, where the
mouth blockage stops. A trial with Metal4's reserve halved moved the
capacity to 17 and the usage to 18 at the same edge, so it was dropped.
Run 3 extends the fast grade's mouth blockages 7.2 um (one gcell) past
each channel along the macros (``mouth_overhang``; 0 in the base).

===============================  ================  ================
Stage (flow timing, ns)          Run 1             Run 3
===============================  ================  ================
Placement, WNS                   -0.28             -0.70
Behind the tree, WNS / hold      +0.28 / +0.10     +0.49 / +0.10
Routed, WNS / hold               +0.17 / +0.06     +0.49 / +0.05
Routed round, after              +0.34 / +0.05     +0.45 / +0.06
Global route, edges over         0 after repair    0, and 0 after repair
Router violations, antennas      0, 0              0, 0
Routed round: added              180               2 (hold)
Placed instances without fill    55,508            55,798
===============================  ================  ================

Run 3's placement stage reads worse than run 1's at ideal clocks, on the
fetch's read request into the vertical scaler's collision register
(-0.70 ns) and the write data clock gate (-0.41 ns), which the repair
behind the tree closes. That repair ends 0.21 ns better than run 1's,
so the routed round needed no setup buffers. The hand-off views of run 3 (``make fast-handoff-check``
at commit dd9e330) read setup +0.455, +1.678 and +2.065 ns and hold
+0.210, +0.118 and +0.056 ns at the slow, typical and fast corners, and
the project's clock check reads core_clk 1.627 to 1.910 ns with 0.284 ns
of skew at the slow corner. The abstract equals r40's in outline, pins
and obstructions (``make lef-compare``: 429 pins, 0 with other shapes,
23 obstruction shapes; antenna figures differ on 356 pins).
