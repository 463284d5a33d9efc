.. ==========================================================================
.. power_r37.rst  Power recovery of release 1.2
.. ==========================================================================

Power recovery of r37
=====================

1 Runs
------

Release 1.2 gates the register groups that ``power_r31.rst`` (section 6)
and ``power_window_r32.rst`` show to be clocked on every cycle without
need. The base layout r37 is built from that RTL at 7.50 ns, and the
raised revision's round 1 runs on it at 7.22 ns. The figures below come
from two kinds of run.

- Sign-off's power check, on the sign-off workload (the whole
  ``test=workload`` run), from ``make signoff`` at commit 8f89cbd in the
  working build, split by ``make power-units`` with ``--groups 6``. The
  release runs of ``signoff_r37.rst`` repeat them.
- The flow's power step (``make power-window``, ``power_window_r32.rst``),
  over the whole run and over the counted window (1,350.8 to 2,550.8 us,
  cap_clk locked at 12.12 ns), with ``POWER_STEP_FLAGS="--groups 6"``. The
  base reads the routed round's typical SPEF, and the raised revision the
  typical SPEF of its hand-off views, as for r32.

The step counts each flop's clock pin once a transition, where sign-off's
power engine adds the pin's table without a condition to its conditional
ones (``power_window_r32.rst`` section 3). Its sequential group is
therefore 40% under sign-off's, and its figures compare only with other
runs of the step. The release 1.1 figures are those of ``power_r32.rst``
and ``power_window_r32.rst``.

2 Groups
--------

Sign-off's groups on the sign-off workload are listed below in mW. Each
per-instance sum agrees with sign-off's group to 0.0000%.

===============  =======  =======  ======  =======  =======  ======
Group            Base     Base     Change  Raised   Raised   Change
                 r32      r37              r32      r37
===============  =======  =======  ======  =======  =======  ======
Clock            11.328   7.571    -33%    11.679   7.731    -34%
Sequential       22.281   9.210    -59%    22.913   9.169    -60%
Combinational    2.358    2.278    -3%     2.202    2.148    -2%
Macros           7.162    2.306    -68%    6.863    2.052    -70%
Leakage          0.015    0.015    +1%     0.015    0.015    +1%
Total            43.129   21.366   -50.5%  43.657   21.101   -51.7%
===============  =======  =======  ======  =======  =======  ======

The goal of the release is 34.5 mW for the base revision and 34.9 mW for
the raised one. Both are met with 13.1 and 13.8 mW to spare.

The step's groups over the counted window are listed below in mW.

===============  =======  =======  ======  =======  =======  ======
Group            Base     Base     Change  Raised   Raised   Change
                 r32      r37              r32      r37
===============  =======  =======  ======  =======  =======  ======
Clock            11.780   8.672    -26%    12.202   8.988    -26%
Sequential       14.755   8.260    -44%    15.294   8.553    -44%
Combinational    4.904    4.753    -3%     5.100    4.993    -2%
Macros           13.956   7.210    -48%    14.588   7.581    -48%
Leakage          0.015    0.015    +1%     0.015    0.015    +1%
Total            45.394   28.894   -36.3%  47.184   30.115   -36.2%
===============  =======  =======  ======  =======  =======  ======

Over the whole run the step gives 17.766 mW for base r37 (33.659 mW for
r32) and 17.459 mW for the raised revision (33.789 mW), 16.9% and 17.3%
under sign-off's figure of the same layout. The window draws more than the
whole run, because the raster and the frame buffer run at full rate there
and the macros are read and written in most cycles.

3 Clock gates and ungated flops
-------------------------------

The clock gates and the flops clocked on every cycle are listed below, in
mW of the base revision at sign-off. Flop figures include the flops' share
of the leaf clock buffers.

============================  ========  ========
Figure                        r32       r37
============================  ========  ========
Flops                         8,366     8,377
Clock gates                   120       197
Flops below a gate            4,424     7,264
Ungated flops                 3,942     1,113
Ungated flops, mW             20.94     5.78
Their leaf buffers, mW        5.65      1.83
Quiet ungated flops           1,874     501
Quiet ungated flops, mW       9.58      2.45
============================  ========  ========

The raised revision has the same flops and gates, with 5.92 mW in its
ungated flops and 1.89 mW in their leaves. Of the 1,113 ungated flops,
the capture FIFO's 190 (memory and skid words, pointers and their
synchronizers), the raster generator's 99 and the horizontal scaler's 196
(column queues, output pixel, shift controls) are the largest. The
synchronizers stay ungated by rule. The groups left ungated, with the
reason, are listed in section 6.

4 Clock tree
------------

The clock tree is split below by the rule of ``power_window_r32.rst``
section 6, in mW of the step over the counted window, with the cells of
each part. Each clock gate now stands among the registers that it clocks
(``signoff_r37.rst`` section 4).

