.. ==========================================================================
.. power_r31.rst  Power breakdown of r31 and its raised revision
.. ==========================================================================

Power breakdown of r31
======================

1 Runs
------

The figures below come from the release 1.0 sign-off runs of commit
249b7e2, recorded in ``signoff_r31.rst``, of the base layout r31 at 7.50 ns
and of the raised revision's round 1 at 7.22 ns. Sign-off measured power on the workload test
in mode func at the typical corner (1.20 V, 25 C), with extracted
parasitics and the test's own toggle rates, and gave 42.51 mW for the base
and 43.55 mW for the raised revision. No design was changed and no layout
or sign-off was run for this record. ``scripts/power_units.py`` split the
per-instance power of each run by group, unit, clock gate and register
group, with the routed netlist of the same run. RELEASE stands below for
the build folder of the release run::

    FLAGS="--groups 6 --sum u_vertical_scaler.u_filter_ --sum u_horizontal_scaler.u_filter_"
    make power-units POWER_SIGNOFF=RELEASE/signoff/frc POWER_NETLIST=RELEASE/frc/final/frc.v \
        POWER_FLAGS="$FLAGS"
    make power-units POWER_SIGNOFF=RELEASE/signoff/frc_raised POWER_NETLIST=RELEASE/frc_raised/final/frc.v \
        POWER_FLAGS="$FLAGS"

The script reuses the unit assignment of ``scripts/unit_cells.py`` and
checks the routed netlist against sign-off's instance list, cell by cell.

2 Groups
--------

Sign-off counts macros first, then every cell with an output that carries
a clock (the 2,883 tree buffers and the 120 clock gates), then registers,
and puts every other cell, fill and antenna cells included, in the
combinational group. Leakage is part of each group. The sums of the
per-instance file against sign-off's figures are listed below, in mW.

===============  ==========  ==========  ==========  ==========
Group            Base sum    Base        Raised sum  Raised
                             sign-off                sign-off
===============  ==========  ==========  ==========  ==========
Clock            11.2653     11.2653     11.6592     11.6592
Sequential       22.0886     22.0886     22.8328     22.8328
Combinational    2.2568      2.2568      2.1911      2.1911
Macros           6.8969      6.8969      6.8715      6.8715
Leakage          0.0150      0.0150      0.0149      0.0149
Total            42.5076     42.5076     43.5547     43.5547
===============  ==========  ==========  ==========  ==========

Every group agrees to 0.0000%, against the 0.1% at which the script fails.
The raised revision draws 2.5% more, because its clock runs 3.9% faster
while the workload moves the same data.

3 Power by unit
---------------

The power of each unit is listed below in mW. Tree buffers, fill, decap
and antenna cells, and cells that no unit owns stand in rows of their own.
Gates that feed several units are shared logic.

==========================  =======  =======  =======  ======  =======  ======
Unit                        Base     Base     Base     Share   Raised   Share
                            flops    macros   total            total
==========================  =======  =======  =======  ======  =======  ======
``capture``                 1.582    0        1.723    4.1%    1.730    4.0%
``capture_fifo``            1.000    0.865    1.940    4.6%    1.988    4.6%
``timing_controller``       2.141    0        2.155    5.1%    2.239    5.1%
``frame_buffer``            2.340    0        2.532    6.0%    2.612    6.0%
``vertical_scaler``         9.113    3.995    14.622   34.4%   14.778   33.9%
``horizontal_scaler``       4.833    2.037    7.258    17.1%   7.505    17.2%
``raster_generator``        0.533    0        0.563    1.3%    0.583    1.3%
``config_port``             0.514    0        0.661    1.6%    0.680    1.6%
Wrappers, synchronizers     0.031    0        0.031    0.1%    0.032    0.1%
Shared logic                0        0        0.011    0.0%    0.011    0.0%
Clock tree buffers          0        0        11.012   25.9%   11.397   26.2%
Fill, decap, antenna        0        0        0.000    0.0%    0.000    0.0%
Unloaded cells              0        0        0.000    0.0%    0.000    0.0%
Total                       22.089   6.897    42.508   100%    43.555   100%
==========================  =======  =======  =======  ======  =======  ======

