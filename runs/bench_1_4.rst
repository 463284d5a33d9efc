.. ==========================================================================
.. bench_1_4.rst  Testbench and model for the width confirmation
.. ==========================================================================

Testbench for release 1.4
=========================

1 Change under test
-------------------

Where the entry in use sets an hsync width, release 1.4 holds a frame's
close word at the head of the frame buffer's write path until a width
measured while it waits lies in the entry's window. A width outside the
window is a loss, which aborts the waiting frame. An entry without a
width, or whose window reaches 4095, is not held. The change closes
design review W2: a 640x480 entry whose window ends at line 524, the
frame's last line, and a change to 720x480 at pixel 300 of that line.
The first pulse of the new mode starts at the vsync edge that writes the
close word, so release 1.3 published the torn frame a few cycles after
the edge, 306 cycles before the loss.

The runs below used release 1.3's tree from ``make p3-rtl`` and the same
tree with the release 1.4 change to ``timing_controller.sv``,
``frame_buffer.sv``, ``frame_buffer_writer.sv`` and ``frc.sv`` applied
(a patch of sha256 ``0148f45a...``), which the bench reads through
``eco/p3/design.json``. No file of the bench names the RTL's folder.

2 Reference model
-----------------

``model/frc_model.py`` gained the publication of a torn frame. It builds
the hsync runs around a change at any pixel of a line, with the new
mode's line starting where the old one did, finds the first period or
width outside the entry's windows (the loss), and decides the frame's
fate for release 1.3 (close word taken ``CLOSE_DELAY`` = 10 cycles after
the vsync edge) and release 1.4 (close word taken with the first width
after that, if the entry is held). ``python3 -m pytest model`` passes 101
tests, 20 of them new.

The table below gives the model's verdicts for the case of design review
W2 at 7.50 ns (``W`` = 508, ``T`` = 35), with the loss counted from the
change. Every change of the table tears the frame's window.

====================  =============  ===========  ===========
Change                Loss (cycles)  Release 1.3  Release 1.4
====================  =============  ===========  ===========
Line 524, pixel 10    253            aborted      aborted
Line 524, pixel 70    0              aborted      aborted
Line 524, pixel 93    4,051          published    aborted
Line 524, pixel 100   4,014          published    aborted
Line 524, pixel 300   2,954          published    aborted
Line 524, pixel 780   412            published    aborted
Line 0, pixel 300     2,954          aborted      aborted
Line 10, pixel 300    2,954          aborted      aborted
Line 300, pixel 300   2,954          aborted      aborted
====================  =============  ===========  ===========

At pixels 10 and 70 the change stretches or cuts the pulse of line 524
itself, so both releases lose the mode inside the line. From pixel 93 on
only the pulse at the vsync edge shows the change. The tests also cover
the reverse change, whose extra edge gives a short period, the backlog
(a close word that reaches the head after the edge pulse is confirmed by
the next line's pulse), a saturated window, and the 1.3 rule of a window
that ends before the last line, whose whole frame release 1.4 aborts as
well. With no width set both releases publish the torn frame at its
close word, as release 1.2 did, and a held frame without a change is
published at the end of the edge pulse, ``W`` cycles after the edge.

``make_cases.py`` writes the scaled pair's late window (lines 3 and 4 of
5), the change at pixel 300 of line 4 and the model's verdicts to
``tests/cases/mode_width/modes.txt``: the torn frame is published with
the widths unset and aborted with them set, and the loss comes 511 core
cycles after the change at 7.50 ns (530 at 7.22 ns).

3 Testbench
-----------

3.1 Frame buffer model
~~~~~~~~~~~~~~~~~~~~~~

The publication model in ``axi_memory.sv`` takes the close word of a held
entry with the first measured hsync run at the ADC port that reaches the
controller after the close word was read. The close word is then taken 3
to 8 core cycles plus one cap_clk period after the run ends at the port.
A run outside the window aborts the frame, a stopped hsync leaves it
waiting until capture stops, and a run too near either edge of the window,
or too near the close word, fails the run. The entry's width is the one
that the table held at the entry's match. In a copy of the bench with a
probe on the writer's ``publish``, run with Verilator on release 1.4,
each of the 24 publications of same_rate fell inside its window, the 11
held ones 1 or 2 cycles after the window's first cycle.

