.. ==========================================================================
.. signoff_r37.rst  Sign-off and release 1.2 of r37 and its raised revision
.. ==========================================================================

Sign-off and release 1.2 of r37
===============================

1 Runs
------

Layout r37 is the base layout of release 1.2. Its RTL gates the register
groups of ``power_r31.rst`` section 6 behind the ``clock_gate`` wrapper
(197 gates, 120 before), and the single-port macros' read enable follows
their memory enable. The flow now places each clock gate among the
registers that it clocks before the tree is built, and the timing round on
the routed block repairs to the release's margins (section 4). A clean
checkout of commit 8f89cbd ran ``make signoff SIGNOFF_FLAGS=--record``,
which built both revisions and judged them side by side at 7 threads
each, in 28 min 54 s. Each DEF is byte for byte the one of the working build
from the same sources (SHA-256 83e46668... for the base, c1fe502e... for the
raised revision), and each GDS equal to it by KLayout's layout comparison.

==========  =======  ======================================  =========================
Commit      Flags    Base, ``signoff/frc.toml``              Raised, ``frc_raised.toml``
==========  =======  ======================================  =========================
8f89cbd     record   SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 30 checks
516d9ad     release  SIGNOFF PASS, 31 checks, release       SIGNOFF PASS, 31 checks
==========  =======  ======================================  =========================

``runs/signoff.csv`` was committed from the record run in 516d9ad, with
the documents brought to release 1.2; the layouts were not built again
for the release run, which took 28 min 59 s. The release runs added the
record check::

    PASS  faults       5 of 5 items passed, 152 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults Every project check of ``make
signoff`` passed in both calls, for both revisions (floorplan, clocks,
cells, reset domains, scan shift through all eight chains, four-state
reset, cells without a load), with ``make raised-equivalence`` accepted
register by register.

2 Timing
--------

Slack after extraction with 5% OCV is listed below in ns. No path has
negative slack, so the total negative slack is 0 in every mode and corner.

=====  ================  ===============  ===============  ===============  ===============
Mode   Corner            Base setup       Base hold        Raised setup     Raised hold
=====  ================  ===============  ===============  ===============  ===============
func   slow_1p08V_125C   +0.744           +0.259           +0.463           +0.259
func   typ_1p20V_25C     +1.760           +0.182           +1.634           +0.182
func   fast_1p32V_m40C   +2.252           +0.094           +2.126           +0.094
shift  slow_1p08V_125C   +1.209           +0.259           +1.206           +0.259
shift  typ_1p20V_25C     +3.562           +0.182           +3.561           +0.182
shift  fast_1p32V_m40C   +4.899           +0.094           +4.898           +0.094
=====  ================  ===============  ===============  ===============  ===============

The release asks for at least +0.10 ns of setup at the slow corner and
+0.030 ns of hold at the fast corner, at sign-off and on the views. Both
revisions meet it. Setup at the slow corner fell from +1.166 to +0.744 ns
(base) and from +0.886 to +0.463 ns (raised) against release 1.1, and
fast-corner hold rose from +0.068 to +0.094 ns in both.

- Setup at the slow corner, both revisions: the vertical scaler's write
  data into a line buffer, ``write_data[12]`` to ``u_line_buffer_0_green``
  ``A_DIN[12]``. The write data registers are now clocked with their data
  behind the write-data gate, whose subtree reaches them later than the
  free tree did, and the macro's clock pin stays on the main tree.
- Setup at the typical and fast corners: the AR slice's skid gate and the
  W slice's output gate, enabled from ``axi_arready`` and ``axi_wready``.
- Hold at the fast corner: the capture FIFO's low macro, ``A_DIN[1]`` from
  capture word bit 1.

The hand-off views, timed alone at each corner, read the figures below
(ns), from ``make handoff-check`` and ``make raised-handoff-check`` in the
same checkout.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Base setup       Base hold        Raised setup     Raised hold
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.606           +0.237           +0.325           +0.237
func   typ     +1.705           +0.162           +1.579           +0.161
func   fast    +2.200           +0.075           +2.074           +0.075
shift  slow    +0.974           +0.237           +0.971           +0.237
shift  typ     +3.395           +0.162           +3.393           +0.161
shift  fast    +4.767           +0.075           +4.767           +0.075
=====  ======  ===============  ===============  ===============  ===============

The views read setup 0.138 ns lower than sign-off at the slow corner in
both revisions (0.045 ns in release 1.1), since they are timed with the
kit's cell views, whose AND-OR and NOR cells on the vertical filters'
paths are slower than the flow platform's that sign-off uses; the routed
round judges both, and both keep over +0.10 ns. ``make handoff-check
raised-handoff-check handoff-check-case`` passed in 9 min 40 s and
rejected each of its ten planted faults.

3 Clock gate enables
--------------------

The enables of the clock gates reach the gate one tree level ahead of
the registers that it clocks. The worst enable paths after the routed
round are listed below, from ``build/frc/13_repair.enables.rpt`` and the
same report restricted to the 77 new gates (slow corner, sign-off's cell
views, ns).

