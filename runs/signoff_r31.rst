.. ==========================================================================
.. signoff_r31.rst  Sign-off and release of r31 and its raised revision
.. ==========================================================================

Sign-off and release of r31
===========================

1 Runs
------

Layout r31 is the base layout built from the RTL that closed design review
R12 (a frame is published only after its own close word matches its
entry), with the registers that the size table showed to serve no function
removed. A clean checkout of commit a5f90a3 ran ``make signoff``, which
synthesized, placed and routed the base layout, ran the raised revision's
round 1 on it and wrote both GDS files. Each DEF is byte for byte the one of
the working build from the same sources. The sign-off command then judged
both revisions side by side at 7 threads each, three times:

==========  =======  ======================================  =========================
Commit      Flags    Base, ``signoff/frc.toml``              Raised, ``frc_raised.toml``
==========  =======  ======================================  =========================
a5f90a3     both     SIGNOFF ERROR, the two flags together   SIGNOFF ERROR
c955684     record   SIGNOFF PASS, 30 checks, about 30 min   SIGNOFF PASS, 30 checks
249b7e2     release  SIGNOFF PASS, 31 checks, release       SIGNOFF PASS, 31 checks
==========  =======  ======================================  =========================

The first call gave ``--release`` and ``--record`` together, which the
command refuses ("CI and releases compare figures with the record"), so
the figures were recorded in a run of their own and committed with
``runs/signoff.csv`` before the release run. Between a5f90a3 and 249b7e2
only documents, records and the raised revision's move goal changed, so
the layouts were not built again. Every project check of ``make signoff``
passed in each call::

    floorplan check: 0 failures
    clock check: 0 failures
    cell check: 0 failures
    check_reset_domains: PASS
    scan_check: chain trace PASS, shift simulation PASS
    reset_check: PASS

and so did those of the raised revision, with ``make raised-equivalence``
giving EQUIVALENT register by register. The release runs added the record
check, which held every main figure within 2% of ``runs/signoff.csv``::

    PASS  faults       4 of 4 items passed, 179 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frc: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults

2 Timing
--------

Slack after extraction with 5% OCV is listed below in ns. No path has
negative slack, so the total negative slack is 0 in every mode and corner.

=====  ================  ===============  ===============  ===============  ===============
Mode   Corner            Base setup       Base hold        Raised setup     Raised hold
=====  ================  ===============  ===============  ===============  ===============
func   slow_1p08V_125C   +1.189           +0.152           +0.909           +0.224
func   typ_1p20V_25C     +1.992           +0.118           +1.866           +0.147
func   fast_1p32V_m40C   +2.406           +0.023           +2.280           +0.076
shift  slow_1p08V_125C   +1.373           +0.152           +1.373           +0.224
shift  typ_1p20V_25C     +3.689           +0.118           +3.689           +0.147
shift  fast_1p32V_m40C   +4.987           +0.023           +4.987           +0.076
=====  ================  ===============  ===============  ===============  ===============

The worst paths were read at the slow and fast corners of both revisions.

- Setup at the slow corner, both revisions: a line-buffer macro's read into
  its register, ``u_line_buffer_1_green`` ``A_DOUT[53]`` to
  ``u_line_port_1_green.read_word[53]``. No cell lies between the macro and
  the register, so the macro's read time and the clock skew between the two
  set it, and it moves with the period (0.28 ns less at 7.22 ns).
- Setup at the fast corner, both revisions: the W slice's clock gates
  enabled from ``axi_wready``, whose port budget (55% of the period) leaves
  2.4 ns.
- Hold at the fast corner: the base revision binds at an SRAM data input,
  ``write_data[40]`` to ``u_line_buffer_3_blue`` ``A_DIN[40]``, and the
  capture FIFO macros' inputs follow within 2 ps. The raised revision's
  round padded those inputs, and it binds at the capture FIFO's
  ``A_DIN[17]`` at +0.076 ns.
- Hold at the slow corner: the capture FIFO macros' data inputs from the
  capture word register.

Every worst path is at a macro pin. The line buffers' input hold, up to
1.38 ns at the slow corner, takes delay cells on every data and address
input, and at the fast corner those paths keep the least margin.

3 Other figures
---------------

The other figures of the record run are listed below, the same in the
release run.

=============================  ==========================  ==========================
Figure                         Base r31                    Raised, round 1
=============================  ==========================  ==========================
Router violations              0                           0
DRC markers                    0 (590 main rules)          0
DRC, extra rules               0 (862 rules,               0 (``drc_extra_r31.rst``)
                               ``drc_extra_r31.rst``)
LVS                            pass                        pass
Static IR drop                 0.60 mV (0.05%)             0.62 mV (0.05%)
Power (workload, typical)      42.5 mW                     43.6 mW
Utilization (core less         54.1% (``utilisation_pct``  54.1%
keep-out)                      49.4%)
Cell area                      0.963 mm2, macros 1.412     same, 6 cells added
                               mm2
Clock skew, latency            0.235 ns, 1.62 ns           same tree
Port register skew             0.104 ns                    same tree
Cells added / resized / moved                              6 / 0 / 0
Logic cells (synthesized)      38,293, planned 38,293      same netlist
                               within 5%
Coverage                       99.6% of lines, 98.7% of    same bench
                               branches
Gate-level runs                24 of 24                    24 of 24
Mutants                        27 of 30 (90%), 16 of 20    same
                               control (80%)
Planted faults                 4 of 4 caught               not run
Bench                          12 runs, 35.2 s             12 runs, 29.6 s
=============================  ==========================  ==========================

The planted faults are those of the second design review and
``publish_before_close`` for R12, which ``same_rate`` catches.

4 Mutant survivors
------------------

Seven mutants survive: the six of r30 that ``mutants_r30.rst`` argues no
run can catch, and survivor 1, ``u_horizontal_scaler.edge_error`` never
reset. Survivor 1 was proved to change no output in the r30 draw and
counted as equivalent; in this draw the proof ran out of its time and the
mutant counts as a survivor. No test can catch it: ``edge_error`` is read
only while ``right_pad`` is 1, ``right_pad`` is reset to 0 and rises only
after a cycle in which it is 0, and in that cycle ``edge_error`` is loaded
from ``sample_error``, so its value from before any load is never read
(``rtl/horizontal_scaler.sv``). This argument was worked from the RTL and
was not proved.

The bench took 33 to 35 s of its 40 s in these runs. A run of the bench
group on a machine under a load of about 16 took 41.3 s, so the bench can
miss its time limit when the machine is crowded.

5 Not checked
-------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions.
Density rules were not run. The release run left out the kit's extra DRC
rules, as the command does at this size, and they ran on their own
(``drc_extra_r31.rst``).
