.. ==========================================================================
.. signoff_1_5.rst  Sign-off and release 1.5 of the three revisions
.. ==========================================================================

Sign-off and release 1.5
========================

1 Runs
------

Release 1.5 holds the base layout r40 and its raised revision, both
release 1.4's, and the fast grade at 6.734 ns (``fast_1_5.rst``). Each
run below built every layout from a clean clone into an empty build
folder, with one make at a time. The DEF digests are listed below.

==========================  ==============  ===================  ===================
Layout                      DEF digest      Record, 075dc84      Release, f4ab8d5
==========================  ==============  ===================  ===================
r37 (``build/frc``)         83e46668...     same                 same
r38 (``build/p3``)          882fc68a...     same                 same
r39 (``build/p4``)          4c4a7c02...     same                 same
r40, base                   4c67ef2d...     same                 same
Raised, round 1             c92f8c60...     same                 same
Fast grade                  2efcfc36...     same                 same
==========================  ==============  ===================  ===================

The first five are release 1.4's byte for byte, after the crossing bound
of the constraints became the core period in force (7.22 ns for both)
and the fast grade's settings joined the flow. The fast grade's DEF is
the working build's, and its GDS holds the same layout as the working
build's (``strmcmp``, equal); the GDS files differ in their time stamps.

- ``make signoff SIGNOFF_FLAGS=--record`` at commit 075dc84 took 126 min
  54 s with the project checks. It gave SIGNOFF PASS on ``frc`` (31
  checks), ``frc_raised`` (30) and ``frc_fast`` (30), and 25 passed on r39.
  The base and raised rows of ``runs/signoff.csv`` came out unchanged,
  and the fast grade's 21 rows were committed in f4ab8d5. Every project
  check of the three revisions passed.
- In the same clone, ``make handoff-check raised-handoff-check
  handoff-check-case`` read back the base and raised views, and every
  planted fault of the hand-off check was rejected, among them
  ``period_short.sed`` on the new slack bounds.
- The kit's extra DRC rules ran on the fast grade's GDS of the same clone
  (``signoff run signoff/frc_drc_extra.toml --only drc -D
  revision=frc_fast``, 3 threads).
- ``make signoff SIGNOFF_FLAGS=--release`` at commit f4ab8d5: SIGNOFF PASS on ``frc`` (32
  checks, record 23 of 23, faults 7 of 7), ``frc_raised`` (31, record 23
  of 23) and ``frc_fast`` (31, record 23 of 23), nothing pending, the lock
  passing; r39 26 passed (record 14 of 14), without the checks that run
  the testbench, as in release 1.4. Its closing lines::

      PASS  faults       7 of 7 items passed, 632 s
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS frc: 32 passed; not applicable: rebuilt, levels
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS frc_fast: 31 passed; not applicable: rebuilt, levels, faults
      PASS  record       14 of 14 items passed, 0 s
      SIGNOFF PARTIAL frc_spares (not signed off): 26 passed; not run: bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults

2 Fast grade
------------

.. image:: ../doc/images/frc_fast_layout.png

The fast grade's sign-off report (release run) closes with::

    PASS  frozen       4 of 4 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 680 s
    PASS  slack        39 of 39 items passed, 882 s
    PASS  clocks       16 of 16 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 2017 s
    PASS  power        4 of 4 items passed, 2092 s
    PASS  rtl          7 of 7 items passed, 2094 s
    PASS  ir           2 of 2 items passed, 2289 s
    PASS  lvs          12 of 12 items passed, 2686 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc_fast: 31 passed; not applicable: rebuilt, levels, faults

Its worst paths at 6.734 ns are the capture FIFO's macro read at the slow
corner and a line port's read enable into its line buffer at the fast
corner::

    Startpoint: u_capture_fifo.u_memory_low.u_macro
    Endpoint: u_capture_fifo.memory_word[30]$_DFF_PP0_
                                            7.3585   data arrival time
                                 -0.2020    8.1225   clock uncertainty
                                 -0.3249    7.8807   library setup time
                                            0.5222   slack (MET)

    Startpoint: u_vertical_scaler.u_line_port_0_red.use_read$_DFF_PP0_
    Endpoint: u_vertical_scaler.u_line_buffer_0_red.u_macro
                                            1.1765   data arrival time
                                  0.0500    0.8704   clock uncertainty
                                  0.3102    1.1080   library hold time
                                            0.0685   slack (MET)

