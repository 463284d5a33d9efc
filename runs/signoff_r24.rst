.. ==========================================================================
.. signoff_r24.rst  Full sign-off of layout r24
.. ==========================================================================

Full sign-off of layout r24
===========================

1 Run
-----

Layout r24 is the main build of commit ceac532 (115.2 um channels and
hard mouth blockages, ``channel_mouths_r11.rst``) on the RTL of commit
81d7f78, routed at 8 threads. It was signed off in full with
``signoff run signoff/frc.toml --record -j 8`` in about 33 minutes. Every
group passed but mutants::

    PASS  slack        39 of 39 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 937 s
    PASS  rtl          7 of 7 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  routing      6 of 6 items passed, 1552 s
    PASS  lvs          12 of 12 items passed, 1781 s
    PASS  drc          3 of 3 items passed, 1799 s
    FAIL  mutants      0 of 3 items passed, 1990 s
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught

The bench, coverage and gate-level items all passed; their only failures
were pending rows of earlier misses that no longer matched anything, and
those rows were removed. The testbench had eight runs at that point.

2 Timing
--------

Slack after extraction with 5% OCV, in ns, is listed below. No path has
negative slack, so the total negative slack is 0 in every mode and
corner.

=====  ================  ========  ========
Mode   Corner            Setup     Hold
=====  ================  ========  ========
func   slow_1p08V_125C   +1.132    +0.170
func   typ_1p20V_25C     +2.032    +0.133
func   fast_1p32V_m40C   +2.425    +0.007
shift  slow_1p08V_125C   +1.827    +0.170
shift  typ_1p20V_25C     +3.900    +0.133
shift  fast_1p32V_m40C   +5.090    +0.007
=====  ================  ========  ========

The fast-corner hold margin of 7 ps is thin. The flow repairs hold with a
0.1 ns margin on global routes, and detailed routing took most of it back.

3 Other figures
---------------

The other figures of the run are listed below.

=============================  =============================================
Figure                         Value
=============================  =============================================
Global route overflow          0 tracks, before and after repair
Router violations              0
DRC markers                    0 (main rules; extra rules left out)
LVS                            pass
Static IR drop                 0.87 mV (0.07%), fed at the TopMetal1 pins
Power (workload, typical)      42.8 mW
Utilization (core less         54.1% (``utilisation_pct`` 49.3%)
keep-out)
Cell area                      0.961 mm2, macros 1.412 mm2
Clock skew, latency            0.209 ns, 1.75 ns
Port register skew             0.112 ns
Coverage                       99.6% of lines, 98.7% of branches
Gate-level runs                16 of 16 from three random starts and ones
=============================  =============================================

4 Mutant survivors
------------------

The survivors of this run are listed below with the reason no run caught
them.

- Registers that are never reset in the scalers and the capture sums
  (``edge_error``, ``frame_valid``, ``read_group``, a line port's
  ``pending``, the red sum), because every run writes them before it
  reads them after the first reset.
- The first stage of two reset synchronizers stuck or unreset, which
  changes only the first cycles after a reset.
- The capture-start gate of the controller and its divider-busy term,
  because the step division always ends before the locked frame does.
- The tap-marking bound of the line-buffer error span, and the line
  state of the horizontal scaler, which no run reaches at the edge.
- The raster's line-start compare, which shifts the line pulse by one
  line without a visible change in a short raster.

5 After the run
---------------

The bench then gained the irregular-source run and sharper error and
mode checks (commit 50f98c4). ``signoff run signoff/frc.toml --only
mutants`` on that commit caught 24 of 30 mutants and 14 of 20 control
mutants, so the control bar is met. Mutant 0 (the capture enable at
accept), 13 (the hsync low run), 24 (the frame cut) and 101 (the frame
setup) are now caught. The layout, timing and deck figures above do not
depend on the bench.

6 Not checked
-------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions.
Density rules and the kit's extra DRC rules were not run.
