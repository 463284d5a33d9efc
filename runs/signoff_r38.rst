.. ==========================================================================
.. signoff_r38.rst  Sign-off and release 1.3 of r38 and its raised revision
.. ==========================================================================

Sign-off and release 1.3 of r38
===============================

1 Runs
------

Layout r38 is the base layout of release 1.3: the functional ECO of the
mode table's hsync width on release 1.2's routed base database r37
(``eco_p3.rst``). A clean checkout of commit 709eaf7 ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt r37 from ``rtl/``, the ECO on it
and the raised round on the ECO, and judged both revisions side by side at
7 threads each, in 32 min 43 s. Each DEF is byte for byte the one of the
working build from the same sources (SHA-256 882fc68a... for the base,
926fe7be... for the raised revision). The layouts' inputs did not change
between 709eaf7 and the release run's commit; the bench gained the checks
of review W3 and of the width mutant in between.

==========  =======  =======================================  ============================
Commit      Flags    Base, ``signoff/frc.toml``               Raised, ``frc_raised.toml``
==========  =======  =======================================  ============================
709eaf7     record   SIGNOFF PASS, 31 checks                  SIGNOFF PASS, 30 checks
762b59d     release  SIGNOFF PASS, 32 checks                  SIGNOFF PASS, 31 checks
==========  =======  =======================================  ============================

``runs/signoff.csv`` was committed from the record run in 762b59d, and the
release run at that commit judged the same layouts with it in 36 min
50 s (layouts not built again). The release run's closing lines::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 162 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults

Every project check of
``make signoff`` passed in both calls, for both revisions (floorplan,
clocks, cells, reset domains, scan shift through all eight chains,
four-state reset, cells without a load), with ``make raised-equivalence``
accepted register by register.

2 Timing
--------

Slack after extraction with 5% OCV is listed below in ns, against release
1.2's r37 in brackets. No path has negative slack, so the total negative
slack is 0 in every mode and corner.

=====  ================  ================  ================  ================  ================
Mode   Corner            Base setup        Base hold         Raised setup      Raised hold
=====  ================  ================  ================  ================  ================
func   slow_1p08V_125C   +0.562 (+0.744)   +0.259 (+0.259)   +0.426 (+0.463)   +0.259 (+0.259)
func   typ_1p20V_25C     +1.743 (+1.760)   +0.172 (+0.182)   +1.615 (+1.634)   +0.172 (+0.182)
func   fast_1p32V_m40C   +2.237 (+2.252)   +0.077 (+0.094)   +2.111 (+2.126)   +0.077 (+0.094)
shift  slow_1p08V_125C   +1.207 (+1.209)   +0.259 (+0.259)   +1.206 (+1.206)   +0.259 (+0.259)
shift  typ_1p20V_25C     +3.561 (+3.562)   +0.172 (+0.182)   +3.561 (+3.561)   +0.172 (+0.182)
shift  fast_1p32V_m40C   +4.899 (+4.899)   +0.077 (+0.094)   +4.899 (+4.898)   +0.077 (+0.094)
=====  ================  ================  ================  ================  ================

The release asks for at least +0.10 ns of setup at the slow corner and
+0.030 ns of hold at the fast corner, at sign-off and on the hand-off
views. Both revisions meet it. The views were written and read back by
``make handoff-check`` and ``make raised-handoff-check`` in the release
checkout after the release run (both PASS, 8 min 8 s together):

=====  ======  ================  ================  ================  ================
Mode   Corner  Base setup        Base hold         Raised setup      Raised hold
=====  ======  ================  ================  ================  ================
func   slow    +0.421 (+0.606)   +0.237 (+0.237)   +0.263 (+0.325)   +0.237 (+0.237)
func   typ     +1.737 (+1.705)   +0.140 (+0.162)   +1.609 (+1.579)   +0.140 (+0.161)
func   fast    +2.222 (+2.200)   +0.051 (+0.075)   +2.096 (+2.074)   +0.051 (+0.075)
shift  slow    +0.971 (+0.974)   +0.237            +0.971 (+0.971)   +0.237
=====  ======  ================  ================  ================  ================

