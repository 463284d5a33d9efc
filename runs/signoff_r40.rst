.. ==========================================================================
.. signoff_r40.rst  Sign-off and release 1.4 of r40 and its raised revision
.. ==========================================================================

Sign-off and release 1.4 of r40
===============================

1 Runs
------

Layout r40 is the base layout of release 1.4: the metal-only ECO of the
width confirmation (design review W2) on r39, which is release 1.3's r38
with 627 spare cells (``spares_r39.rst``, ``metal_eco_1_4.rst``). A clean
checkout of commit 6b4ac50 ran ``make signoff SIGNOFF_FLAGS=--record``,
which rebuilt r37 from release 1.2's derived tree, r38, r39, r40 and the
raised round, and judged the three layouts side by side at 5 jobs each.
r37, r38 and r39 are byte for byte the working build's (SHA-256
882fc68a... for r38, release 1.3's, and 4c4a7c02... for r39). That
run's raised revision failed the grid check: r40's database, read from
its spliced DEF, lacked the supply connection rules, and the round's
fill was left unconnected (285,972 pins). The fix (commit 6cac072) was
pulled into the release checkout while the record run's project checks
were still running there, and those checks and a separate make of the
raised revision rebuilt the metal-only ECO in the same build folder at
the same time. The first make failed at the splice, and the other left
r40 with SHA-256 3844a20f... after four routing rounds with five spares
passed over. The raised revision was built on it (7de0cbd3...) and
recorded on its own. ``runs/signoff.csv`` was committed from both in
48298eb, and the release run at that commit judged these layouts: r40
3844a20f... and the raised revision 7de0cbd3....

The metal-only ECO did not repeat exactly between builds from the same
r39 DEF. The working build and the first record attempt took three
routing rounds, passed over four spares and routed 75 nets (r40
4c67ef2d...); the release checkout's builds took four rounds and passed
over five (``spare_c32_inv_2_0`` as well), and the router's violations
differed between rounds. Both layouts were judged by the frozen, equiv,
rtl, slack, routing, LVS and DRC checks with the same results. The
input databases of r38 and r39 are byte for byte the same in both
builds, and a later run of the ECO's rounds in a scratch folder, with the
machine otherwise idle, repeated the working build's r40 byte for byte
(three rounds, 75 nets). The release checkout's builds ran beside other
jobs, so the router's threads likely met in another order; this was not
shown.

==========  =======  ============================  ============================  ==============================
Commit      Flags    Base, ``frc.toml``            Raised, ``frc_raised.toml``   r39, ``frc_spares.toml``
==========  =======  ============================  ============================  ==============================
6b4ac50     record   SIGNOFF PASS, 31 checks       failed grid (fill without     25 passed, goals failed (the
                                                   supply connections)           bench figures not run)
6cac072     record                                 SIGNOFF PASS, 30 checks
48298eb     release  SIGNOFF PASS, 32 checks       SIGNOFF PASS, 31 checks       26 passed (record 14 of 14)
==========  =======  ============================  ============================  ==============================

r39 is judged without the checks that run the testbench (bench,
coverage, mutants, gate-level simulation, faults) and without the goals
on their figures, because its RTL is release 1.3's and the testbench of
release 1.4 fails its W2 step there by design; release 1.3's sign-off
judged that RTL. Its first record run still listed the goals. The release
run's closing lines::

    PASS  faults       7 of 7 items passed, 376 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL frc_spares (not signed off): 26 passed; not run: bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults

Every project check of ``make signoff`` in the release run passed for
both revisions (floorplan, clocks, cells, unit cells, reset domains, scan
shift through all eight chains, four-state reset, cells without a load,
and ``make raised-equivalence`` register by register) but one. The raised
revision's clock check failed::

    core_clk  slow  registers  7883 macros 16  insertion 1.730-2.098 ns  skew 0.368 ns
    FAIL core_clk at slow: skew 0.368 ns over 0.361 ns

The target is the project's own, 5% of the period. On r40 the skew is
0.352 ns (target 0.375 ns). The round on r40 moved the wiring of 20 clock
nets, two of them on core_clk's trunk, and about 1,870 sinks arrive 11 to
21 ps later than on r40 while the earliest sinks did not move. The round
on r38 in release 1.3 left the skew at 0.347 ns. The miss stands in
``signoff/pending`` (``check_clocks_raised``). A round that holds the
clock wiring fixed, as the metal-only ECO holds every net it does not
touch, is the fix to try. Sign-off's own clocks check passed, with a skew
figure of 0.361 ns.

