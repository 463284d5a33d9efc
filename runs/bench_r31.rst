.. ==========================================================================
.. bench_r31.rst  Workload capture rate, bench time and review P4
.. ==========================================================================

Testbench for release 1.1
=========================

1 Runs
------

The RTL of r31 is unchanged. The testbench was measured before the change
at commit 0f6c27b and after it at the commits of this record, with the
sign-off bench group (``signoff run signoff/frc.toml --only bench -j 4``)
into ``build/bench_before`` and ``build/bench_b``, and with the instruction
count of every run of those two bench binaries under callgrind, which does
not move with the load of the machine. The figures of section 4 come from
``--only bench,coverage,mutants,faults,gatesim -j 4`` into
``build/final_run2``. The team's simulator ran the bench through
``make bench-sim``.

2 Capture rate of the workload
------------------------------

2.1 cap_clk over the run
~~~~~~~~~~~~~~~~~~~~~~~~

The PLL model gives cap_clk from ``pll_div`` and the source's line time.
The workload never searches the phase (``CONTROL.phase_search`` is
cleared and ``PHASE`` holds the sharp phase), and the phase does not move
the model's clock, so the run has three steady periods: the free-running
or reset divider, ``SAFE_DIVIDER`` (1,924) until the match, and the entry's
divider (2,200) from the lock on. The periods of both workload runs are
listed below, the new run's as its probe prints them.

==============================  =========================  =========================
Stretch                         Before (0f6c27b)           After (``build/bench_b``)
==============================  =========================  =========================
Before the source               none                       20,000 ps, to 10.5 us
Reset divider 672               39,678 ps, to 1.0 us       none
``SAFE_DIVIDER`` 1,924          13,858 ps, to 940.1 us     13,858 ps, to 384.0 us
Entry divider, locked           12,120 ps, from 940.1 us   12,120 ps, from 384.0 us
Counted window                  2,715.8 to 3,615.8 us      1,350.8 to 2,550.8 us
Periods in the window           12,120 ps only             12,120 ps only (99,008)
==============================  =========================  =========================

The counted window therefore ran at 12.12 ns in both runs, the
specification's 165 Msample/s, and the workload needed no correction for
its rate. The power check's figure of 12.528 ns is the whole run's time
over its cap_clk edges, 0.94 ms at 13,858 ps included. The new run prints
the window's mean (``workload_cap_clk_ns``, 12.1200) and end
(``workload_end_ns``), and the bench's own clock figure for the run now
reads 12.344 ns, still over the whole run. A ``[power]`` window from
``workload_start_ns`` to ``workload_end_ns`` would hold the activity to
the counted window, but it moves the recorded power figure, so it is left
to the sign-off configuration.

The raised revision's power run (``test=workload +period_ns=7.22``) passes
with the final bench binary (``build/final_run2``). Its window runs from 1,589.2 to 2,744.4 us at
12,120 ps, with no dropped sample and one output pixel per cycle.

2.2 Capture FIFO under the longest stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's memory stalls its write channels at random (85% ready for
addresses, 90% for data, responses after 2 to 24 cycles) and, when a run
holds them, for as long as the run asks. The longest hold that a run gives
without expecting an overflow is that of the errors run, the time in which
the window fills 220 of the 256 FIFO words. Every captured frame of the
workload now meets that hold, from the start of a window line in the
middle of the frame: 382 cycles at 7.50 ns and 397 at 7.22 ns.

The testbench may not reach inside the block, so it bounds the FIFO's
fill from the ports.
The capture backlog is the number of window words sent to the ADC port
less four words for every three beats that have left on the AXI write
channel. It counts as well the words in the capture registers and in the
frame buffer's packing registers and write slice, so it is never below
the FIFO's fill. The figures are listed below.

===================================  ==================  ==================
Figure                               7.50 ns             7.22 ns
===================================  ==================  ==================
Capture backlog, peak                238 of 256 words    238 of 256 words
Longest write stall seen (cycles)    369                 381
Dropped samples                      0 (3 frames)        0 (3 frames)
``COUNT_OVERFLOW``                   0                   0
===================================  ==================  ==================

The peak came within the hold in every frame and did not move with the
memory's random stalls: eight runs from random initial values and seeds
gave 238 or 239. The drop figure now rests on three whole source frames
of 32,768 samples each, against five in the longer run before.

3 Bench time
------------

3.1 Where the time went
~~~~~~~~~~~~~~~~~~~~~~~