The fast-corner hold fell by 17 ps at sign-off and 24 ps on the views:
the new registers' clock leaves hang on the old tree with the latency of
its old leaves, and the routed round added 4 hold buffers. Slow-corner
setup on the base fell by 0.18 ns, on paths of the ECO's new cones, whose
cells lie in the free sites that r37 left (``eco_p3.rst``).

3 ECO and round figures
-----------------------

The figures of sign-off's ``frozen`` check are below. The base is judged
against r37 with ports, pins, pin order, outline, placement and clock
tree kept; the 492 swept cells and the 253 new registers, clock gates and
clock buffers are the exceptions of ``signoff/frc_eco_frozen.toml``. The
raised revision is judged against r38 with the logic kept as well.

==============================  ===============  ===============  ===============
Figure                          ECO on r37       Round 1 on r38   Round 1 on r37
==============================  ===============  ===============  ===============
Cells added                     1,683            493              446
Cells removed                   492              0                0
Cells resized                   0                0                0
Cells moved                     0                0                0
Nets rerouted                   3,646            1,059            not kept
==============================  ===============  ===============  ===============

Sign-off's ``equiv`` proved the base's routed netlist equal to the
synthesized netlist of the patched RTL register by register, and ``rtl``
to the patched RTL, with scan held off. The raised round's netlist was
proved equal to the base's by ``make raised-equivalence``.

4 Power, drop and size
----------------------

=================================  ===============  ===============
Figure                             Base             Raised
=================================  ===============  ===============
Power, workload, typical           21.56 (21.37)    21.30 (21.10)
  clock                            7.72 (7.57)      7.88 (7.73)
  sequential                       9.24 (9.21)      9.19 (9.17)
  combinational                    2.30 (2.28)      2.17 (2.15)
  macros                           2.31 (2.31)      2.05 (2.05)
Static IR drop                     0.74 mV          0.76 mV
Placed cells (sign-off)            56,010           56,503
core_clk skew (clock check)        0.347 ns         0.347 ns
=================================  ===============  ===============

Power is in mW against release 1.2 in brackets, 0.9% above it in both
revisions, inside the release's 3%. The new registers sit behind nine new
clock gates and four copies of old ones, which open only on a write of
their entry or an update of the width.

5 Function
----------

The bench's twelve runs passed on the RTL, and on the synthesized and
routed netlists from three random starts and from all ones (gate-level,
24 items). Coverage reached 99.6% of lines and 98.7% of branches; the
saturated-width branch of the period counter is never reached. The
mutants check caught 27 of 30 drawn mutants (90%; 1 set aside by rule)
and 17 of 20 in control logic (85%; 1 proved equivalent), against 27 and
16 in release 1.2. Survivor 99 of release 1.2 is caught by
``sync_coincident`` and the width mutant of the new logic (``width_open``
on the wrong edge) by ``same_rate``; the survivors are six of release
1.1's (``mutants_r30.rst``). All six planted faults were caught, among them the width comparison
removed (``same_rate``).

The kit's extra DRC rules ran on their own (``signoff run
signoff/frc_drc_extra.toml --only drc -D revision=p3`` and
``revision=frc_raised``, 3 threads each, side by side with the release
run) on the release checkout's GDS of both revisions: 862 rules, 0
markers each, in 50 min 31 s and 50 min 34 s, with the GDS equal to the
database in wires and cells::

    PASS  drc          3 of 3 items passed, 3028 s
            note: density was not checked

6 Not checked
--------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions,
and density rules were not run. The power step of the flow was not run
on r38. The bench took 44 s in the release run, over the 40 s that
sign-off notes. The proofs that stayed undecided are listed in
``module_proof_1_3.rst``.
