.. ==========================================================================
.. bench_1_3.rst  Testbench and model for the hsync width check
.. ==========================================================================

Testbench for release 1.3
=========================

1 Change under test
-------------------

Release 1.3 adds the hsync width to the mode table (interface
specification, sections 4.1, 4.3 and 4.4). Each entry holds a width ``W``
in core cycles in bits 27:16 of ``MODE_HPERIOD``, the block measures the
width of every hsync pulse in core cycles, and an entry whose width is
not zero matches only a width within ``T = (P >> 7) + 2`` of ``W``. While
capture runs, a width outside the window of the entry in use is a loss.
The RTL is ``eco/p3/rtl.patch``, which ``make p3-rtl`` applies to a copy of
release 1.2's RTL, and the sign-off bench reads that copy through
``eco/p3/design.json``.

The bench was run with the sign-off bench group::

    make p3-rtl && signoff run signoff/frc.toml --only design,bench -j 4 --out build/signoff-bench

and on release 1.2's RTL with a copy of the configuration under ``build/``
that reads ``design.json``. The figures of sections 3 to 6 come from those
runs unless a section names another.

2 Reference model
-----------------

``model/frc_model.py`` gained the mode table: a mode's period and hsync
width in core cycles, rounded to the nearest, the period window, the
width window with its lower bound at zero, the first matching entry, an
unset width that matches every width, and the loss at an hsync period or
width outside the entry in use. ``python3 -m pytest model`` passes its 81
tests, 16 of them new. The figures of the failing case of design review P3
that the tests hold are listed below.

=====================================  ===============  ===============
Figure                                 7.50 ns          7.22 ns
=====================================  ===============  ===============
Period ``P``, both modes               4237             4401
Width ``W``, 640x480 at 60 Hz          508              528
Width ``W``, 720x480 at 59.94 Hz       306              318
Tolerance ``T``                        35               36
=====================================  ===============  ===============

The interface specification gives ``P`` = 4238 for 640x480 at 7.50 ns.
Its 800 pixels at 25.175 MHz take 4237.008 core cycles, so the model gives
4237, and ``T`` is 35 either way. The widths lie 202 and 210 cycles apart,
more than ``2T``. A test also
steps the period from 256 to 65,535 in steps of 7 and confirms that ``T`` exceeds the
largest integer error under ``3P / D + 1`` by at least a cycle for the
dividers 384, 672, 800, 858, 2200 and 4095, and that a divider of 300 is
not covered.

3 Mode pair in same_rate
------------------------

3.1 Scaled modes
~~~~~~~~~~~~~~~~

``make_cases.py`` writes the pair to ``tests/cases/mode_width/modes.txt``
with its table values and the model's verdicts, and the testbench
programs the table from that file and takes its expectations from it.
Both modes keep their pixels per line (800 and 858), hsync pixels (96 and
62) and windows. Their pixel periods are 6,864 ps and 6,400 ps, the real ones
divided by 5.79, so both lines take exactly 5.4912 us and the
hsync periods are equal rather than 7 ppm apart. A frame holds 5 lines
instead of 525, with one line of vsync for both modes, the window in
lines 1 and 2 and blanking in lines 3 and 4. At 7.50 ns ``P`` is 732,
``W`` is 88 and 53 and ``T`` is 7. The period window is then 2 cycles,
which holds because a line is a whole number of capture cycles at both
the entry's divider and ``SAFE_DIVIDER``. A source frame (27.5 us) is
shorter than the run's output frame (33.6 us), so some published frames
are skipped, which the counters check counts.

A first version used pixel periods of 9,867 ps and 9,200 ps (lines of
7.8936 us) and waited for the pair's frames after every step. It passed as
well, in 421,679 cycles, and was cut to the version of this record for
bench time.

3.2 Sequence
~~~~~~~~~~~~

The run goes on from its last change, with the source on the half-rate
640x480 mode of entry 2. The steps below were added. The pair sits in
entries 5 and 6, and the source changes at the start of a line of a frame
that capture writes, so the hsync edges keep their period.

