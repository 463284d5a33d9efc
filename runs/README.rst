.. ==========================================================================
.. README.rst  Layout runs of the FRC block
.. ==========================================================================

Layout runs
===========

Every layout run of the base revision at 7.50 ns is listed below, with the
furthest stage it reached. Setup and hold are the worst slack over both
corners, after extraction where the run was routed and on global routes
otherwise. Overflow is that of the first global route, in tracks. DRC is
the router's own count at the end of detailed routing. Area is the placed
cell area without macros and fill. The figures of r10 are those of its
sign-off, and so are those of r24 and r30. Runs r01 to r10 and r24 to r30
used 8 threads, and r11 to r23 4 threads. From r25 on, the RTL is that of
the reset-domain fix, and the overflow of the first global route no longer
stops the flow: only edges left after the repairs do. r31 is built from
the RTL that closed design review R12 and the size table's removals, and
is the base layout of release 1.0. From r32 on, the scan stitch removes the
cells it leaves without a load, and a timing round on the extracted routed
block (stage 13) follows the route stage; r32 is the base layout of release
1.1. Runs r33 and r34, which changed the route stage's hold margin and the
mouth blockages, stopped at global route and were dropped, so their slack
is that after the clock tree. From r35 on, each clock gate is placed among the
registers that it clocks, and the timing round after routing repairs to
the release margins; r35 is built from r32's RTL and r36 from part of the
clock gating of release 1.2, and their slack is the flow's own on the
extracted block. r37 gates every register group of release 1.2 and is its
base layout. r38 is no new flow run: it is the functional ECO of release
1.3 on r37 (``eco_p3.rst``), its cells those of the new synthesized
netlist, and its figures those of its sign-off. r39 is r38 with 627 spare
cells in its free sites (``spares_r39.rst``), and r40 is the metal-only
ECO of release 1.4 on r39's spares (``metal_eco_1_4.rst``); their cells
are those of the synthesized netlist of the RTL that each implements,
and their figures those of their sign-off. r41 is a new layout of release
1.6's netlist on the base floorplan with r37's pins (``release_1_6.rst``),
and its figures are the flow's own after the routed round.

===  ======  ============  ========  ========  =========  ========  ==========  ==========
Run  Cells   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Area (mm2)
===  ======  ============  ========  ========  =========  ========  ==========  ==========
r01  41,393  routed        +0.84     0.00      -0.11      1,595     0           not kept
r02  39,757  routed        +0.14     0.00      -0.23      3,882     0           not kept
r03  39,757  routed        not kept  not kept  not kept   3,911     not kept    not kept
r04  39,801  routed        +1.00     0.00      +0.06      39        0           not kept
r05  39,801  routed        +1.00     0.00      +0.06      11,227    not kept    not kept
r06  39,801  routed        +1.06     0.00      +0.05      1         0           not kept
r07  39,801  global route  +1.11     0.00      +0.10      4         not routed  not kept
r08  39,801  global route  +1.11     0.00      +0.10      3         not routed  not kept
r09  39,801  global route  +0.40     0.00      +0.10      5         not routed  not kept
r10  39,801  GDS           +0.84     0.00      +0.04      0         0           0.952
r11  39,821  global route  not kept  not kept  not kept   56        not routed  not kept
r12  39,821  global route  not kept  not kept  not kept   55        not routed  not kept
r13  39,821  global route  not kept  not kept  not kept   10        not routed  not kept
r14  39,821  global route  not kept  not kept  not kept   14        not routed  not kept
r15  39,821  global route  not kept  not kept  not kept   58        not routed  not kept
r16  39,821  global route  not kept  not kept  not kept   2         not routed  not kept
r17  39,821  global route  not kept  not kept  not kept   17        not routed  not kept
r18  39,821  global route  not kept  not kept  not kept   0         not routed  not kept
r19  39,821  global route  not kept  not kept  not kept   13        not routed  not kept
r20  39,821  global route  not kept  not kept  not kept   0         not routed  not kept
r21  39,821  routed        not kept  not kept  not kept   0         not kept    not kept
r22  39,821  global route  not kept  not kept  not kept   1         not routed  not kept
r23  39,821  routed        +1.15     0.00      +0.03      0         0           not kept
r24  39,821  GDS           +1.13     0.00      +0.007     0         0           0.961
r25  39,905  global route  not kept  not kept  not kept   2         not routed  not kept
r26  39,905  global route  not kept  not kept  not kept   19        not routed  not kept
r27  39,905  global route  not kept  not kept  not kept   1         not routed  not kept
r28  39,905  global route  not kept  not kept  not kept   2         not routed  not kept
r29  39,905  routed        +0.81     0.00      +0.06      2         1           not kept
r30  39,905  GDS           +0.70     0.00      +0.056     2         0           0.959
r31  40,186  GDS           +1.19     0.00      +0.023     2         0           0.963
r32  40,186  GDS           +1.17     0.00      +0.068     1         0           0.969
r33  40,186  global route  +0.84     0.00      +0.05      3         not routed  not kept
r34  40,186  global route  +0.78     0.00      +0.05      2         not routed  not kept
r35  40,186  routed        +0.73     0.00      +0.05      not kept  not kept    not kept
r36  39,872  routed        +0.41     0.00      +0.06      1         0           not kept
r37  39,736  GDS           +0.744    0.00      +0.094     1         0           0.974
r38  40,446  GDS (ECO)     +0.562    0.00      +0.077     ECO       0           0.996
r39  40,446  GDS (spares)  +0.560    0.00      +0.077     ECO       0           1.004
r40  40,325  GDS (metal)   +0.556    0.00      +0.076     ECO       0           1.004
r41  40,404  GDS           +0.85     0.00      +0.05      1         0           0.988
===  ======  ============  ========  ========  =========  ========  ==========  ==========