================  ==========  ======  ==========  ======  ==========  ==========
Part              Base r32    Cells   Base r37    Cells   Raised r32  Raised r37
================  ==========  ======  ==========  ======  ==========  ==========
Root to gates     5.217       324     4.404       178     5.403       4.565
Below gates       0.814       1,736   2.400       2,609   0.845       2.492
Ungated leaves    5.749       943     1.868       369     5.954       1.931
Total             11.780      3,003   8.672       3,156   12.202      8.988
================  ==========  ======  ==========  ======  ==========  ==========

The cells are the tree buffers and the clock gates: 2,883 buffers and 120
gates in r32, 2,959 buffers and 197 gates in r37. Over the whole run the
base parts are 4.398, 1.386 and 1.863 mW (5.209, 0.538 and 5.739 in r32).
At sign-off the tree buffers draw 7.126 mW in the base revision (11.075 in
r32) and 7.274 mW in the raised one (11.417).

5 Savings
---------

Each saving's measured value is the change of its unit's power between
r32 and r37, with the unit's share of the clock tree buffers and without
its macros, which have rows of their own. The estimates are those of
``power_r31.rst`` section 6, and for the savings that it did not name,
those of the RTL commits that brought them in, made by the same method.
The table below gives mW of the base revision.

===  ===========================================  ========  =========  =========
No.  Saving                                       Estimate  Sign-off   Window
                                                            workload   (step)
===  ===========================================  ========  =========  =========
S1   Vertical filter pipelines, clocked when      9.59      9.19       5.65
S2   their input moves, and the vertical
     scaler's quiet registers (9 groups)
--   Vertical line-buffer and coefficient         0.51      2.82       5.17
     macros (read enable with the memory
     enable, write address and data held)
S3   Horizontal filter pipelines, by the          3.30      3.50       1.75
     live-line stage chain, and the frame
     descriptor copy
--   Horizontal coefficient macro, read only      1.54      2.04       1.58
     for live requests
S4   Timing controller's quiet registers          2.53      2.01       1.33
S5   Frame buffer's quiet registers               1.58      1.26       0.77
--   Capture unit's quiet registers (cap_clk)     0.90      0.66       0.13
--   Configuration port's request, response       0.52      0.62       0.45
     and narrow fields
--   Units left as they were (capture FIFO,       --        -0.33      -0.34
     raster generator, wrappers, shared logic)
     All                                          20.47     21.76      16.50
===  ===========================================  ========  =========  =========

S1 and S2 are measured together, since both act on the vertical scaler
(15.287 to 6.101 mW at sign-off, tree share included). The vertical
macros fell by 2.82 mW, five times the read enable's estimate, because the
write data and held address registers are now clocked with their data, so
the macros' data and address pins toggle only when written. S4 and S5
fall short of their estimates because the phase search sums and the AW
address register were reverted (section 6), 0.63 mW of the estimates,
and the capture unit's because its edge and sum gates open in about a
third of cycles. The capture FIFO and the raster generator, which were not
changed, take a larger share of the tree's trunk, which now serves fewer
ungated sinks.

The window saves less than the workload on every row but the vertical
macros, because the step counts half of a flop's clock power, and because
the raster and the frame buffer run at full rate in the window, so the
gates open more often.

6 Left ungated
--------------

The groups below were looked at and left as they are, for the reason
given.

- Phase search sums (``sum_partial``, ``sum_total``, 67 flops, about
  0.46 mW) and the AW address register (25 flops, 0.17 mW). Gated, they
  hold a value that the free-running registers do not, and the proof
  against release 1.1 stayed undecided (740 and 200 s, and 1,051 and 460 s
  with the gates read as enables), so they were reverted.
- The frame buffer's ``beat_data`` (64 flops, 0.36 mW) and write response,
  whose only load condition is an AXI valid input.
- The capture FIFO's skid word (0.30 mW) and the raster generator's output
  line and line count (0.14 mW), whose gates would need a scan enable at a
  unit that has none.
- The horizontal scaler's column queues, output pixel and shift controls
  (about 0.7 mW), whose values change in cycles that no output uses, with
  no proof at hand; the phase accumulator, which launches the one-cycle
  shift path.
- The vertical read sequencer's group and address (26 flops, a deep enable
  cone), the line ports' one-bit controls (60 flops, whose enables would
  reach macro pins where hold is tight) and the sample FIFO's pointers.
- The capture window bounds (47 flops), which follow a crossing input with
  no exact enable.

Of the gates that open more often than their data changes (94 of 197 in
the base run), the largest draw 0.13 mW below them with an enable about
twice the data rate, which is what new random words give.

7 Not run
---------

The window was not timed with sign-off's counting, so no window figure is
given on sign-off's scale. Each saving was measured by unit, not by
register group, so S1 and S2 are given together. The activity comes from
runs without cell delays, so glitch power is left out, and macro power
rests on the macros' typical Liberty, so every macro figure is an
estimate.