===================================================  ========  ==========  =======
Gate (``u_cell`` of)                                 Clock     Kind        Slack
===================================================  ========  ==========  =======
``u_frame_buffer.u_ar_slice.u_skid_gate``            core_clk  1.1, AXI    +0.78
``u_frame_buffer.u_w_slice.u_skid_gate``             core_clk  1.1, AXI    +0.84
``u_frame_buffer.u_ar_slice.u_out_gate``             core_clk  1.1, AXI    +0.84
``u_frame_buffer.u_w_slice.u_out_gate``              core_clk  1.1, AXI    +0.86
``u_config_port.u_data_word.u_gate``                 core_clk  1.1         +1.04
``u_vertical_scaler.u_fetch.u_burst_gate``           core_clk  new         +1.88
``u_config_port.u_narrow_gate``                      core_clk  new         +2.11
``u_vertical_scaler.u_fetch.u_request_gate``         core_clk  new         +2.19
``u_config_port.u_request.u_gate``                   core_clk  new         +2.29
``u_vertical_scaler.u_fetch.u_allocate_gate``        core_clk  new         +2.60
``u_capture.u_difference_green.u_sum_gate``          cap_clk   new         +5.24
``u_capture.u_edge_gate``                            cap_clk   new         +5.91
===================================================  ========  ==========  =======

The worst hold path into a new gate's enable keeps +0.22 ns at the fast
corner (``u_horizontal_scaler.u_descriptor_gate``).

The new gates' enables all start at flops or at short logic on flops; the
worst new one keeps +1.88 ns at the slow corner. The two AXI slice gates were in the
RTL of release 1.1, and their input budget is the port's.

4 Flow changes
--------------

Clock gates by their registers. Before legalization each clock gate moves
to the centre of the registers that it clocks, so the tree builder starts
its subtree there (``flow/detail_place.tcl``). On r32's RTL the placer had
left the 120 gates 189 um from the centre of their registers on average
(median 158 um, up to 640 um); on r37 the 197 gates stand 4.0 um from it
(median 2.6, up to 77 um, after 164 um before the move). The tree figures
of ``make check-clocks`` are listed below (ns, slow and fast corners,
registers and macros).

=========================  ==========================  ==========================  ==========================
Figure                     r32                         r35 (r32 RTL, gates moved)  r37
=========================  ==========================  ==========================  ==========================
Clock gates                120                         120                         197
Tree buffers               2,883                       2,840                       2,959
core_clk insertion, slow   1.558-1.813, skew 0.255     1.669-1.904, skew 0.235     1.723-2.047, skew 0.324
cap_clk insertion, slow    1.056-1.173, skew 0.117     1.050-1.158, skew 0.108     1.010-1.115, skew 0.104
core_clk insertion, fast   0.744-0.860, skew 0.116     0.783-0.952, skew 0.169     0.882-1.040, skew 0.159
cap_clk insertion, fast    0.470-0.535, skew 0.065     0.466-0.523, skew 0.057     0.447-0.506, skew 0.058
Tree buffer power          11.075 mW                   not run                     7.126 mW
=========================  ==========================  ==========================  ==========================

The skew of core_clk grew with the 77 new gated subtrees, which the tree
builder balances against the free branches only coarsely; it stays under
the clock check's bound of 5% of the period (0.375 ns). Sign-off's port
skew is 0.150 ns at the slow corner.

Routed round. The round after routing repaired setup to 1.15 ns
(sign-off's cells) and 1.02 ns (the kit's) in release 1.1, which on r32
inserted 478 buffers, mostly ``sg13g2_buf_1`` on the vertical filters'
multiplier fanout nets, for six ends that already had about 0.9 ns
(``routed_round_r32.rst``). It now repairs to 0.20 ns on both cell views,
twice the release's 0.10 ns, and hold to 0.05 ns, and writes the cells
that each step added (``build/frc/13_repair.steps.rpt``):

=================================  =============  =============  =============
Step                               r32 (1.15 ns)  r35 (0.20 ns)  r37 (0.20 ns)
=================================  =============  =============  =============
Delay cells made buffers           2 resized      0              0
Capacitance and slew               2              2              0
Setup                              478            0              0
Relief of late drivers             2              0              0
Hold                               7              1              0
=================================  =============  =============  =============

On r37 the round finds setup at +0.61 ns and hold at +0.07 ns on its own
extraction before it starts, so it adds nothing, and its routing is that
of the route stage. With the old margins the same round on r35 had added
968 cells.