====  ==================================  ========  =============================================
Step  Change                              Widths    Result in ``build/signoff-bench``
====  ==================================  ========  =============================================
1     Half-rate 640x480 to the first      unset     Period loss, entry 5 matches, capture runs
      mode, mid-frame
2     First to second mode at line 2      unset     No loss, torn frame 45 published, frame 46
      (active)                                      of the second mode published on entry 5,
                                                    divider 800 kept
3     Widths written, ``capture_enable``  set       Safe divider, entry 6 matches at divider 858
      cleared and set
4     Second to first mode at line 2      set       Safe divider 96 cycles after the change,
      (active)                                      torn frame 51 neither published nor shown,
                                                    entry 5 at divider 800, its frames shown
5     First to second mode at line 3      set       Safe divider 60 cycles after the change,
      (blanking)                                    frame 58 with whole active lines aborted,
                                                    entry 6 at divider 858, its frames shown
====  ==================================  ========  =============================================

In steps 4 and 5 the safe divider must follow between ``W - T`` and ``W +
T + 24`` cycles after the change, where ``W`` is the new mode's width and
``T`` the old entry's tolerance. Each recovery also checks ``STATUS``
(locked, matched, running and the model's entry), ``HSTEP`` and ``VSTEP``,
that ``pll_div`` took only the safe and the new divider, and that every
output frame from the one after the loss shows the background or a frame
of the new mode. The counters are read after step 5 against the
testbench's slot model, which counts step 2's publications and the aborts
of steps 4 and 5.

Step 3 clears ``capture_enable`` because a write to the entry in use
need not act before the next match. The patched RTL holds the windows of
the entry in use, so the widths written in step 3 would not act on entry
5 until it matches again. Steps 1 and 3 end when capture runs, without
waiting for a frame to be shown, to keep the run short. Frames of both
modes are shown in steps 4 and 5.

The run on release 1.2's RTL passes steps 1 and 2 and stops in step 3::

    [2564876.0 ns] ERROR: sd_720x480_fast after the widths were set: no lock at divider 858 of sd_720x480_fast

Release 1.2 ignores bits 27:16 of ``MODE_HPERIOD``, matches entry 5 again
and writes divider 800, at which the PLL model does not lock to the second
mode. The config run fails there as well, because those bits read as zero,
and the other ten runs pass::

    [27979.0 ns] ERROR: register 0x41 reads 00003e3f after writing 7a723e3f, expected 0a723e3f

4 Planted fault
---------------

``tests/cases/faults/width_check_removed.patch`` removes the width from
the match and from the loss check in ``build/p3/source/rtl`` after ``make
p3-rtl``. The five earlier faults patch ``rtl/``, which the bench no longer
reads, so each now builds with ``make p3-rtl``. The release 1.3 patch
applies to each faulted tree. All six were run with ``signoff run
signoff/frc.toml --only faults -j 4 --out build/signoff-faults`` (446 s),
and each was caught by the run that the configuration names.

==================================  ==============  =================================================
Fault                               Run             First error
==================================  ==============  =================================================
``frame_mismatch_ignored``          same_rate       pll_div is 800 one frame of text_720x400 after
                                                    the change, expected the safe divider 786
``publish_before_close``            same_rate       read burst at 0x21000000 from slot 0, which
                                                    holds no published frame
``padding_waits_for_capture``       burst_abort     the cut burst has 10 of 16 beats 64 cycles
                                                    after the event
``capture_without_steady_frame``    pll_relock      capture took source frame 5, but pll_lock rose
                                                    last in frame 3
``abort_wins_publication_tie``      slot_collision  capture disabled 0 cycles from the publication
                                                    cycle, but the frame was aborted
``width_check_removed``             same_rate       no lock at divider 858 of sd_720x480_fast
                                                    after the widths were set
==================================  ==============  =================================================

5 Mutant survivor 99
--------------------

Survivor 99 inverts ``!search_active`` in ``search_begin`` of the timing
controller, so a phase search that begins does not clear the phase.
sync_coincident now writes ``PHASE`` 23 after its search, clears
``phase_search`` in the vertical blanking (the phase must follow
``PHASE`` at once) and sets it again in the same blanking. The three
frames after the set must run at phases 0, 1 and 2. In the blanking of the
third, ``STATUS`` must show phase 2 with the search not done, and a clear
there must return the phase to 23.

The mutant was planted by hand in a copy of the patched tree under
``build/scratch/`` and the bench group was run on it. sync_coincident
failed with four errors and the other eleven runs passed::

    [1427111.0 ns] ERROR: source frame 1 after phase_search was set again from phase 23 ran at phase 23, expected 0
    [1427111.0 ns] ERROR: source frame 2 after phase_search was set again from phase 23 ran at phase 24, expected 1
    [1427111.0 ns] ERROR: source frame 3 after phase_search was set again from phase 23 ran at phase 25, expected 2
    [1427156.0 ns] ERROR: STATUS phase 25 and search done 0, expected phase 2 in a search

The mutants check itself was not run, so whether its draw still holds
survivor 99 was not seen.

6 Bench time
------------

The runs before are those of the bench at the start of this work on
release 1.2's RTL, and the runs after are those of this record on the
patched RTL. The load average of the machine stood at 13 to 20 on 15
cores, and the sign-off bench group's total moved between 36.4 s and
48.9 s for one version of the sources, so the instructions of every run
were also counted under callgrind. The idle estimate scales release 1.2's
37.0 s by each run's instruction ratio.

The table below gives each run's simulated core cycles, its instructions
in G, the idle estimate in seconds and the seconds measured by the sign-off
bench group, before in ``build/signoff-bench-r12`` and after in
``build/signoff-bench``.

================  =========  =========  ======  ======  =======  =======  ========  ========
Run               Cycles     Cycles     Instr.  Instr.  Idle s   Idle s   Measured  Measured
                  before     after      before  after   before   after    before s  after s
================  =========  =========  ======  ======  =======  =======  ========  ========
workload          340,108    340,108    24.68   25.29   6.91     7.08     7.74      5.54
resets            80,530     80,530     5.81    5.96    1.63     1.67     1.74      1.36
mode_change       121,073    121,073    8.68    8.89    2.43     2.49     2.50      1.72
sync_coincident   175,153    190,300    12.80   14.24   3.59     3.99     3.77      2.94
slot_collision    146,032    146,032    10.55   10.81   2.96     3.03     3.26      2.41
errors            66,991     66,991     4.86    4.97    1.36     1.39     1.06      0.99
config            181,371    181,371    12.07   12.34   3.38     3.46     3.95      2.21
irregular         179,311    179,311    12.93   13.24   3.62     3.71     4.91      2.54
same_rate         300,716    390,321    16.94   23.73   4.74     6.65     5.03      4.80
pll_relock        71,147     71,147     5.11    5.23    1.43     1.47     1.68      1.05
burst_abort       87,785     87,785     6.25    6.39    1.75     1.79     2.18      1.29
overspeed         162,288    162,288    11.40   11.67   3.19     3.27     3.12      2.08
Total             1,912,505  2,017,257  132.07  142.76  37.00    39.99    40.94     28.94
================  =========  =========  ======  ======  =======  =======  ========  ========

Only same_rate (30% more cycles) and sync_coincident (9%) run longer.
The patched RTL costs 2.3 to 2.5% more instructions per cycle in the runs
that did not change, about 0.9 s of the 3.0 s that the idle estimate
gains. The estimate of 39.99 s leaves no margin under the 40 s that the
bench check notes, and the final sign-off bench group measured 28.9 s.

7 Changes to the locked bench
-----------------------------

The diff of ``tb/`` and ``tests/cases/`` against 516d9ad shows additions
apart from the three lines below.

- The read-back mask of ``MODE_HPERIOD`` in ``frc_tb_pkg.sv`` grows from
  ``0x0000FFFF`` to ``0x0FFFFFFF``, because the register gains the width in
  bits 27:16. The config run checks more bits.
- ``publish_frame`` in ``axi_memory.sv`` fails on a frame that was not
  captured at a matched divider unless ``junk_publication_allowed`` is set.
  Only step 2 of section 3.2 sets it, because release 1.2's behaviour
  publishes the torn frame and the frames taken at the wrong divider.
- The ``faults/`` row of ``tests/cases/README.rst`` ends its first sentence
  with a period and goes on to say that the width check's fault patches
  the release 1.3 copy.

8 Not checked
-------------

- The restarted search was followed for three steps, not through all 32
  phases and the choice of the best one, which the search from reset
  covers.
- A change late in the last line before the vsync edge, which the
  specification allows to publish a frame of whole old lines, was not run.
- Writes to the entry in use were not tested, because the specification
  does not say when they act.
- The measured width is not readable, so only the match and the loss that
  follow from it were seen. The phase stayed fixed in same_rate, so the
  phase step that the tolerance allows for was not met inside a pulse.
- The real modes' vsync widths (2 and 6 lines) were not kept.
- The gate-level runs were not run on this bench. The mutants check was
  run after the second round (section 9.3).
  Coverage was (``--only coverage -j 4``, 114 s) and gave 99.605% of lines
  (1,767 of 1,774) and 98.677% of branches (746 of 756). A saturated width
  (``timing_controller_period.sv`` line 147, a pulse over 4,095 core
  cycles) is among the branches not reached, and so is the saturated
  window that section 4.3 of the interface specification describes.
- The raised revision's values (keys ending in 722) were run only with
  the team's simulator, for same_rate, sync_coincident and config at
  ``+period_ns=7.22``, which passed.

9 Stopped syncs and the width survivor
--------------------------------------

9.1 Stopped syncs (design review W3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source that is unplugged leaves both syncs at one level. With no sync
edge the block takes no width, no frame measurement and no frame timeout
count, and the PLL model keeps its lock, so only the hsync period, which
reads 0xFFFF once no active edge has come for 65,535 core cycles, can end
the mode. ``adc_source.sv`` can now stop both syncs after the first hsync
edge to a chosen level that falls in a line of a chosen vsync level. The
pixels then read zero and the open frame is marked as junk. The task
``stop_syncs`` of ``frc_tb.sv`` requires ``SAFE_DIVIDER`` on ``pll_div``
no earlier than 65,535 cycles and no later than 0.5 ms after the last
active hsync edge at the ADC port. It then requires ``STATUS`` to show
capture stopped, the background from the next output frame with read
slot 3, no publication and no write burst after the loss, that the frame
open at the stop is never published or shown, and the counters of the
slot model. Two runs end with it.

=============  ==============================  =======  ================================
Run            Stop                            Width    Loss after the last active edge
=============  ==============================  =======  ================================
mode_change    hsync inactive, vsync inactive  unset    65,540 cycles (0.49 ms)
               (line 4, after the frame
               timeout and its recovery)
same_rate      hsync active, vsync active      set      65,540 cycles (0.49 ms)
               (line 0, at the vsync edge)
=============  ==============================  =======  ================================

In same_rate the stop edge is also the vsync edge that closes the frame
before it, which may then be published. Only frames from the one that the
edge opens must stay unpublished. A copy of the patched tree whose period
never saturates (the ``count_end`` term removed from ``period_load``) fails
both runs::

    ERROR: offsets_short with hsync stopped inactive and vsync inactive: pll_div is 340 0.5 ms after the last active hsync edge, expected the safe divider 296
    ERROR: sd_720x480_fast with hsync stopped active and vsync active: pll_div is 858 0.5 ms after the last active hsync edge, expected the safe divider 786

9.2 Width survivor
~~~~~~~~~~~~~~~~~~

The mutant that inverts ``active_edge`` in the ``width_open`` condition of
``timing_controller_period.sv`` was planted by hand in a copy of the
patched tree under ``build/scratch/``. All twelve runs passed on it. The
mutant opens the width in every cycle that is not an active edge while
the period counts, so every width it measures has the right value. It
differs only in the pulse that starts at the edge that starts the period
count: the second edge after a capture reset, or the first after a change
of the measured polarity. The specification measures a width only from a
counted active edge, and that edge loads no period.

same_rate now pulses ``cap_rst_n`` in line 1 of a width pair frame, with
entry 6 in use and its width set, and the source sends a pulse of half
the width (31 of 62 pixels) in line 3. The edge of line 2 is skipped and
the edge of line 3 starts the count, so the short pulse must be no loss,
and ``pll_div`` and ``STATUS`` are checked a frame later. The patched RTL
passes and the mutant fails::

    ERROR: sd_720x480_fast with a short hsync pulse after a capture reset: pll_div took the values 786, expected no loss
    ERROR: sd_720x480_fast with a short hsync pulse after a capture reset: STATUS is 00f402f0, expected locked, matched and running

Section 4.3 of the interface specification says that the first active
edge after a capture reset starts no width, as for the period, and section
4.4 that the controller skips the first edge after it. Which edge starts
the first width after a capture reset is read here from "counted active
edge", and the specification would be clearer if it named the third.

9.3 Mutants check
~~~~~~~~~~~~~~~~~

The mutants check was run once after both changes::

    signoff run signoff/frc.toml --only mutants --out build/signoff-mutants -j 4

It passed in 560 s with 27 of 30 drawn mutants caught (bar 26, one
hung run counted as caught, one set aside) and 17 of 20 in control logic
(bar 14, one proved equivalent). The survivor above is mutant 102, now
caught by same_rate. None of the six survivors lies in the width or
period logic of release 1.3.

======  =======  =============================================================
Number  Draw     Change
======  =======  =============================================================
1       all      ``u_horizontal_scaler.edge_error`` never reset
14      all      ``u_line_port_0_blue.pending`` never reset
                 (``vertical_scaler_line_port.sv``)
27      all      ``u_write_reset_sync.first_stage`` stuck at 1
                 (``reset_sync.sv`` in the capture FIFO)
95      control  ``!divide_busy`` stuck at 1 in ``capture_start``
                 (``timing_controller.sv`` line 268)
100     control  ``line_open`` stuck at 1 in ``line_live``
                 (``horizontal_scaler.sv``)
106     control  ``u_read.read_group`` never reset
                 (``vertical_scaler_read.sv``)
======  =======  =============================================================

The survivors were not worked on in this round.

9.4 Bench time
~~~~~~~~~~~~~~

Only mode_change and same_rate changed. Each stop waits 65,540 cycles for
the loss, and the short pulse adds about one frame. The table below gives
the cycles, the seconds measured by the sign-off bench group before
(``build/signoff-bench-before``) and after (``build/signoff-bench-after``),
and an idle estimate. The measured totals are the sign-off figure
``rtl_simulation_s``, not the sum of the runs. The estimate scales the idle estimate of section 6
by the cycles of each changed run, because callgrind was not run in this
round.

================  =========  =========  ========  ========  =======  =======
Run               Cycles     Cycles     Measured  Measured  Idle s   Idle s
                  before     after      before s  after s   before   after
================  =========  =========  ========  ========  =======  =======
workload          340,108    340,108    7.90      11.11     7.08     7.08
resets            80,530     80,530     1.42      2.24      1.67     1.67
mode_change       121,073    195,951    2.55      5.11      2.49     4.03
sync_coincident   190,300    190,300    4.79      5.33      3.99     3.99
slot_collision    146,032    146,032    2.51      4.57      3.03     3.03
errors            66,991     66,991     1.34      1.82      1.39     1.39
config            181,371    181,371    3.97      3.90      3.46     3.46
irregular         179,311    179,311    3.76      5.22      3.71     3.71
same_rate         390,321    475,438    7.47      9.92      6.65     8.10
pll_relock        71,147     71,147     1.04      2.16      1.47     1.47
burst_abort       87,785     87,785     2.01      2.06      1.79     1.79
overspeed         162,288    162,288    3.39      4.23      3.27     3.27
Total             2,017,257  2,177,252  41.72     56.75     39.99    42.99
================  =========  =========  ========  ========  =======  =======

The load average stood at 11 to 15 on 15 cores, and the unchanged runs
took 32% longer in the second measurement, so the measured totals do not
compare. By the estimate the bench now runs about 43 s, 3 s over the 40 s
that the bench check notes. The stop in mode_change accounts for 1.5 s of
that and could be left out, which would leave the stop at the inactive
level and the entry without a width unchecked.