Runs r07 to r09 were stopped by the overflow check ahead of detailed
routing, so their slack is that after the clock tree. Cells are those of
the synthesized netlist, buffers and ties included. The sign-off of r10 is
recorded in ``signoff_r10.rst``.

The raised revision's timing rounds are listed below. Each starts from
the database named in its first column, and its figures come from its
sign-off at 7.22 ns.

=====  ======  =========================  ========  =========  ================  ==========
Round  Start   Margins setup / hold (ns)  WNS (ns)  Hold (ns)  Added / moved     DRC
=====  ======  =========================  ========  =========  ================  ==========
1      r30     0.60 / 0.00                +0.918    +0.057     39 / 0            0
1      r31     0.60 / 0.00                +0.909    +0.076     6 / 0             0
2      r31     1.10 / 0.00                +0.909    +0.076     254 / 0           not run
1      r32     0.60 / 0.00                +0.888    +0.068     5 / 0             0
1      r37     0.60 / 0.00                +0.463    +0.094     446 / 0           0
1      r38     0.60 / 0.00                +0.426    +0.077     493 / 0           0
1      r40     0.60 / 0.00                +0.443    +0.077     510 / 0           0
1      r41     0.60 / 0.00                +0.764    +0.061     3 / 0             0
=====  ======  =========================  ========  =========  ================  ==========

Round 2 on r31 was tried and dropped, because its worst path, a line-buffer
read with no cell between macro and register, kept the same slack
(``raised_r31.rst``). Its slack is sign-off's slack check on its routed
database.