Flops draw 52% of the base power and the clock tree 26%, so the clock
reaching every flop is most of the block's power. Logic draws 2.3 mW and
the clock gates 0.25 mW. The horizontal coefficient macro alone draws
2.04 mW, because it is read in 38.7% of cycles (``A_MEN`` duty), against
0.035 mW for the vertical one.

The clock tree is shared among the units below, in mW of the base run.
Each buffer is shared equally among the flops, macros and clock gates
below it. Leaves drive only those, the trunk drives other buffers.

=======================  ==============  ======  ======  ===========  ======
Unit                     Leaves,         Other   Trunk   Below gates  Total
                         ungated flops   leaves
=======================  ==============  ======  ======  ===========  ======
``capture``              0.401           0       0.360   0.037        0.798
``capture_fifo``         0.280           0.013   0.314   0            0.607
``timing_controller``    0.600           0       0.639   0            1.239
``frame_buffer``         0.525           0.069   0.460   0.100        1.155
``vertical_scaler``      2.323           0.327   1.722   0.092        4.464
``horizontal_scaler``    1.224           0.015   0.663   0.046        1.947
``raster_generator``     0.134           0       0.088   0            0.222
``config_port``          0.128           0.133   0.297   0.001        0.558
Wrappers, synchronizers  0.009           0       0.014   0            0.022
Total                    5.623           0.556   4.557   0.276        11.012
=======================  ==============  ======  ======  ===========  ======

The raised run gives 5.824 mW to leaves of ungated flops and 4.719 mW to
the trunk. The 1,616 buffers below clock gates draw 0.28 mW in both runs,
so the gates already in the RTL keep their subtrees nearly idle.

Eleven cells drive nothing in both netlists. They are the eight buffers
that synthesis placed on ``scan_out``, whose ports the scan stitching
drives from the chain ends instead, and the three inverters that drive
only them. They draw 1.3 nW of leakage and serve no function.

4 Flops clocked on every cycle
------------------------------

A flop is ungated when no clock gate lies between its clock pin and the
clock port. It is quiet when its D pin changes in fewer than 1% of its
clock's cycles. The leaves column is the flops' share of the leaf buffers
from section 3. The base figures are listed below in mW, with the raised
revision's ungated power beside them.

==========================  =====  ========  ======  ======  =====  ======  ======
Unit                        Flops  Ungated   mW      Leaves  Quiet  Quiet   Raised
                                                                    mW      mW
==========================  =====  ========  ======  ======  =====  ======  ======
``capture``                 646    413       1.444   0.401   238    0.749   1.448
``capture_fifo``            190    190       1.000   0.280   54     0.241   1.029
``timing_controller``       626    389       2.141   0.600   382    2.094   2.224
``frame_buffer``            1,191  331       1.806   0.525   241    1.293   1.875
``vertical_scaler``         3,455  1,575     8.596   2.323   676    3.688   8.946
``horizontal_scaler``       947    853       4.758   1.224   136    0.729   4.941
``raster_generator``        99     99        0.533   0.134   68     0.339   0.553
``config_port``             1,206  86        0.470   0.128   78     0.426   0.485
Wrappers, synchronizers     6      6         0.031   0.009   6      0.031   0.032
Total                       8,366  3,942     20.779  5.623   1,879  9.590   21.532
==========================  =====  ========  ======  ======  =====  ======  ======