2 Timing
--------

Slack after extraction with 5% OCV is listed below in ns, against release
1.3's r38 in brackets. No path has negative slack, so the total negative
slack is 0 in every mode and corner.

=====  ================  ================  ================  ================  ================
Mode   Corner            Base setup        Base hold         Raised setup      Raised hold
=====  ================  ================  ================  ================  ================
func   slow_1p08V_125C   +0.556 (+0.562)   +0.259 (+0.259)   +0.465 (+0.426)   +0.259 (+0.259)
func   typ_1p20V_25C     +1.743 (+1.743)   +0.170 (+0.172)   +1.613 (+1.615)   +0.157 (+0.172)
func   fast_1p32V_m40C   +2.237 (+2.237)   +0.076 (+0.077)   +2.105 (+2.111)   +0.065 (+0.077)
shift  slow_1p08V_125C   +1.206 (+1.207)   +0.259 (+0.259)   +1.206 (+1.206)   +0.259 (+0.259)
shift  typ_1p20V_25C     +3.561 (+3.561)   +0.170 (+0.172)   +3.560 (+3.561)   +0.157 (+0.172)
shift  fast_1p32V_m40C   +4.898 (+4.899)   +0.076 (+0.077)   +4.898 (+4.899)   +0.065 (+0.077)
=====  ================  ================  ================  ================  ================

The release asks for at least +0.10 ns of setup at the slow corner and
+0.030 ns of hold at the fast corner, at sign-off and on the hand-off
views. Both revisions meet it. The views were written and read back by
``make handoff-check`` and ``make raised-handoff-check`` in the release
checkout after the release run (both PASS, 8 min 52 s together):

=====  ======  ================  ================  ================  ================
Mode   Corner  Base setup        Base hold         Raised setup      Raised hold
=====  ======  ================  ================  ================  ================
func   slow    +0.415 (+0.421)   +0.236 (+0.237)   +0.308 (+0.263)   +0.237 (+0.237)
func   typ     +1.737 (+1.737)   +0.139 (+0.140)   +1.609 (+1.609)   +0.125 (+0.140)
func   fast    +2.222 (+2.222)   +0.050 (+0.051)   +2.092 (+2.096)   +0.038 (+0.051)
shift  slow    +0.971 (+0.971)   +0.236            +0.971 (+0.971)   +0.237
=====  ======  ================  ================  ================  ================

The change's own paths keep +0.43 ns and more at the slow corner in the
flow's timing. Its first form, with ``width_held`` a wire, missed setup by
0.29 ns (``metal_eco_1_4.rst``).

3 ECO and round figures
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
Nets rerouted                   370              74               1,185            1,059
==============================  ===============  ===============  ===============  ===============

Sign-off's ``equiv`` proved r40's netlist equal to the synthesized
netlist of release 1.4 register by register, and ``rtl`` to ``rtl/``,
with scan held off; the hand mapping of the change onto the spares is
proved by them. The raised round's netlist was proved equal to r40's by
``make raised-equivalence``.

4 Power, drop and size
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
core_clk skew (clock check)        0.352 ns         0.368 ns
=================================  ===============  ===============

Power is in mW against release 1.3 in brackets, inside the release's 3%.
The spares add leakage alone, and the change's three registers and
25 cells switch little.

5 Function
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
3 threads each, after the release run) on the release checkout's GDS of
both revisions: 862 rules, 0 markers each, in 2,517 s and 2,477 s,
with the GDS equal to the database in wires and cells::

    PASS  drc          3 of 3 items passed, 2517 s
            note: density was not checked

The runs were stopped once while the release run used the machine and
started again after it, because the machine's memory could not hold
both. r39's release run ran the extra rules as well, since its
configuration keeps them: 0 markers.

6 Not checked
--------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions,
and density rules were not run. The power step of the flow was not run
on r40. The bench takes about 43.5 s idle, over the 40 s that sign-off
notes. The direct proof of release 1.4 against release 1.3 on the whole
block stayed undecided (``p4_proof.rst``).