Every run costs about 54,000 instructions per core cycle in the sign-off
bench build. The testbench's own processes take about 7% of them in the
profile of the workload, and the rest is the RTL's evaluation and its
scheduling, so the bench time follows the simulated cycles and the checks
cost little. The two longest runs held 43% of the instructions, and most
of their cycles were waiting.

- workload (482,110 cycles): 2.7 ms of 3.6 ms came before the counted
  window. The source's lead of 20 us was shorter than its vsync pulse, so
  the capture took the wrong vsync level for a frame, merged two frames in
  its next measurement and matched two frames late. The window opened
  only after the first shown frame had ended and closed at line 1 of the
  frame after the last, each about 200 us of blanking.
- same_rate (582,957 cycles): four mode changes at the real VGA line time
  of 31.8 us, each waiting for a loss, up to two frames of polarity, the
  three frames of the lock rule, a captured frame and its take, and two
  frames lost to the same lead at the start.
- config (195,819 cycles): the raster of more than 1,024 lines runs two
  frames, one for the monitor to lock and one to check.

3.2 Changes
~~~~~~~~~~~

- workload: the source starts with a lead of its vsync pulse and two lines,
  plus a phase that publishes the first captured frame 10 us ahead of an
  output frame start. The counters are cleared before the first captured
  frame is shown and read two lines after an output frame start.
- same_rate: both modes run at twice the real line rate, still equal to
  each other, so the case of design review R12 stands as before, with the
  same lead rule.
- config: the tall raster has the shortest lines allowed (one active pixel
  and 64 of blanking).
- The scaler reference and the pending publication judgements no longer
  build arrays in every cycle of their processes.
- slot_collision gained the run of design review P4 (section 6), 37,437
  cycles.

3.3 Before and after
~~~~~~~~~~~~~~~~~~~~

The table below gives each run's cycles, its instructions in G, and its
CPU seconds. The idle estimate scales the release run's own CPU seconds
(``rtl_simulation_s`` 33.3 on an idle machine) by each run's instruction
ratio. The measured seconds are the sign-off bench group's, at a load
average of 3.5 to 4.8 before and 8.5 after on 15 cores.

================  =========  =========  ======  ======  =======  =========  ========  ========
Run               Cycles     Cycles     Instr.  Instr.  Release  Estimate   Measured  Measured
                  before     after      before  after   idle s   idle s     before s  after s
================  =========  =========  ======  ======  =======  =========  ========  ========
workload          482,110    340,108    26.03   18.23   7.40     5.18       7.98      4.58
resets            80,530     80,530     4.36    4.29    1.07     1.05       1.13      1.23
mode_change       121,073    121,073    6.51    6.41    2.16     2.13       2.03      2.15
sync_coincident   175,153    175,153    9.63    9.49    2.57     2.53       2.94      2.55
slot_collision    108,595    146,032    5.92    7.77    1.84     2.42       1.43      2.27
errors            66,991     66,991     3.65    3.59    1.05     1.04       1.09      0.95
config            195,819    181,371    10.23   9.45    2.88     2.66       2.72      2.62
irregular         179,311    179,311    9.70    9.55    2.70     2.66       2.80      2.47
same_rate         582,957    300,716    23.65   12.76   7.11     3.84       6.45      3.65
pll_relock        71,147     71,147     3.84    3.78    0.76     0.74       1.11      1.12
burst_abort       87,785     87,785     4.69    4.62    1.55     1.52       0.92      1.32
overspeed         153,325    153,328    8.10    8.01    2.21     2.19       2.40      2.43
Total             2,304,796  1,903,545  116.31  97.95   33.31    27.96      33.00     27.34
================  =========  =========  ======  ======  =======  =========  ========  ========

The bench takes 16% fewer instructions, which puts it at about 28.0 s on
an idle machine, or 29.5 s if the idle bench took 35 s before. Single
wall-clock readings on this machine moved by up to 40% from one run of the
same binary to the next, so only the instruction counts were compared run
by run.

4 Figures after the change
--------------------------

The coverage, mutant, planted-fault and gate-level checks ran on the final
testbench (``build/final_run2``, commit b8e36b6). They are compared below
with the release run of r31.

========================  ========================  ========================
Figure                    Release 1.0               After
========================  ========================  ========================
Coverage, lines           99.576% (1,643 of 1,650)  99.576% (1,643 of 1,650)
Coverage, branches        98.686% (676 of 685)      98.686% (676 of 685)
Mutants, all              27 of 30                  27 of 30
Mutants, control          16 of 20                  16 of 20
Planted faults            4 of 4                    5 of 5
Gate-level runs           24 of 24                  24 of 24
Bench CPU seconds         33.3, idle                26.0, load 11.8 to 1.5
========================  ========================  ========================