The 3,942 ungated flops (47%) draw 94% of the sequential group. A quiet
ungated flop draws 5.48 uW (the timing controller's 382 draw 2.094 mW),
and the vertical filter flops, whose data changes in 3.5% of cycles on
average, draw 5.41 uW each. Nearly all of an ungated flop's power is
therefore its clock pin, and its data adds little.

The largest ungated register groups, the filter pipelines of both
scalers, load every cycle and are listed below.

==================================  ======  ======  ======  =============
Instances                           Flops   mW      Leaves  Data changes
                                                            (highest)
==================================  ======  ======  ======  =============
``u_vertical_scaler.u_filter_*``    930     5.035   1.387   0.044
``u_horizontal_scaler.u_filter_*``  759     4.257   1.084   0.123
==================================  ======  ======  ======  =============

The raised run gives 5.242 and 4.419 mW for the same flops. The quiet
flops are mostly registers that hold a value for a line, a frame or a mode,
such as the fetch descriptors of the vertical scaler
(``u_fetch.buffer_line``, ``held_first``), the phase search sums of the
timing controller (``best_sum``, ``sum_total``) and the frame buffer's
bases (``u_reader.line_base``, ``u_writer.frame_base``).

5 Clock gates opened more often than their data changes
-------------------------------------------------------

For each clock gate, the share of cycles in which its enable is high is
compared with the highest change rate per cycle at the D pins of the flops
below it. Of the 120 gates, 24 are listed in the base run and 21 in the
raised run. The base figures are given below, with the flops' power in mW.
The line-port row gives the figures of each of its 12 gates.

======================================================  ======  ======  =====  =====
Clock gate (``u_cell`` of)                              Enable  Data    Flops  mW
======================================================  ======  ======  =====  =====
``u_capture.u_writer.u_word_clock_gate``                0.311   0.162   54     0.115
``u_vertical_scaler.u_write_data_gate``                 0.137   0.070   64     0.114
``u_frame_buffer.u_word_slice.u_out_gate``              0.193   0.097   54     0.113
``u_frame_buffer.u_w_slice.u_out_gate``                 0.144   0.097   65     0.108
``u_horizontal_scaler.u_coefficient_gate``              0.387   0.105   30     0.072
``u_vertical_scaler.u_line_port_*.u_read_data_gate``    0.018   0.009   64     0.013
``u_frame_buffer.u_ar_slice.u_out_gate``                0.009   0.006   25     0.002
Six gates below 0.001 of enable                         0.0001  0.0001  397    0.003
All 24                                                                  1,457  0.681
======================================================  ======  ======  =====  =====

The six are the three vertical filters' coefficient gates, the
coefficient read gate, the measurement bank gate and the slot read gate,
each opened in a handful of cycles. The raised run drops the three filter
gates and lists 1,337 flops at 0.675 mW.

A data bit of a word that is loaded with new, random data changes in about
half of the loads, so an enable near twice the highest data rate means
that almost every opening stores a new word. Only the horizontal
coefficient gate is well beyond that (0.387 against 0.105), because the
coefficient word is read and stored for every pixel request, substituted
pixels included, while the stored word changes in 0.105 of cycles. All the
flops below these gates draw 0.68 mW, so the gates hold little to
recover.

6 Savings
---------

6.1 Method
~~~~~~~~~~

A new clock gate saves its flops' power in the cycles that it is closed,
and so does the clock tree's leaf level below it, because the tree builder
places the leaf buffers of a gated group below its gate. The trunk keeps
running. Each estimate is therefore::

    (flops mW + leaves mW) x (1 - d) - n x g

where d is the share of cycles in which the gate must open, n the number
of new gates (one per register group, an upper bound) and g the mean power
of a clock gate today, 0.253 mW / 120 = 2.11 uW in the base run and
0.262 mW / 120 = 2.19 uW in the raised run. For quiet registers d is taken
as 0.01, the highest data rate that the class allows. Every RTL change
below uses the ``clock_gate`` wrapper, because the specification keeps
every clock gate behind it. Each changes the RTL and so the clock tree.

6.2 The five largest
~~~~~~~~~~~~~~~~~~~~

The five largest savings that the RTL and the clock tree allow on these
figures are listed below, in mW of the sign-off workload.

===  =============================================  ======  ======  ======
No.  Saving                                         Base    Raised  Share
                                                                    (base)
===  =============================================  ======  ======  ======
S1   Gate the vertical filter pipelines with the    5.95    6.22    14.0%
     valid of their samples
S2   Gate the vertical scaler's quiet registers     3.64    3.80    8.6%
     with their load enables
S3   Gate the horizontal filter pipelines with      3.18    3.30    7.5%
     active video
S4   Gate the timing controller's quiet registers   2.53    2.63    6.0%
S5   Gate the frame buffer's quiet registers        1.58    1.64    3.7%
All                                                 16.87   17.59   39.7%
===  =============================================  ======  ======  ======

**S1.** The sample, product, pair-sum and total registers of the three
vertical filters load every cycle. Their inputs change only when the line
ports present a new sample pair, which the sample FIFO takes in 0.070 of
cycles (16 entry gates at 0.0044 each, base). A valid bit that travels
with the samples can open one gate per stage and color (12 gates).
Base: (5.035 + 1.387) x (1 - 0.070) - 12 x 0.00211 = 5.971 - 0.025 =
5.95 mW. Raised: (5.242 + 1.440) x (1 - 0.065) - 12 x 0.00219 = 6.249 -
0.026 = 6.22 mW. The enables come from flops, so their paths are short,
but the tree is rebuilt in the vertical scaler's strip, where both worst
paths lie. The worst setup path is the line-buffer read into
``u_line_port_1_green.read_word`` (+1.189 ns base, +0.909 ns raised, at
the slow corner), which has no cell between macro and register, so the
skew between the two sets it. The worst hold path enters the line buffers'
``A_DIN`` (+0.023 ns at the fast corner). Both move with the new tree.

**S2.** The vertical scaler holds 556 quiet ungated flops outside the
filters (676 quiet flops less the filters' 120), drawing 3.039 mW with
0.800 mW of leaves, in 75 register groups. Most are loaded under an
explicit condition in the fetch (allocate, head buffer) and the line
position logic. Base: 3.839 x 0.99 - 75 x 0.00211 = 3.801 - 0.158 =
3.64 mW. Raised: (3.175 + 0.834) x 0.99 - 76 x 0.00219 = 3.969 - 0.167 =
3.80 mW. A gate enable must be valid one buffer level before the flops'
clock, so each load condition loses that insertion delay from its margin
(+1.189 ns base, +0.909 ns raised). The read beats arrive as
``beat_valid``, which leaves a flop in the frame buffer's reader, so no
enable of this group starts at an AXI port.

**S3.** The horizontal filters' delay lines, products and sums load every
cycle. Gated with the pixel request and its pipeline delay, they would run
in the active share of cycles, 0.387 in this workload (the coefficient
gate's enable), plus the preload at each line start. Base: (4.257 +
1.084) x (1 - 0.387) - 45 x 0.00211 = 3.277 - 0.095 = 3.18 mW. Raised:
(4.419 + 1.126) x (1 - 0.386) - 45 x 0.00219 = 3.403 - 0.099 = 3.30 mW.
The enables must come from the pixel request pipeline, which is a chain
of flops. The shift select must not be used, because the phase accumulator
and the shift enable along the tap delay line close in one cycle (a known
risk of the plan), and a gate's earlier clock would take that margin.

**S4.** The timing controller's 382 quiet flops (2.094 mW, leaves
0.591 mW, 62 register groups) are the phase search sums, the divider and
matcher settings and the period measurement. The sums are free-running
adders of the measurement bank (``sum_partial``, ``sum_total``), whose
input changes only when the bank is loaded, so their gates open one and
two cycles after the bank gate. Base: 2.685 x 0.99 - 62 x 0.00211 =
2.658 - 0.131 = 2.53 mW. Raised: (2.175 + 0.614) x 0.99 - 62 x 0.00219 =
2.761 - 0.136 = 2.63 mW. The enable of ``best_sum`` is a 34-bit compare,
which loses the gate's insertion delay, against a worst setup slack of
+1.189 ns elsewhere in the block. The synchronizers of the unit (six
flops) must stay ungated.

**S5.** The frame buffer's 241 quiet flops (1.293 mW, leaves 0.385 mW,
40 register groups) are the slot bases, line and offset registers of the
reader and writer. Base: 1.678 x 0.99 - 40 x 0.00211 = 1.661 - 0.084 =
1.58 mW. Raised: (1.344 + 0.400) x 0.99 - 40 x 0.00219 = 1.727 - 0.088 =
1.64 mW. The conditions that were read come from flops (``aw_port`` loads
while ``axi_awvalid`` is low). An enable taken from an AXI ready port
would meet the 55% input budget, the path that binds at the fast corner
through the W slice's gates (+2.406 ns base, +2.280 ns raised), so the
enables must be taken after the port registers. The FIFO reset
synchronizer (two flops) must stay ungated.