The fast grade's runs at 6.734 ns are listed below. Each is a new layout
of the synthesized netlist on the base floorplan (release 1.4's, 40,325
cells, up to f3, and release 1.6's, 40,404 cells, from f4), with 8
threads. Slack is the flow's own, on the extracted
routed block after the routed round, with sign-off's cell views and the
kit's; area is the placed cell area without macros and fill, spares
included, counted as in ``fast_1_5.rst``.

===  ======  ============  ========  ========  =========  ========  ==========  ==========
Run  Cells   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Area (mm2)
===  ======  ============  ========  ========  =========  ========  ==========  ==========
f1   40,325  GDS           +0.34     0.00      +0.05      0         0           0.983
f2   40,325  global route  not kept  not kept  not kept   1         not routed  not kept
f3   40,325  GDS           +0.45     0.00      +0.06      0         0           0.986
f4   40,404  GDS           +0.35     0.00      +0.06      0         0           0.997
===  ======  ============  ========  ========  =========  ========  ==========  ==========

Run f1 placed its own pins, so its abstract was no drop-in for the
base's; f2 took the base's pins and stopped on one gcell edge over
capacity after the repairs on global routes; f3 is the released fast
grade of release 1.5 (``fast_1_5.rst``), and f4 that of release 1.6
(``release_1_6.rst``). Overflow is that left after the repairs.

The records below cover the runs that decided something.

==========================  ==================================================
Record                      Decision
==========================  ==================================================
``channel_mouths.rst``      channel width, Metal1 routing and soft blockages
                            that cleared global route overflow (r02 to r10)
``channel_mouths_r11.rst``  115.2 um channels and hard mouth blockages after
                            a small RTL change tipped the mouths (r11 to r23)
``signoff_r10.rst``         full sign-off of r10 and the pending list
``signoff_r24.rst``         full sign-off of r24
``route_knots_r25.rst``     stale congestion markers and a router knot at a
                            FIFO macro's pins after the reset-domain fix
                            (r25 to r30)
``signoff_r30.rst``         full sign-off of r30, the base layout of record
``raised_round_1.rst``      the raised revision's first timing round and its
                            sign-off at 7.22 ns
``mutants_r30.rst``         tests for the mutant survivors of r30, and the
                            argument for each that no run can catch
``random_start_bench.rst``  the testbench from random initial values, with
                            the RTL assertions armed from its own resets
``signoff_r31.rst``         full sign-off and release of r31 and its raised
                            revision, the base and raised layouts of release
                            1.0
``raised_r31.rst``          round 1 on r31, and a second round that was
                            tried and dropped
``drc_extra_r31.rst``       the kit's extra DRC rules on both release
                            layouts
``handoff_r31.rst``         the hand-off views of both revisions read back
                            at every corner
``routed_round_r32.rst``    why the hand-off views read hold thinner than
                            sign-off, the timing round on the routed block,
                            the cells without a load, and the rebuilt base
                            layout r32 (r32 to r34)
``power_r31.rst``           the power of both release 1.0 layouts by unit,
                            clock gate and ungated register group, and the
                            five largest savings for power recovery
``mutants_r31.rst``         the proof that mutant survivor 1 of r31 changes
                            no output, after longer time-outs of the
                            sign-off command did not decide it
``signoff_r32.rst``         full sign-off and release 1.1 of r32 and its
                            raised revision, with the extra DRC rules
``power_r32.rst``           the power of both release 1.1 layouts by unit
                            and clock gate
``power_window_r32.rst``    the flow's power step over the counted window,
                            and its calibration against sign-off
``power_r37.rst``           power of release 1.2 by group, unit and part of
                            the clock tree, and each saving against its
                            estimate
``signoff_r37.rst``         full sign-off and release 1.2 of r37 and its
                            raised revision, the gate placement, the routed
                            round's margins and the proofs of the new RTL
``bench_r31.rst``           the workload's capture rate and FIFO fill under
                            the longest write stall, the bench cut to about
                            28 s, the close word window kept, and the run of
                            design review P4
``bench_1_3.rst``           the model and runs for the hsync width check of
                            release 1.3 (design review P3), its planted
                            fault, and the restarted phase search for
                            mutant survivor 99
``p3_proof.rst``            release 1.3's RTL with no mode width written
                            proved to change no output against release 1.2
``p4_proof.rst``            release 1.4's RTL with no mode width written
                            proved to change no output against release 1.3,
                            through release 1.2, and its units; the direct
                            proof of the block undecided
``eco_p3.rst``              the functional ECO of the hsync width check on
                            r37: endpoints, cones, placement, clocks, scan
                            and the timing on the way
``signoff_r38.rst``         full sign-off and release 1.3 of r38 and its
                            raised revision, against release 1.2
``module_proof_1_3.rst``    the changed scaler modules proved alone against
                            release 1.1 with free inputs: S3 proved, the
                            descriptor copy proved under the frame buffer's
                            take, the coefficient read and S1 undecided but
                            for S1's sample stage
``bench_1_4.rst``           the model and runs for the width confirmation of
                            release 1.4 (design review W2), the last-line
                            change in same_rate, its planted fault, and the
                            bench on releases 1.3 and 1.4
``sources_1_4.rst``         rtl/ holding the newest RTL, the older releases'
                            trees derived and checked against their hashes
``spares_r39.rst``          the spare cell clusters placed into r38 (r39),
                            with every r38 cell in place, and its sign-off
``metal_eco_1_4.rst``       the width confirmation counted against the
                            spares, wired from 25 of them with every other
                            net held (r40): rounds, spares, layers, timing
``signoff_r40.rst``         full sign-off and release 1.4 of r40, its raised
                            revision and r39, against release 1.3; the
                            raised round that holds the clock wiring and
                            its non-default spacing
``bench_1_5.rst``           the testbench's twelve runs at the fast grade's
                            6.734 ns, the kit's timescale that ran them at
                            6.740 ns, the cause and class of each error, and
                            the fast workload check
``cea861_1_5.rst``          the CEA-861 1080p60 raster of the fast grade at
                            6.734 ns held for two whole frames to the
                            reference model, its bad case, and why the
                            check stays out of CI
``fast_1_5.rst``            r40 and the raised revision timed at 6.734 ns
                            by path class, and the fast grade's runs f1 to
                            f3: the pins taken from the base, the channel
                            mouths kept free past each channel
``signoff_1_5.rst``         record and release runs of release 1.5: the
                            three revisions and r39, the project checks,
                            the hand-off views and the extra DRC rules
``capture_check.rst``       the capture reset near the vsync pulse and the
                            hsync period across a polarity change, before
                            and after their fix, in the capture check top
``release_1_6.rst``         the layouts of release 1.6: r41's route stage
                            and the channel mouths, the macro clock pins and
                            the fast grade's tree, the flow's figures
``signoff_1_6.rst``         record and release runs of release 1.6: the
                            three revisions, the project checks, the
                            hand-off views and the mutant draw
==========================  ==================================================