The same seven mutants survive as in the release run, and the lines and
branches left uncovered are the same ones. A first run of these checks
(``build/final_run``) gave 675 branches: the shorter workload no longer
met a read address that waits in the frame buffer's reader behind a full
address slice (``frame_buffer_reader.sv`` line 97), which the longer
workload had met by chance. The memory can now refuse read addresses until
one has waited a given time, and the workload asks for 24 cycles as the
first captured frame is taken, when the reader fetches four new lines back
to back. The gate-level runs used the synthesized netlist of r31 and the
routed netlist then in the main build folder, which is a later layout than
the release's.

5 Close word window
-------------------

A refinement was proposed that takes the window in which the testbench
expects the close word, and so the publication, from the last measured
cap_clk period (the time between the last two edges) instead of the
nominal one. It was left out. The window has been taken from a measured
period since the close word entered the testbench (5d59823): the mean
period over the cap_clk edges since the last sync edge, which equals the
real period whenever the divider and the source are steady, off nominal
or not. The cap_clk periods of 12.42 to 12.63 ns that the bench check
lists are whole-run means like the workload's 12.528 ns, not the period
at any close word.

Both estimates were compared at every vsync edge of the twelve runs in
the team's simulator. They differed by more than the 10 ps rounding of
single edges at five edges only, each just after the period had changed
(a divider write or the source's start), by at most 6,128 ps (19,988
against 13,860 ps as the workload's source started). That moves the
window by at most two core cycles. All twelve runs passed with either
estimate. The mean is kept, because a single edge-to-edge time can be a
partial period after the model realigns its edges.

6 Design review P4
------------------

slot_collision now ends with two losses of lock after a frame's close
word has matched. The last write response is held past the close word, so
the publication falls two cycles after the cycle that transfers it, and
``pll_lock`` falls three cycles ahead of the cycle in which capture should
first be disabled (the cycle in which ``pll_div`` first shows
``SAFE_DIVIDER``). The run reads ``STATUS``, ``COUNT_PUBLISHED`` and
``COUNT_ABORTED`` before and after each loss::

    [864416.0 ns] lock loss disables capture -1 cycles from the publication cycle of source frame 29:   aborted
    [1009886.0 ns] lock loss disables capture 0 cycles from the publication cycle of source frame 34: published

The outcome is the rule of the review. A disable one cycle before the
publication cycle aborts the frame and keeps W. A disable in the
publication cycle loses the tie: the frame is counted as published, W
moves, and N is dropped on the same edge, so the frame is never shown and
is not counted as skipped. The interface document (section 4.5) states
this beside the publication rule. Both placements held in eight runs from
random initial values and at 7.22 ns. The planted fault
``abort_wins_publication_tie``, which lets the disable win the tie, fails
slot_collision in both simulators::

    ERROR: capture disabled 0 cycles from the publication cycle, but the frame was aborted (W 2, then 2)
    ERROR: COUNT_PUBLISHED rose by 0 with capture disabled 0 cycles from the publication cycle

7 The team's simulator
----------------------

At 0f6c27b the errors run failed in the team's simulator with capture not
running 24 source frames after it was enabled, and so does every run that
starts a source at time zero. The ADC source set its timing outputs to
zero in an initial block while the runs start the source at time zero,
and that simulator ran the initial block last, so the PLL model saw no
source and never locked. With that fixed, all twelve runs
pass with registers started at zero, as the sign-off bench starts them
(``make bench-sim``), and ``make bench-sim-case`` rejects the planted
fault of section 6. In four states eleven pass. The overspeed run never
pulses ``cap_rst_n``, so the capture measurement toggle stays unknown and
the controller never sees a frame.

8 Not checked
-------------

The idle bench time is an estimate from instruction counts, because the
machine was never idle during this work. The instruction counts are those
of the testbench before its last commit, whose read address hold adds no
cycle. ``make ci`` and ``make check-cases`` were not run as a whole, only
their bench parts and ``make bench-sim-case``. The raised revision's sign-off
was not run, only its workload in the bench binary. The power check was
not run, so the power figure of the shorter workload, with its write
stalls, is not known. ``bench_cycles`` and ``bench_workload_start_ns``
moved by far more than 2%, so ``runs/signoff.csv`` must be recorded again
before a release run.