6.3 The raised revision
~~~~~~~~~~~~~~~~~~~~~~~

The raised revision's RTL, clock tree and placement are frozen, and its
rounds may only resize cells, add buffers and move up to 3% of
instances. Every saving above adds clock gates, so none can reach it as a
round. Each can reach it only through a new base, whose synthesis, layout
and tree are built again and signed off at 7.50 ns, with round 1 run again
at 7.22 ns against the new frozen netlist. The raised setup margin of
+0.909 ns is set by the skew between a line-buffer macro and its register,
which a new tree changes, and round 1's six hold buffers at the capture
FIFO's ``A_DIN`` would be placed again. The raised sign-off then needs the
new frozen netlist in its ``[frozen]`` table. No saving of a tree alone
(leaf clustering, buffer sizes) was estimated, because these figures do
not give one.

6.4 Smaller savings
~~~~~~~~~~~~~~~~~~~

The next savings on these figures are smaller than S5:

- The capture unit's 238 quiet flops, at ``cap_clk``: (0.749 + 0.226) x
  0.99 - 32 x 0.00211 = 0.90 mW in the base run.
- The read enable of the single-port macros. The wrappers tie ``A_REN`` to
  the inverse of ``A_WEN``, so it is high while the macro is idle, and the
  macro Liberty charges 0.31 pJ (256 x 64) or 0.25 pJ (64 x 64) per clock
  edge with ``A_MEN`` low and ``A_REN`` high. The vertical coefficient
  macro, enabled in 0.0002 of cycles, draws 0.035 mW, which is that charge
  at 133.3 MHz. Asserting ``A_REN`` only with ``A_MEN`` would save 0.53 mW
  base (12 line buffers at 0.040 mW and the two coefficient macros), 0.55
  mW raised. It changes a wrapper and adds a gate on a macro input, where
  the worst hold of the base run (+0.023 ns, fast) lies.
