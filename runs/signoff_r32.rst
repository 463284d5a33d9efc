.. ==========================================================================
.. signoff_r32.rst  Sign-off and release 1.1 of r32 and its raised revision
.. ==========================================================================

Sign-off and release 1.1 of r32
===============================

1 Runs
------

Layout r32 is the base layout of release 1.1. Its RTL is that of release
1.0. The scan stitch now removes the cells it leaves without a load, and a
timing round on the routed, extracted block follows the route stage
(``routed_round_r32.rst``). A clean checkout of commit db07b4d ran ``make
signoff SIGNOFF_FLAGS=--record``, which synthesized, placed and routed the
base layout, ran the raised revision's round 1 on it and wrote both GDS
files, in 29 minutes. Each DEF is byte for byte the one of the working
build from the same sources (SHA-256 b6e76d79... for the base, e6018935...
for the raised revision). The sign-off command judged both revisions side
by side at 7 threads each, twice:

==========  =======  ======================================  =========================
Commit      Flags    Base, ``signoff/frc.toml``              Raised, ``frc_raised.toml``
==========  =======  ======================================  =========================
db07b4d     record   SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 30 checks
af67dc6     release  SIGNOFF PASS, 31 checks, release       SIGNOFF PASS, 31 checks
==========  =======  ======================================  =========================

``runs/signoff.csv`` was committed from the record run, with the
integration notes brought to r32, in af67dc6; the layouts were not built
again for the release run. Every project check of ``make signoff`` passed
in both calls::

    floorplan check: 0 failures
    clock check: 0 failures
    cell check: 0 failures
    check_reset_domains: PASS
    scan_check: PASS
    reset_check: PASS
    check_loads: PASS

and so did those of the raised revision, with ``make raised-equivalence``
accepted register by register. The release runs added the record check::

    PASS  faults       5 of 5 items passed, 145 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults

The release call took 33 minutes with both revisions side by side.

``make handoff-check raised-handoff-check handoff-check-case`` in the same
checkout read every view of both revisions back, the GDS included, and
passed; the check rejected each of its ten planted faults.

2 Timing
--------

Slack after extraction with 5% OCV is listed below in ns. No path has
negative slack, so the total negative slack is 0 in every mode and corner.

=====  ================  ===============  ===============  ===============  ===============
Mode   Corner            Base setup       Base hold        Raised setup     Raised hold
=====  ================  ===============  ===============  ===============  ===============
func   slow_1p08V_125C   +1.166           +0.238           +0.886           +0.238
func   typ_1p20V_25C     +2.040           +0.159           +1.914           +0.159
func   fast_1p32V_m40C   +2.453           +0.068           +2.327           +0.068
shift  slow_1p08V_125C   +1.620           +0.238           +1.620           +0.238
shift  typ_1p20V_25C     +3.826           +0.159           +3.826           +0.159
shift  fast_1p32V_m40C   +5.044           +0.068           +5.044           +0.068
=====  ================  ===============  ===============  ===============  ===============

Against release 1.0 (``signoff_r31.rst``) setup moved by -0.023 ns
(slow), +0.048 (typical) and +0.047 (fast) in the base revision and by
-0.023, +0.048 and +0.047 in the raised one, within the 0.05 ns allowed,
and fast-corner hold rose from +0.023 to +0.068 ns in the base revision
and fell from +0.076 to +0.068 ns in the raised one.

- Setup at the slow corner, both revisions: a line-buffer macro's read
  into its register, ``u_line_buffer_0_green`` ``A_DOUT[56]`` to
  ``u_line_port_0_green.read_word[56]``, with no cell between.
- Setup at the typical and fast corners: the AR slice's skid clock gate
  enabled from ``axi_arready``.
- Hold at the fast corner: the capture FIFO's low macro, ``A_DIN[2]``
  from capture word bit 2. Hold at the slow corner: its high macro, from
  capture word bit 34.

The hand-off views, timed alone at each corner, read the figures below
(ns), from the same checkout.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Base setup       Base hold        Raised setup     Raised hold
=====  ======  ===============  ===============  ===============  ===============
func   slow    +1.122           +0.214           +0.842           +0.216
func   typ     +2.041           +0.139           +1.915           +0.139
func   fast    +2.441           +0.052           +2.315           +0.052
shift  slow    +1.391           +0.214           +1.391           +0.216
shift  typ     +3.659           +0.139           +3.659           +0.139
shift  fast    +4.913           +0.052           +4.913           +0.052
=====  ======  ===============  ===============  ===============  ===============

3 Other figures
---------------

The other figures of the record run are listed below, the same in the
release run.