Two places of same_rate read ``COUNT_PUBLISHED`` back to back, and each
rise must overlap a publication window of the model: the torn frame with
both widths unset, which must be published at its close word, and the
publication before the last-line change, which must wait for the width.

3.2 Sequence
~~~~~~~~~~~~

The run goes on as in release 1.3 up to the widths being set, with entry
6 (the second mode) in use. The steps below follow. The results are
those of ``build/signoff-bench-14``.

====  ====================================  =============================================
Step  Change                                Result on release 1.4
====  ====================================  =============================================
4     Entry 5 written with the window in    Safe divider 96 cycles after the change, torn
      lines 3 and 4, second to first mode   frame neither published nor shown, entry 5
      at line 2 (active)                    matched and its frames shown
5     First to second mode at pixel 300 of  Held publication at its window, safe divider
      line 4, the last line (W2)            518 cycles after the change (model 511, T 7),
                                            torn frame 59 neither published nor shown,
                                            entry 6 matched and its frames shown
6     Second to first mode at line 3        Safe divider 96 cycles after the change,
      (blanking)                            entry 5 matched and its frames shown
7     Short pulse after a capture reset,    As in release 1.3, on the first mode
      then both syncs stopped
====  ====================================  =============================================

Step 6 used to change from the first mode to the second. It now goes back
to the first mode, and step 7 runs on it, so that step 5 keeps the
direction of design review W2. At 7.22 ns same_rate was run once with
Verilator outside the sign-off command and passed, with the loss of step
5 538 cycles after the change (model 530).

4 Results
---------

The bench group was run with::

    signoff run signoff/frc.toml --only bench -j 4 --out build/signoff-bench-14

on each tree. The table below gives the outcome.

============  =====================  ================================================
RTL           Runs passed            First error of same_rate
============  =====================  ================================================
Release 1.4   12 of 12 (16 items)    none
Release 1.3   11 of 12               COUNT_PUBLISHED rose between cycles 366708 and
                                     366717, where the model publishes no frame
============  =====================  ================================================

On release 1.3 the publication before step 5 comes before the width of
the edge pulse is measured, and the torn frame of step 5 is published::

    [2750449.0 ns] ERROR: vga_640x480_fast_late before the change: COUNT_PUBLISHED rose from 16 to 17 between cycles 366708 and 366717, where the frame buffer model publishes no frame
    [2893886.0 ns] ERROR: frame after an abort starts in slot 2, not in the kept slot 1
    [2963456.0 ns] ERROR: sd_720x480_fast from pixel 300 of the last line: source frame 59, which holds pixels of both modes, was published
    [3195851.0 ns] ERROR: COUNT_PUBLISHED is 25, expected 24 to 24

The frame closed at the stop of both syncs in step 7, which release 1.4
holds until the loss, is published by release 1.3 as well, and the run
stopped at 20 errors.

The branch was also merged with the main line, whose ``rtl/`` holds
release 1.4, into a tree under ``build/``. The bench group passed there
(16 of 16 items, 77 s), and so did the faults check with the seven
planted faults, each caught by its run (333 s).

5 Planted fault
---------------

``tests/cases/faults/width_confirmation_removed.patch`` makes the writer
take a close word at once, as release 1.3 did. It is written against
``rtl/`` holding release 1.4, and its entry in ``signoff/frc.toml`` names
the patch and same_rate. A configuration under ``build/`` with the same
fault, built by applying release 1.4 and then the patch to the copy from
``make p3-rtl``, was run with ``--only faults`` (150 s)::

    width_confirmation_removed: caught by bench:run/test=same_rate: BENCH FAIL (20 errors, run stopped), after: [2750449.0 ns] ERROR: vga_640x480_fast_late before the change: COUNT_PUBLISHED rose from 16 to 17 between cycles 366708 and 366717, where the frame buffer model publishes no frame