- The over-enabled gates of section 5: all their flops and subtrees draw
  0.68 and 0.27 mW, so tighter enables could recover a part of 0.95 mW.

7 Limits of these estimates
---------------------------

The workload runs a raster of 2000 x 20 with 1920 x 8 active, so active
video is 0.386 of cycles (``vid_de`` duty), against 0.933 for the base
raster of 2000 x 1111 and 0.897 for the raised raster of 2080 x 1111. The
horizontal scaler also substitutes the background in 0.864 of cycles
(``substitute_stage`` duty), so at most 0.136 of cycles carry scaled
pixels. S1 and S3 depend on that idle share. The sample FIFO takes 0.070 /
0.136 = 0.52 sample pairs per scaled pixel, so with every pixel of a full
raster scaled S1 would open in about 0.52 x 0.933 = 0.49 of cycles and
save about 6.422 x 0.51 - 0.025 = 3.25 mW, and S3 would open in 0.933 of
cycles and save about 5.341 x 0.067 - 0.095 = 0.26 mW (base). These
projections come from no run. S2, S4 and S5 follow lines and frames,
which are no more frequent in a full raster, so they hold. Sign-off
measures this workload, so the estimates of section 6.2 are those that
its power figure would show.

The other limits are listed below.

- Each estimate assumes that a new gate opens no more often than d. The
  load conditions of the quiet registers were not measured, so a condition
  that fires every line, even without new data, saves less.
- The leaf share of a buffer is split equally among its sinks, and the
  trunk is assumed unchanged. A rebuilt tree can differ in both.
- The flops' data power is counted as saved with the clock, which
  overstates each saving by the data share. That share is small, because
  a quiet flop draws 5.48 uW and a vertical filter flop 5.41 uW.
- The activity comes from a run without cell delays, so glitch power is
  left out, as sign-off notes. Macro power rests on the macros' typical
  Liberty, so every macro figure is an estimate.
- The quiet sums include eight synchronizer flops (0.04 mW), which must
  stay ungated.
- No RTL was changed and no run was made to confirm any saving.