The extra DRC rules on its GDS::

    PASS  drc          3 of 3 items passed, 3911 s
    gds/wires: 0 shapes of the database are missing from the GDS
    gds/cells: 0 cells differ between the GDS and the database
    deck: ran 862 KLayout rules

The abstract against the base's (``make lef-compare``)::

    outline: SIZE 2525 BY 1945 (base 2525 BY 1945)
    pins: 429 (base 429), 559 base shapes, 0 missing, 0 extra, 0 with other shapes
    obstructions: 23 shapes (base 23) on 12 layers
    antenna figures: 356 pins differ (not compared)
    compare_lef: PASS

3 Figures
---------

The figures of the three revisions are given below, from the release
run unless the row says otherwise. The fast grade is compared with the
raised revision where the two differ in speed alone.

=======================================  =====================  =====================  =====================
Figure                                   Base, 7.50 ns (r40)    Raised, 7.22 ns        Fast, 6.734 ns
=======================================  =====================  =====================  =====================
Setup, func, slow                        +0.556 ns              +0.443 ns              +0.522 ns
Setup, func, typical / fast              +1.743 / +2.237 ns     +1.614 / +2.111 ns     +1.713 / +2.099 ns
Hold, func, slow / typical               +0.259 / +0.170 ns     +0.259 / +0.172 ns     +0.275 / +0.155 ns
Hold, func, fast                         +0.076 ns              +0.077 ns              +0.068 ns
Setup / hold, shift                      +1.206 / +0.076 ns     +1.206 / +0.077 ns     +1.341 / +0.068 ns
Views, setup slow / typical / fast       +0.415 / +1.737 /      +0.293 / +1.609 /      +0.455 / +1.678 /
(075dc84)                                +2.222 ns              +2.096 ns              +2.065 ns
Views, hold slow / typical / fast        +0.236 / +0.139 /      +0.237 / +0.140 /      +0.210 / +0.118 /
(075dc84)                                +0.050 ns              +0.051 ns              +0.056 ns
Power, workload, typical                 21.59 mW               21.33 mW               21.59 mW (+1.2%)
Clock, sequential, combinational,        7.73, 9.25, 2.30,      7.90, 9.21, 2.17,      7.48, 9.77, 2.21,
macros (mW)                              2.31                   2.05                   2.13
IR drop                                  0.74 mV (0.06%)        0.76 mV (0.06%)        0.85 mV (0.07%)
core_clk skew, slow (check)              0.352 ns               0.353 ns               0.284 ns
core_clk insertion, slow (check)         1.730-2.082 ns         1.731-2.085 ns         1.627-1.910 ns
cap_clk insertion, slow (check)          1.016-1.129 ns         1.011-1.122 ns         1.078-1.161 ns
Clock slew (sign-off)                    121 ps                 125 ps                 58 ps
Utilization (check), with spares         54.8%, 55.0%           54.9%, 55.1%           54.6%, 54.8%
Placed instances, fill aside             56,637                 57,147                 55,782
Cell area, macros and fill aside         1.004 mm2              1.008 mm2              0.994 mm2
=======================================  =====================  =====================  =====================

The fast grade draws 1.2% more than the raised revision at a 7.2% higher
clock. Its clock tree, built for its own placement, has 3,139 cells
against r40's 3,007, half the clock slew and less clock power than
either, and its layout holds 855 fewer placed instances than r40 (1,365
fewer than the raised revision), because release 1.4's netlist is placed
as one piece instead of with release 1.3's ECO cones in free sites. Its
sequential power rises with the clock.

4 Project checks
----------------

``make signoff`` ran the project's own checks after the sign-off runs,
one at a time, in both clones. Each passed in the release run:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Floorplan, base / raised / fast        0 failures; utilization 54.8%, 54.9%, 54.6%
Clocks, base / raised / fast           0 failures; core_clk skew 0.352, 0.353, 0.284 ns (slow)
Cells, unit cells, reset domains       0 failures, PASS, PASS (synthesized netlist of 1.4)
Scan, base / raised / fast             chain trace and shift simulation PASS on all 8 chains
Four-state reset, three revisions      PASS
Cells without a load, three revisions  PASS (462 idle spares, 132 unused macro output bits)
Raised round against r40               equivalent, register by register
Fast abstract against the base's       PASS (``make lef-compare``)
Fast hand-off views                    PASS, setup at least 0, hold at least +0.030 ns at fast
CEA-861 raster at 6.734 ns             PASS, two frames (307 s)
=====================================  ==========================================================

The release run took 128 min 43 s, with the rebuild of every layout and the
project checks; the record run took 126 min 54 s.