Two more changes were planted by hand in copies of release 1.4 and run
with Verilator outside the sign-off command. The table below gives them.

==================================  ===============================  ===========================
Change                              Runs                             Result
==================================  ===============================  ===========================
``width_held`` tied high, so every  same_rate, workload,             passed before the
entry is held                       slot_collision, sync_coincident  ``COUNT_PUBLISHED`` reads,
                                                                     same_rate fails with them
``width_passed`` without            same_rate                        passed
``!outside_window``
==================================  ===============================  ===========================

A width outside the window also clears ``capture_enable``, and in the
run the abort reached the writer no later than the close word's release,
so the second change published no torn frame. Whether that term can
matter under any input was not proved.

6 Coverage and mutants
----------------------

Both checks were run on release 1.4 with ``-j 4``. Coverage (93 s) gave
99.608% of lines (1,779 of 1,786) and 98.684% of branches (750 of 760).
Release 1.4 adds twelve lines and four branches, and the seven lines and
ten branches not reached are as many as for release 1.3, all in logic
that release 1.3 has. The mutants check (462 s) caught 28 of 30 drawn
mutants (bar 26, one hung run counted as caught, two set aside and
redrawn) and 17 of 20 in control logic (bar 14, one proved equivalent),
against 27 of 30 and 17 of 20 for release 1.3. The survivors are 14 and 27 (all) and 95, 100 and
106 (control), all of release 1.3, and no mutant was drawn in the new
logic.

7 Bench time
------------

The table below gives each run's simulated core cycles and the seconds
that the sign-off bench group measured, before for the bench of release
1.3 on release 1.3 (``build/dev/base``) and after for this bench on
release 1.4, run one after the other at a load average of about 2 on 15
cores.

================  =========  =========  ========  ========
Run               Cycles     Cycles     Seconds   Seconds
                  before     after      before    after
================  =========  =========  ========  ========
workload          340,108    340,108    4.56      5.96
resets            80,530     80,530     1.21      2.29
mode_change       195,951    195,951    2.89      2.97
sync_coincident   190,300    190,300    3.21      2.88
slot_collision    146,032    146,032    2.12      2.44
errors            66,991     66,991     1.13      0.97
config            181,371    181,371    2.09      2.20
irregular         179,311    179,311    2.56      2.75
same_rate         475,438    506,799    6.07      6.39
pll_relock        71,147     71,147     0.96      1.05
burst_abort       87,785     87,785     1.40      1.16
overspeed         162,288    162,288    2.24      2.07
Total             2,177,252  2,208,613  30.44     33.12
================  =========  =========  ========  ========

Only same_rate runs longer, by 31,361 cycles (6.6%): about 26,900 for
step 5 and its recovery and 4,500 for the reads before it. The other runs
moved by up to 1.4 s with no change in cycles, so the totals compare
only roughly. Scaled by cycles, the idle estimate of release 1.3's record
(43.0 s) grows by 0.5 s.

8 Not checked
-------------

- The bench changes the source only at pixel 300 of the last line. The
  early and late pixels, the first line, the reverse change and the
  backlog are covered by the model alone.
- The gate-level runs were not run, and the raised revision's keys were
  run only for same_rate.
- The interface specification in this branch still describes release
  1.3, with the rule that a width-set entry must end its window before
  the last line. The model and the bench follow the release 1.4
  behaviour as stated in section 1.
- The fault's entry in ``signoff/frc.toml`` has no build line, because
  ``rtl/`` of this branch holds release 1.2, so the faults check fails on
  this branch alone. It was run through the configuration under
  ``build/`` and on the merged tree.
- The bench of this branch fails same_rate on release 1.3, which is what
  ``make p3-rtl`` gives here, until the branch meets release 1.4's RTL.
- Read in the RTL and not simulated: after a core reset the controller's
  capture settle register starts at zero, so the first two active edges
  start no width, where section 4.3 of the interface specification names
  one. The bench takes the runs of the first two active edges after
  either reset as unmeasured, which no close word meets.
