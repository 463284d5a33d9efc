.. ==========================================================================
.. signoff_r30.rst  Full sign-off of layout r30
.. ==========================================================================

Full sign-off of layout r30
===========================

1 Run
-----

Layout r30 is the main build of commit 456358a on the RTL of the
reset-domain fix (commit 2775298), routed at 8 threads
(``route_knots_r25.rst``). It was signed off in full with ``signoff run
signoff/frc.toml --record -j 8`` in about 34 minutes, beside the sign-off
of the raised revision at 6 threads. Every check passed::

    PASS  bench        16 of 16 items passed, 270 s
    PASS  slack        39 of 39 items passed, 422 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  lvs          12 of 12 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  faults       3 of 3 items passed, 242 s
    SIGNOFF PASS frc: 30 passed; not applicable: frozen, rebuilt, levels, record

The bench had its twelve runs. The three planted faults of the second
design review were each caught by their run (``same_rate``,
``pll_relock``, ``burst_abort``).

2 Timing
--------

Slack after extraction with 5% OCV, in ns, is listed below. No path has
negative slack, so the total negative slack is 0 in every mode and
corner.

=====  ================  ========  ========
Mode   Corner            Setup     Hold
=====  ================  ========  ========
func   slow_1p08V_125C   +0.696    +0.216
func   typ_1p20V_25C     +2.078    +0.126
func   fast_1p32V_m40C   +2.462    +0.057
shift  slow_1p08V_125C   +1.674    +0.216
shift  typ_1p20V_25C     +3.856    +0.126
shift  fast_1p32V_m40C   +5.105    +0.056
=====  ================  ========  ========

The worst setup path runs from ``use_held`` of the green line port 3 to the
address pins of its line-buffer macro. The worst SRAM read path has
+1.198 ns. Against r24 the setup slack is 0.44 ns lower and the fast-corner
hold slack 49 ps higher.

3 Other figures
---------------

The other figures of the run are listed below.

=============================  =============================================
Figure                         Value
=============================  =============================================
Global route overflow          2 edges on the first route, 0 after repair
Router violations              0, after one knot was routed again
DRC markers                    0 (main rules; extra rules left out)
LVS                            pass, 200,153 instances and 55,229 nets
Static IR drop                 0.84 mV (0.07%), fed at the TopMetal1 pins
Power (workload, typical)      41.4 mW
Utilization (core less         54.0% (``utilisation_pct`` 49.3%)
keep-out)
Cell area                      0.959 mm2, macros 1.412 mm2
Clock skew, latency            0.242 ns, 1.90 ns
Port register skew             0.130 ns
Coverage                       99.6% of lines, 98.7% of branches
Gate-level runs                24 of 24 from three random starts and ones
Mutants                        27 of 30 (bar 26), 15 of 20 control (bar 14)
=============================  =============================================

4 Mutant survivors
------------------

The survivors are a line port's ``pending``, the horizontal scaler's
``frame_valid`` and the read group of the vertical scaler, which are never
reset and are written before they are read; the tap-marking bound of the
line-buffer error span; the first stage of the FIFO write side's reset
synchronizer stuck at 1; the divider-busy term of the capture start; the
raster's line-start compare; and the horizontal scaler's open-line term.

5 Not checked
-------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions.
Density rules and the kit's extra DRC rules were not run.
