.. ==========================================================================
.. signoff_r40.rst  Sign-off and release 1.4 of r40 and its raised revision
.. ==========================================================================

Sign-off and release 1.4 of r40
===============================

1 Runs
------

Layout r40 is the base layout of release 1.4: the metal-only ECO of the
width confirmation (design review W2) on r39, which is release 1.3's r38
with 627 spare cells (``spares_r39.rst``, ``metal_eco_1_4.rst``).

Release 1.4 was first judged at commit 48298eb, on r40 3844a20f... and
a raised revision 7de0cbd3.... That release checkout had built r40 while
two makes ran in one build folder (a fix was pulled into it while the
record run's project checks still ran there), in four routing rounds
against the working build's three, and the raised revision's core_clk
skew of 0.368 ns missed the project's target of 5% of 7.22 ns (0.361 ns):
its round had moved the wiring of 20 clock nets, two on core_clk's trunk.
Both are mended here, and release 1.4 is judged again from a new clean
clone:

- The raised revision's round holds the clock wiring (section 2). The
  spare finder of the metal-only ECO stops with status 2 where it cannot
  name a spare (commit ef1bf39, ``metal_eco_1_4.rst`` section 5).
- A clean clone of commit 72b97a5, built from an empty build folder with
  one make at a time and no other job on the machine, rebuilt r37
  (83e46668...), r38 (882fc68a..., release 1.3's), r39 (4c4a7c02...) and
  r40 (4c67ef2d..., the working build's, three routing rounds, 75 nets)
  and ran ``make signoff SIGNOFF_FLAGS=--record``. The base
  and r39 were recorded there (the figures equal those already in
  ``runs/signoff.csv``). That run's raised revision was built by the
  round before the non-default spacing fix (commit e7d8b2c) and its
  sign-off was stopped; the project checks were stopped too, as the
  release run repeats them all.
- In the same clone, pulled to commit 80e8179, ``make raised`` rebuilt
  the raised revision (c92f8c60..., the same as the working build's), and
  ``make signoff-raised-run SIGNOFF_FLAGS=--record`` recorded it alone.
  ``runs/signoff.csv`` was committed from it in 3ce0d90.
- In the same clone, pulled to commit 3ce0d90 (run records only; nothing
  was rebuilt), ``make signoff SIGNOFF_FLAGS=--release`` judged the three
  layouts side by side at 5 jobs each and ran every project check.

==========  =======  ============================  ============================  ==============================
Commit      Flags    Base, ``frc.toml``            Raised, ``frc_raised.toml``   r39, ``frc_spares.toml``
==========  =======  ============================  ============================  ==============================
48298eb     release  SIGNOFF PASS, 32 checks       SIGNOFF PASS, 31 checks       26 passed (record 14 of 14)
            (first)  (r40 3844a20f...)             (7de0cbd3..., skew missed
                                                   the project target)
72b97a5     record   SIGNOFF PASS, 31 checks       stopped (round before the     25 passed
                                                   spacing fix)
80e8179     record                                 SIGNOFF PASS, 30 checks
3ce0d90     release  SIGNOFF PASS, 32 checks       SIGNOFF PASS, 31 checks       26 passed (record 14 of 14)
==========  =======  ============================  ============================  ==============================

r39 is judged without the checks that run the testbench (bench,
coverage, mutants, gate-level simulation, faults) and without the goals
on their figures, because its RTL is release 1.3's and the testbench of
release 1.4 fails its W2 step there by design; release 1.3's sign-off
judged that RTL. The release run's closing lines::

    PASS  faults       7 of 7 items passed, 502 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc: 32 passed; not applicable: rebuilt, levels
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PARTIAL frc_spares (not signed off): 26 passed; not run: bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults

The release run took 70 min 17 s. Every project check of ``make
signoff`` passed for both revisions: floorplan, clocks, cells, unit cells,
reset domains, scan shift through all eight chains, four-state reset,
cells without a load, and ``make raised-equivalence`` (the round's
netlist equal to r40's, register by register). The clock checks read::

    core_clk  slow  registers  7883 macros 16  insertion 1.730-2.082 ns  skew 0.352 ns   (r40)
    core_clk  slow  registers  7883 macros 16  insertion 1.731-2.085 ns  skew 0.353 ns   (raised)

against the project's targets of 0.375 ns and 0.361 ns (5% of the
period). ``signoff/pending`` held only the raised revision's skew and is
removed.

2 The raised round with the clock wiring held
---------------------------------------------

The round (``eco/round.tcl``) repairs r40 at 7.22 ns as before and
legalizes its new cells with every r40 cell locked. The router then moved
neighbouring wires, clock trunks among them, so the round now keeps the
clock nets' wiring as r40 has it:

- New cells are legalized off the clock nets' Metal1 and Metal2 shapes and
  the vias that land there, each widened by a track (0.48 um), as
  placement blockages that are removed after legalization (51,379 shapes
  on r40). Without them four shorts stayed where a new buffer's pin lay
  under a clock net's Metal2 wire (``rebuffer335``, ``rebuffer4`` and
  ``rebuffer500``, ``rebuffer410``), which no routing of the signal nets
  can open.
- The round writes its edited DEF and the 910 nets whose wiring it took
  away. A scratch session reads that DEF (``eco/round_route.tcl``), makes
  the wiring of each of the 3,206 clock nets fixed special wiring, and
  routes the signal nets; a signal net left in a violation is routed
  again from its guides, twice at most, and any violation left stops the
  stage. ``eco/splice_routes.py`` copies the clock nets' wiring from the
  edited DEF back into the routed one, and ``eco/round_final.tcl`` checks
  placement and wiring (``check_wiring``), antennas and timing.
- Beside special wiring the router keeps only the layer's own spacing,
  not the non-default rule of the tree's 48 upper nets (``CTS_NDR_0``:
  0.44 to 0.56 um on Metal3 to Metal5 against 0.21 um). In the first form
  of this round, signal nets ran beside core_clk's trunk at 0.21 um and
  added 23 fF to ``clknet_0_core_clk`` (0.112 to 0.135 pF in the clock
  check's extraction); every core_clk sink arrived 29 to 64 ps later and
  the skew read 0.359 ns. Each Metal3 to Metal5 shape of those nets now
  gets an obstruction widened by the difference of the two spacings while
  the signal nets are routed (668 on r40). The router's closing check
  reports each obstruction against its own clock wire (1,337 on r40);
  those are counted apart and the obstructions are gone before the DEF
  is written. The Metal1 and Metal2 ends of those nets, at their
  buffers' pins, are held at the layer's spacing only.

A first attempt held every net that the round did not touch, as the
metal-only ECO does, and released the signal nets that the router named
in its violations for the next run: 167, 34 and 22 violations were left
after three runs of about 20 minutes, the last 22 between touched nets,
supply wires and three clock nets, and it was stopped.

On r40 the round added 510 cells (499 for setup, 11 for hold), resized
and moved none, and routed with 0 violations in its first detailed
routing. The raised revision's clock nets are byte for byte r40's in the
DEF. Of r40's signal nets 701 have new wiring, 400 whose pins the round
changed and 301 beside them, and the 510 new cells' nets are new (DEF
compared net by net).
``make check-clocks-raised``: core_clk 1.731 to 2.085 ns and 0.353 ns of
skew at the slow corner (r40: 1.730 to 2.082 ns, 0.352 ns), against the
target of 0.361 ns; the first form read 0.359 ns and the round of the
first release 0.368 ns.

3 Timing
--------

Slack after extraction with 5% OCV is listed below in ns, against release
1.3's r38 in brackets. No path has negative slack, so the total negative
slack is 0 in every mode and corner. The base figures are those of the
first release run at 48298eb to the last digit; the raised revision's
setup at the slow corner is 22 ps under that run's (+0.465 ns), and its
hold at the fast corner 12 ps over (+0.065 ns).

=====  ================  ================  ================  ================  ================
Mode   Corner            Base setup        Base hold         Raised setup      Raised hold
=====  ================  ================  ================  ================  ================
func   slow_1p08V_125C   +0.556 (+0.562)   +0.259 (+0.259)   +0.443 (+0.426)   +0.259 (+0.259)
func   typ_1p20V_25C     +1.743 (+1.743)   +0.170 (+0.172)   +1.614 (+1.615)   +0.172 (+0.172)
func   fast_1p32V_m40C   +2.237 (+2.237)   +0.076 (+0.077)   +2.111 (+2.111)   +0.077 (+0.077)
shift  slow_1p08V_125C   +1.206 (+1.207)   +0.259 (+0.259)   +1.206 (+1.206)   +0.259 (+0.259)
shift  typ_1p20V_25C     +3.561 (+3.561)   +0.170 (+0.172)   +3.560 (+3.561)   +0.172 (+0.172)
shift  fast_1p32V_m40C   +4.898 (+4.899)   +0.076 (+0.077)   +4.898 (+4.899)   +0.077 (+0.077)
=====  ================  ================  ================  ================  ================

The release asks for at least +0.10 ns of setup at the slow corner and
+0.030 ns of hold at the fast corner, at sign-off and on the hand-off
views. Both revisions meet it. The views were written and read back by
``make handoff-check`` and ``make raised-handoff-check`` in the release
clone after the release run (both PASS, 11 min 34 s together):

=====  ======  ================  ================  ================  ================
Mode   Corner  Base setup        Base hold         Raised setup      Raised hold
=====  ======  ================  ================  ================  ================
func   slow    +0.415 (+0.421)   +0.236 (+0.237)   +0.293 (+0.263)   +0.237 (+0.237)
func   typ     +1.737 (+1.737)   +0.139 (+0.140)   +1.609 (+1.609)   +0.140 (+0.140)
func   fast    +2.222 (+2.222)   +0.050 (+0.051)   +2.096 (+2.096)   +0.051 (+0.051)
shift  slow    +0.971 (+0.971)   +0.236            +0.971 (+0.971)   +0.237
=====  ======  ================  ================  ================  ================

The change's own paths keep +0.43 ns and more at the slow corner in the
flow's timing. Its first form, with ``width_held`` a wire, missed setup by
0.29 ns (``metal_eco_1_4.rst``).

4 ECO and round figures
-----------------------

The figures of sign-off's ``frozen`` check are below. r39 is judged
against r38 with ports, pins, pin order, outline, placement and clock
tree kept, the spare flops excepted by name from the clock tree (their
clock pins are tied low). r40 is judged against r39 with ports, pins, pin
order, outline and base layers kept, and TopVia1, TopMetal1, TopVia2 and
TopMetal2 held. The raised revision is judged against r40 with the logic
kept as well.

==============================  ===============  ===============  ===============  ===============
Figure                          Spares on r38    ECO on r39       Round 1 on r40   Round 1 on r38
==============================  ===============  ===============  ===============  ===============
Cells added                     627              0                510              493
Cells removed                   0                0                0                0
Cells resized                   0                0                0                0
Cells moved                     0                0                0                0
Nets rerouted                   370              75               1,211            1,059
==============================  ===============  ===============  ===============  ===============

Sign-off's ``equiv`` proved r40's netlist equal to the synthesized
netlist of release 1.4 register by register, and ``rtl`` to ``rtl/``,
with scan held off; the hand mapping of the change onto the spares is
proved by them. The raised round's netlist was proved equal to r40's by
``make raised-equivalence``.

5 Power, drop and size
----------------------

=================================  ===============  ===============
Figure                             Base             Raised
=================================  ===============  ===============
Power, workload, typical           21.59 (21.56)    21.33 (21.30)
  clock                            7.73 (7.72)      7.90 (7.88)
  sequential                       9.25 (9.24)      9.21 (9.19)
  combinational                    2.30 (2.30)      2.17 (2.17)
  macros                           2.31 (2.31)      2.05 (2.05)
Static IR drop                     0.74 mV          0.76 mV
Placed cells (sign-off)            56,637           57,147
core_clk skew (clock check)        0.352 ns         0.353 ns
=================================  ===============  ===============

Power is in mW against release 1.3 in brackets, inside the release's 3%.
The spares add leakage alone, and the change's three registers and
25 cells switch little.

6 Function
----------

The bench's twelve runs passed on the RTL, and on the synthesized and
routed netlists from three random starts and from all ones (gate-level,
24 items), on both revisions. Coverage reached 99.6% of lines and 98.7%
of branches. The mutants check caught 28 of 30 drawn mutants (93%) and
17 of 20 in control logic (85%), against 27 and 17 in release 1.3. All
seven planted faults were caught, among them the width confirmation
removed (``same_rate``, ``bench_1_4.rst``).

The kit's extra DRC rules ran on their own (``signoff run
signoff/frc_drc_extra.toml --only drc`` and ``-D revision=frc_raised``,
3 threads each) on the release clone's GDS of both revisions, the base
beside the record runs and the raised revision beside the release run:
862 rules and 0 markers on each, in 3,518 s and 3,873 s, with the GDS
equal to the database in wires and cells::

    PASS  drc          3 of 3 items passed, 3518 s
            note: density was not checked

The raised run was stopped once when the machine's free memory fell under
5 GB during the release run, and started again from the start. r39's
release run ran the extra rules as well, since its configuration keeps
them: 0 markers.

7 Not checked
-------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions,
and density rules were not run. The power step of the flow was not run
on r40. The bench takes about 43.5 s idle, over the 40 s that sign-off
notes. The direct proof of release 1.4 against release 1.3 on the whole
block stayed undecided (``p4_proof.rst``).