=============================  ==========================  ==========================
Figure                         Base r32                    Raised, round 1
=============================  ==========================  ==========================
Router violations              0                           0
DRC markers                    0 (590 main rules)          0
DRC, extra rules               0 (862 rules, 2,782 s)      0 (862 rules, 2,767 s)
LVS                            pass                        pass
Static IR drop                 0.58 mV (0.05%)             0.60 mV (0.05%)
Power (workload, typical)      43.1 mW                     43.7 mW
Utilization (core less         54.2% (``utilisation_pct``  54.2%
keep-out)                      49.5%)
Cell area                      0.969 mm2, macros 1.412     same, 5 cells added
                               mm2
Clock skew, slow corner        0.255 ns (core_clk),        same tree
                               0.117 ns (cap_clk)
Cells added / resized / moved                              5 / 0 / 0, goal 1,650
Cells without a load           0 (132 unused macro bits)   0 (132 unused macro bits)
Logic cells (synthesized)      38,293, planned 38,293      same netlist
                               within 5%
Coverage                       99.6% of lines, 98.7% of    same bench
                               branches
Gate-level runs                24 of 24                    24 of 24
Mutants                        27 of 30 (90%), 16 of 20    same
                               control (80%)
Planted faults                 5 of 5 caught               not run
Workload                       1.000 pixels per cycle, 0   same
                               dropped, cap_clk 12.12 ns
                               in the window, backlog 238
                               of 256 words
Bench, 12 runs                 26.9 s (record), 20.5 s     25.4 s (record), 22.1 s
                               (release)                   (release)
=============================  ==========================  ==========================

The fifth planted fault, ``abort_wins_publication_tie``, lets a capture
disable win the tie with the publication of design review P4, and
``slot_collision`` catches it (``bench_r31.rst``). The power is that of
the shorter workload of release 1.1 over the whole run, 0.6 mW above
release 1.0's; ``power_r32.rst`` breaks it down by unit.

4 Mutant survivors
------------------

The seven survivors of release 1.0 survive again in the same draw.
Survivor 1 (``u_horizontal_scaler.edge_error`` never reset) is proved to
change no output from reset on by ``make mutant-proof``
(``mutants_r31.rst``); sign-off's own proof of it still runs out of its
time. The six others have their argument in ``mutants_r30.rst``, not
proved.

5 Before and after
------------------

The table below gives the figures of the release 1.1 work against release
1.0, from the runs named in its last column.

==================================  ====================  ====================  ======================================
Figure                              Release 1.0           Release 1.1           Run
==================================  ====================  ====================  ======================================
Hold, fast, sign-off (base)         +0.023 ns             +0.068 ns             release runs
Hold, fast, sign-off (raised)       +0.076 ns             +0.068 ns             release runs
Hold, fast, views (base)            +0.008 ns             +0.052 ns             ``make handoff-check``
Hold, fast, views (raised)          +0.053 ns             +0.052 ns             ``make raised-handoff-check``
Setup, slow, sign-off (base)        +1.189 ns             +1.166 ns             release runs
Setup, slow, sign-off (raised)      +0.909 ns             +0.886 ns             release runs
Setup, slow, views (base)           +1.065 ns             +1.122 ns             ``make handoff-check``
Setup, slow, views (raised)         +0.785 ns             +0.842 ns             ``make raised-handoff-check``
Unloaded buffers (each revision)    8                     0                     ``make check-loads``
Unloaded other logic                0                     0                     ``make check-loads``
Unused macro output bits            132                   132                   ``make check-loads``
cap_clk in the counted window       12.12 ns              12.12 ns              bench workload
cap_clk over the whole run          12.528 ns             12.344 ns             sign-off power note
Capture backlog, peak                                     238 of 256 words      bench workload
Bench cycles, 12 runs               2,304,796             1,903,545             ``bench_r31.rst``
Bench instructions                  116.3 G               98.0 G                ``bench_r31.rst``
Bench, idle machine (three runs)    24.3, 26.0, 22.1 s    24.4, 21.6, 21.9 s    ``--only bench -j 4``, alternated
Bench, beside the other revision    33.3 s, 51 s once     20.5 s, 22.1 s        release runs
==================================  ====================  ====================  ======================================

The idle runs were made one after the other on the same machine at
16:27 to 16:37, alternating the testbench of release 1.0 (commit 0f6c27b)
and that of release 1.1. A run of the same bench moved by up to 4 s from
one call to the next, so the instruction count, 16% lower, is the measure
of the change; both benches now run under 30 s on this machine when it is
idle.

6 Not checked
-------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions.
Density rules were not run. The release runs left out the kit's extra DRC
rules, as the command does at this size, and they ran on their own, on the
working build's copy of the same layouts (``signoff run
signoff/frc_drc_extra.toml --only drc -D revision=frc``, and
``frc_raised``, 3 threads each), whose GDS files KLayout's layout
comparison finds identical to the release checkout's. Both passed with no
marker of the 862 rules. The bench times above were taken with the other
revision's sign-off running beside each; section 3 of ``bench_r31.rst``
and the idle runs below give the bench's own time.