Raised round. Round 1 of ``eco/round.tcl``, with its rules and margins
unchanged, added 446 buffers on r37, resized and moved none (goal at most
1,645, 3% of r37's 54,835 placed instances, fill aside), and routed 805
nets again. ``make raised-equivalence`` accepted it against the frozen
base netlist, register by register.

5 Proofs of the new RTL
-----------------------

Each unit's changed files were put into release 1.1's tree (commit
af67dc6) and proved to change no output from reset on, with the clock
gates read as enables (``make gating-proof``, two threads, 1,800 s
budget). Where a unit's proof was not decided, or differed where the
change was meant to differ, each group was proved alone in the same way.
Proofs of the horizontal scaler alone with free inputs, by the same
engine in a harness that is not kept, proved S3 in 40 s and the
descriptor copy in 20 s; they are not counted here, since the harness is
not part of the project.

=====================  ====================================  ==============================================
Unit                   Groups                                Outcome
=====================  ====================================  ==============================================
capture                line position, active edges, sync     proved, 48 s
                       runs, frame sums
config_port            request, response, narrow fields      proved, 85 s
frame_buffer           reader and writer quiet registers     proved, 32 s
timing_controller      divider, period, matcher, best        proved, 40 s
                       phase, PLL phase and divider,
                       timeout, settle
vertical_scaler        S2: nine quiet groups                 each group proved alone, 31 to 43 s, and all
                                                             nine together
vertical_scaler        S1: filter stages                     undecided, ended by the engine after 1,420 s
                                                             (valid form) and 1,384 s (final form) of a
                                                             1,800 s budget
horizontal_scaler      S3: filter stages, frame descriptor   whole unit: differs first at the coefficient
                       copy; coefficient read                macro's ``A_MEN``, as intended; S3 alone:
                                                             undecided after 1,300 and 1,480 s; frame
                                                             descriptor copy alone: undecided after 915 s
memories               read enable with the memory enable    differs at the 14 single-port ``A_REN`` pins
                                                             alone, as intended; not proved at the ports
=====================  ====================================  ==============================================

A proof that stays undecided is not counted as proved. The read-enable
change rests on the macro datasheet's operation table, under which the
macro does nothing while ``A_MEN`` is low. The coefficient read rests on
the bench and the argument of its commit: the word of a request outside a
live line is never used. A gate that stays shut while the phase search is
off is rejected in 59 s (``make gating-proof-case``).

6 Other figures
---------------

The other figures of the record run are listed below.

=============================  ==========================  ==========================
Figure                         Base r37                    Raised, round 1
=============================  ==========================  ==========================
Power (workload, typical)      21.37 mW (43.13 in r32)     21.10 mW (43.66)
Router violations              0                           0
DRC markers                    0 (main rules)              0
DRC, extra rules               0 (862 rules, 2,460 s)      0 (862 rules, 2,469 s)
LVS                            pass                        pass
Static IR drop                 0.74 mV (0.06%)             0.76 mV (0.06%)
Utilization (core less         54.4% (``utilisation_pct``  54.4%
keep-out)                      49.6%)
Cell area                      0.974 mm2, macros 1.412     0.978 mm2
                               mm2
Cells added / resized / moved                              446 / 0 / 0, goal 1,645
Cells without a load           0 (132 unused macro bits)   0 (132 unused macro bits)
Logic cells (synthesized)      37,921, planned 38,293      same netlist
                               within 5%
Flops, clock gates             8,377, 197                  same
Coverage                       99.6% of lines, 98.8% of    same bench
                               branches
Gate-level runs                24 of 24                    24 of 24
Mutants                        27 of 30 (90%), 16 of 20    same
                               control (80%)
Planted faults                 5 of 5 caught               not run
Workload                       1.000 pixels per cycle, 0   same
                               dropped, cap_clk 12.12 ns
                               in the window, backlog 238
                               of 256 words
=============================  ==========================  ==========================

The IR drop rose by 0.16 mV while the power halved, because the gated
subtrees now stand among their registers, so the peak lies under a
cluster of clock buffers and flops. The kit's extra DRC rules ran on
their own (``signoff run signoff/frc_drc_extra.toml --only drc -D
revision=...``, 3 threads each, side by side) on the working build's
copies of the same layouts, whose DEF equals the release checkout's byte
for byte and whose GDS KLayout's comparison finds identical.

7 Mutant survivors
------------------

Seven mutants survive, as in release 1.1, and the scores are the same. Six
are those of release 1.1 under new numbers (1, 13 for 16, 27, 95 for 94,
100 for 99 and 105); release 1.1's survivor 98 (the horizontal scaler's
``frame_valid`` never reset) is no longer among them. Survivor 99 is new:
``!search_active`` inverted in ``search_begin`` of the timing controller,
so the PLL phase is not cleared when a phase search begins. The locked
bench runs one phase search from reset, in which the phase is already
zero, so no run can catch it; it needs a search that restarts from a
nonzero phase. No test outside the locked bench was written for it, so it
is listed.

8 Not checked
-------------

The IR drop is fed at all TopMetal1 pins, not at real bump positions,
and density rules were not run. S1's proof and the horizontal scaler's proof were not decided, and
the read enable and the coefficient read are not proved at the block's
ports (section 5). The bench took 37.0 s (base) and 35.0 s (raised) over
its twelve runs in the release runs, and 41 s once in the working build's
sign-off, over the 40 s that sign-off notes; it is locked, so it was not
cut.
