=====================================
FRC block integration notes
=====================================

1 Design
========

The FRC block (``frc``) is the pixel-clock regenerator and frame-rate
converter of the KVM capture bridge. It is a flat hard macro in IHP SG13G2
with 16 SRAM macros. It captures the triple ADC on ``cap_clk``, stores
frames in DRAM through a 64-bit AXI4 master and drives a 1920 x 1080
raster on ``core_clk``. Three revisions are built from the synthesized
netlist of release 1.6 on one floorplan with one pin placement. They are
listed below.

==========  ============  ================  ========================================
Revision    core_clk      Output raster     Layout
==========  ============  ================  ========================================
Base        7.50 ns       CVT RB v2,        r41, release 1.6
            (133.33 MHz)  2000 x 1111
Raised      7.22 ns       CVT RB v1,        Timing ECO round on the routed r41
            (138.5 MHz)   2080 x 1111
Fast grade  6.734 ns      CEA-861 1080p60,  New layout of release 1.6's synthesized
            (148.5 MHz)   2200 x 1125       netlist on the base floorplan
==========  ============  ================  ========================================

The raised revision keeps r41's placement and clock tree and only adds
cells. The fast grade is placed, stitched, given a clock tree and routed
anew, with the base revision's ports, pins and pin order, outline,
keep-out, macros and power grid (specification, section 12). Its LEF
abstract is therefore a drop-in for the base revision's. In the release
run at commit 5d919d0, ``make lef-compare`` (``scripts/compare_lef.py``)
found the abstracts of the fast grade's and r41's hand-off views equal in
outline, pins (429 with the supplies) and obstructions (23 shapes on 12
layers). Only the antenna figures of 332 pins differ, and they are not
compared, so the chip's antenna check must read the abstract of the
revision that it takes. Otherwise the chip can take any of the three
revisions without a change of floorplan.

r41 is laid out by the flow's own stages with r37's pin shapes
(``flow/pins_base.tcl``), and its last stage places the spare cells of
the specification (section 6.6). Every revision carries these idle spare
cells, named ``spare_cNN_*`` with inputs tied and outputs open, for later
metal-only fixes. ``rtl/`` holds the RTL of release 1.6, and the build
derives those of releases 1.4, 1.3 and 1.2 from it (release 1.5 has
release 1.4's RTL).

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone at commit 5d919d0, whose layouts are those of commit ee2e6ad byte
for byte. In it all three revisions pass the sign-off
command (SIGNOFF PASS) and every project check of ``make signoff`` passes
(``runs/signoff_1_6.rst``).

Ports, registers and packets are specified in the interface document.

2 Outline, keep-out and PLL
===========================

2.1 Outline and keep-out
------------------------

The outline is 2,525 x 1,945 um, with its origin at the south-west corner.
That corner, 700 x 635 um (9.1% of the outline), is kept out for the pixel
PLL and its guard ring. The block has no cells, macros, rows, grid, pins
or wires there on any layer, as ``make check-floorplan`` confirms on the
routed layout (``make check-floorplan-fast`` on the fast grade's), so the
chip places the PLL with its guard ring inside this corner and wires it
there on any layer.

The LEF abstract describes the block as an L shape. Its OVERLAP polygon is
(700, 0) (2525, 0) (2525, 1945) (0, 1945) (0, 635) (700, 635) in um. Every
layer from Metal1 to TopMetal1 (Metal1, Via1 to Via4, Metal2 to Metal5,
TopVia1 and TopMetal1) is obstructed by two rectangles that cover the L
shape, (700, 0) to (2525, 635) and (0, 635) to (2525, 1945). TopVia2 and
TopMetal2 carry nothing and are free for the chip over the whole block.
The abstract has 427 signal pins (Metal2 on the north and south edges,
Metal3 on the east and west edges) and the VDD and VSS straps on
TopMetal1 (section 5).

.. figure:: images/frc_abstract.png
   :width: 100%

   LEF abstract of the block, drawn from ``frc.lef`` by
   ``make abstract-picture``.

2.2 Pins at the keep-out
------------------------

The PLL control pins, ``cap_clk`` and ``cap_rst_n`` sit on the west edge
just north of the keep-out. The positions below are taken from the PINS
section of the routed DEF. Each pin is a Metal3 rectangle at x = 0, 0.72 um
deep and 0.20 um wide.

=========================================  ==================  ===========
Port                                       y, centre (um)      Direction
=========================================  ==================  ===========
``cap_clk``                                700.14              in
``cap_rst_n``                              709.80              in
``pll_div[0]``, ``[10]``, ``[11]``,        720.72 to 729.96,   out
``[1]`` to ``[9]``, in that order          0.84 apart
``pll_lock``                               730.80              in
``pll_phase[0]`` to ``pll_phase[4]``       731.64 to 735.00,   out
                                           0.84 apart
=========================================  ==================  ===========

These pins lie 65 to 100 um north of the keep-out. Because the L shape is
obstructed up to TopMetal1, they are reached from outside the west edge,
and the PLL nets run there from the keep-out. On the south edge,
``scan_mode`` (x 720.00 um), ``core_rst_n`` (x 720.96 um) and
``scan_in[0]`` to ``scan_in[5]`` (x 721.92 to 726.72 um) lie 20 to 27 um
east of the keep-out.

3 Ports and budgets
===================

Every functional input and output has a register at the port. The
budgets below are the outside share of the port clock's period set by
``constraints/frc_func.sdc`` and ``constraints/frc_shift.sdc``. The func
columns give the input and output delay at each revision's core period,
rounded to the picosecond, and the shift column gives 40% of the 40 ns
shift period.

==================  =============================================  =====  ========  ========  ========  ========  ========  =======
Interface           Ports                                          Edge   Clock     Func      7.50 ns   7.22 ns   6.734 ns  Shift
                                                                                    share
==================  =============================================  =====  ========  ========  ========  ========  ========  =======
AXI4 master         ``axi_aw*``, ``axi_w*``, ``axi_b*``,           north  core_clk  55% in,   4.125 ns  3.971 ns  3.704 ns  16.0 ns
                    ``axi_ar*``, ``axi_r*``                                         55% out
Video out           ``vid_data[23:0]``, ``vid_hsync``,             east   core_clk  40% out   3.000 ns  2.888 ns  2.694 ns  16.0 ns
                    ``vid_vsync``, ``vid_de``
Configuration       ``cfg_req_data[31:0]``, ``cfg_req_valid``,     south  core_clk  45% in,   3.375 ns  3.249 ns  3.030 ns  16.0 ns
                    ``cfg_req_ready``, ``cfg_rsp_data[31:0]``,                      45% out
                    ``cfg_rsp_valid``, ``cfg_rsp_ready``
PLL control         ``pll_div[11:0]``, ``pll_phase[4:0]``,         west   core_clk  35% in,   2.625 ns  2.527 ns  2.357 ns  16.0 ns
                    ``pll_lock``                                                    35% out
ADC                 ``adc_pixel0[23:0]``, ``adc_pixel1[23:0]``,    west   cap_clk   40% in    4.848 ns  4.848 ns  4.848 ns  16.0 ns
                    ``adc_hsync``, ``adc_vsync``
Scan, chains 0      ``scan_en``, ``scan_mode``,                    south  core_clk  40% in,   3.000 ns  2.888 ns  2.694 ns  16.0 ns
to 6                ``scan_in[6:0]``, ``scan_out[6:0]``                             40% out
Scan, chain 7       ``scan_in[7]``, ``scan_out[7]``                south  cap_clk   40% in,   4.848 ns  4.848 ns  4.848 ns  16.0 ns
                                                                                    40% out
Core reset          ``core_rst_n``                                 south  core_clk  0% in     0 ns      0 ns      0 ns      0 ns
Capture reset       ``cap_rst_n``                                  west   cap_clk   0% in     0 ns      0 ns      0 ns      0 ns
==================  =============================================  =====  ========  ========  ========  ========  ========  =======

The ADC budget is against ``cap_clk`` at 12.12 ns in every revision. In
shift, ``pll_lock`` has an input delay of 0 ns, as the resets do. The
minimum input and output delay is 0 ns on every port. Inputs are driven
by ``sg13g2_buf_4`` and outputs carry 20 fF. The delays are set against
the clock at one register clock pin of the block, chosen nearest the mean
insertion delay (``-reference_pin``), not against the clock port. The
chip's registers on these paths must therefore be clocked in step with
the block's registers, which lag the clock port by the insertion delay of
section 4.2. The AXI master has no ID, cache, protection, lock or QoS
ports, and the interconnect ties them to zero. The block uses one ID per
direction. It keeps ``axi_rready`` high outside reset and issues a read
burst only when it can take all of its beats, so it never holds a shared
DRAM controller. It expects a write response for every burst. A frame is
published only after the response of its last burst has returned and the
frame's own end-of-frame measurement has matched the mode entry in use.

The asynchronous inputs and the crossings between the two clocks are
bounded as listed below, in both modes and in every revision. Each bound
is a ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period,
at most 7.22 ns, which is no longer than either clock's period. The bound is
held to the core period because the Gray read pointer of the capture FIFO
steps on consecutive core cycles while the FIFO drains, and a longer
bound would let two of its steps reach the capture side in the wrong
order. In shift the bound stays at 7.22 ns in every revision.

======================================  ======================================  ============  ==========  ===========
From                                    To                                      Bound, base   Bound,      Hold
                                                                                and raised    fast grade
======================================  ======================================  ============  ==========  ===========
``core_rst_n``, ``cap_rst_n``           First synchronizer stage of own domain  7.22 ns       6.734 ns    false path
``pll_lock``                            Bit synchronizer on ``core_clk``        7.22 ns       6.734 ns    false path
``cap_clk`` registers                   ``core_clk`` registers                  7.22 ns       6.734 ns    false path
``core_clk`` registers                  ``cap_clk`` registers                   7.22 ns       6.734 ns    false path
======================================  ======================================  ============  ==========  ===========

These four hold checks are the only false paths. No setup path is false
and no clock group is declared, so every crossing is timed against its
bound. The block needs no timing of ``core_rst_n``, ``cap_rst_n`` or
``pll_lock`` against either clock.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two functional clocks, asynchronous to each other, listed
below. Hold uncertainty is 0.05 ns on both, and timing is signed off with
5% OCV on cells and nets.

============  ====================  ============================  ===========  ============================
Clock         Port                  Period, func                  Period,      Setup uncertainty
                                                                  shift
============  ====================  ============================  ===========  ============================
core_clk      South edge,           7.50 ns base, 7.22 ns         40 ns        0.225 ns (func, base and
              x 1262.4 um           raised, 6.734 ns fast grade                raised), 0.202 ns (func,
                                                                               fast grade), 1.2 ns (shift)
cap_clk       West edge,            12.12 ns (82.5 MHz) or        40 ns        0.364 ns (func),
              y 700.14 um           slower                                     1.2 ns (shift)
============  ====================  ============================  ===========  ============================

The raised revision keeps the base revision's 0.225 ns, and the fast
grade's 0.202 ns is 3% of its period.

``core_clk`` is the output pixel clock. ``cap_clk`` is half the PLL's
pixel clock, which is ``pll_div`` times the source line rate. The PLL must
drop ``pll_lock`` within one source frame of a divider change that
unlocks it.

4.2 Insertion delay and skew
----------------------------

The clock tree stage puts a buffer in front of every macro clock pin that
runs more than a quarter of the skew target ahead of its registers' mean
arrival, so that the macros stay within the half of the target that the
clock check allows. The raised revision keeps r41's clock tree cells and
wiring. The fast grade has a tree of its own, built with a skew bound of
0.20 ns and leaf clusters of 90 um (``flow/settings_fast.tcl``) to keep
its latest insertion delay within 30% of 6.734 ns.

The figures below were measured by ``scripts/check_clocks.py`` on each
layout's final DEF at its own core period, as ``make check-clocks``,
``make check-clocks-raised`` and ``make check-clocks-fast`` run it, and
no check reported a failure. Skew is taken over every sink, macro clock
pins included. The mean is that of the register sinks in the check's
per-sink report. The typical corner is not measured. The targets at the
slow corner are 5% of the core period for skew and 30% for the latest
insertion delay: 0.375 and 2.250 ns (base), 0.361 and 2.166 ns (raised),
and 0.337 and 2.020 ns (fast grade).

==========  ========  ======  =========  =====  ==================  ========
Revision    Clock     Corner  Registers  Macro  Insertion delay     Skew
                                         pins
==========  ========  ======  =========  =====  ==================  ========
Base r41    core_clk  slow    7,883      16     1.877 to 2.135 ns   0.258 ns
Base r41    core_clk  fast    7,883      16     0.881 to 1.004 ns   0.124 ns
Base r41    cap_clk   slow    696        2      1.047 to 1.148 ns   0.101 ns
Base r41    cap_clk   fast    696        2      0.463 to 0.523 ns   0.060 ns
Raised      core_clk  slow    7,883      16     1.877 to 2.135 ns   0.258 ns
Raised      core_clk  fast    7,883      16     0.881 to 1.004 ns   0.124 ns
Raised      cap_clk   slow    696        2      1.047 to 1.149 ns   0.101 ns
Raised      cap_clk   fast    696        2      0.463 to 0.523 ns   0.060 ns
Fast grade  core_clk  slow    7,883      16     1.584 to 1.878 ns   0.294 ns
Fast grade  core_clk  fast    7,883      16     0.768 to 0.932 ns   0.163 ns
Fast grade  cap_clk   slow    696        2      1.185 to 1.281 ns   0.097 ns
Fast grade  cap_clk   fast    696        2      0.517 to 0.591 ns   0.074 ns
==========  ========  ======  =========  =====  ==================  ========

4.3 Resets
----------

Each domain has its own active-low reset. ``core_rst_n`` asserts the core
logic asynchronously and is released through a two-stage reset
synchronizer of ``core_clk``. ``cap_rst_n`` is sampled by a two-stage
synchronizer of ``cap_clk``, so the capture reset asserts as well as ends
on ``cap_clk`` edges. No reset reaches the other domain as an asynchronous
reset. The other domain sees it through a bit synchronizer and acts on it
at its own edges.

``core_rst_n`` is also the AXI interface reset (ARESETn). The interconnect
port that the block masters must be reset with it, because a burst cut by
a core reset would otherwise leave the interconnect out of step with the
block. Because the interconnect needs ARESETn released on an edge of its
clock, the chip drives ``core_rst_n`` from a reset synchronizer of
``core_clk``. Every AXI valid and ready output of the block is low while
``core_rst_n`` is low and for two cycles after its release.

At power-up the resets are applied as follows.

1. ``core_rst_n`` and ``cap_rst_n`` are held low. The core is reset at
   once, without a clock, and ``pll_div`` holds 0x2A0, the reset value of
   ``SAFE_DIVIDER``.
2. ``cap_rst_n`` stays low for at least two rising edges of a running
   ``cap_clk``. A shorter pulse may be ignored.
3. The two resets are released in either order. Each domain runs from the
   third rising edge of its clock after its reset port rises.

A reset of one domain alone has the effects listed below. The frame in
progress is dropped and never published in both cases.

==================  ==============================================  ==============================================
Reset               Own domain                                      Other domain
==================  ==============================================  ==============================================
``core_rst_n``      Core logic, register file and AXI port reset.   ``capture_enable`` is cleared, and the capture
alone               ``pll_div`` returns to 0x2A0. Software must     side of the FIFO and the capture writer clear
                    run the start sequence again.                   two to four ``cap_clk`` cycles later. The
                                                                    capture measurement runs on.
``cap_rst_n``       The capture writer stops and the measurement    The read pointer follows the write pointer,
alone               restarts. The FIFO pointers are kept.           so the cut frame's words are dropped, and the
                                                                    frame buffer aborts the frame. This is not a
                                                                    mode loss, so ``pll_div`` is kept, and capture
                                                                    resumes at the next frame start.
==================  ==============================================  ==============================================

4.4 Start sequence
------------------

After reset, ``pll_div`` holds ``SAFE_DIVIDER``, capture is idle and the
raster runs with the background color. Software starts the block as
follows.

1. Write ``SLOT_BASE0`` to ``SLOT_BASE2`` (aligned to 4 KB, 7.37 MB per
   slot) and ``BACKGROUND``. For the raised revision or the fast grade,
   write its raster's counts (section 4.5) to the ``OUT_*`` registers,
   whose reset values give the base raster (2000 x 1111).
2. Load the coefficient tables through ``COEF_SELECT``, ``COEF_DATA_LOW``
   and ``COEF_DATA_HIGH``. Each word is stored at the next blanking of its
   direction.
3. Write the mode table entries. ``MODE_HPERIOD`` holds the hsync period
   and, from release 1.3, the hsync width, both counted in ``core_clk``
   cycles, so its values differ between the revisions (table below). Set
   the width of every entry that shares its period, line count and
   polarities with another, such as 640x480 at 60 Hz and 720x480 at
   59.94 Hz. Such an entry needs a divider of 384 or more, and its
   window must start at line 1 or later and end before the frame's last
   line. From release 1.4 such an entry's frames are published about one
   hsync width after the vsync edge that ends them. A width of zero
   matches as in release 1.2.
4. Write ``SAFE_DIVIDER`` so that ``cap_clk`` stays below 82.5 MHz at the
   highest line rate in the table, that is ``SAFE_DIVIDER`` x line rate
   below 165 MHz, and at 384 or more while any entry has a width. The
   reset value, 672, holds for line rates up to about 245 kHz.
5. Set ``CONTROL.capture_enable``. ``CONTROL.phase_search`` is set at
   reset, and with it clear the phase follows ``PHASE``.

The controller then waits for a measurement that matches an entry, writes
the entry's divider to ``pll_div``, waits for a whole source frame of
steady lock and enables capture, so the first captured frame is the third
after the divider write at the earliest. The phase search then takes 32
frames. On a mode loss the controller writes ``SAFE_DIVIDER`` back and
starts again by itself.

Because ``MODE_HPERIOD`` counts ``core_clk`` cycles, each revision's mode
table holds its own values. The table below gives them for the pair named
in step 3, 640x480 at 60 Hz (25.175 MHz, 800 pixels a line, hsync 96
pixels) and 720x480 at 59.94 Hz (27.000 MHz, 858 pixels, hsync 62
pixels). The values were computed with the reference model
(``model/frc_model.py``): ``core_cycles`` gives the period ``P`` and the
widths ``W`` rounded to the nearest core cycle, ``width_tolerance`` gives
``T``, ``period_window`` gives the period match window and
``ModeEntry.hperiod_word`` the register word. The model test
``test_vga_and_sd_480_line_figures`` checks ``P``, ``W`` and ``T`` at all
three periods.

==============================  ============  ============  ============
Value                           7.50 ns       7.22 ns       6.734 ns
==============================  ============  ============  ============
Period ``P``, both modes        4237          4401          4719
Period match window, +/-        20            21            22
Width ``W``, 640x480            508           528           566
Width ``W``, 720x480            306           318           341
Width tolerance ``T``           35            36            38
``MODE_HPERIOD``, 640x480       0x01FC108D    0x02101131    0x0236126F
``MODE_HPERIOD``, 720x480       0x0132108D    0x013E1131    0x0155126F
==============================  ============  ============  ============

The widths lie more than ``2T`` apart at every period, so with both
widths set the pair is told apart in every revision.

4.5 Output rasters
------------------

Each revision drives one output raster, listed below, with ``core_clk``
as its pixel clock. The counts are written to the ``OUT_*`` registers in
step 1 of the start sequence. Sync ends are the first pixel or line after
the pulse, as section 4.7 of the interface specification counts them. The
frame rate is one over ``OUT_H_TOTAL`` x ``OUT_V_TOTAL`` core periods.

====================  ===============  ===============  ==================
Register              Base             Raised           Fast grade
                      (7.50 ns)        (7.22 ns)        (6.734 ns)
====================  ===============  ===============  ==================
Raster                CVT RB v2        CVT RB v1        CEA-861 1080p60
``OUT_H_TOTAL``       2000             2080             2200
``OUT_H_ACTIVE``      1920             1920             1920
``OUT_H_SYNC_START``  1928             not given        2008
``OUT_H_SYNC_END``    1960             not given        2052
``OUT_V_TOTAL``       1111             1111             1125
``OUT_V_ACTIVE``      1080             1080             1080
``OUT_V_SYNC_START``  1098             not given        1084
``OUT_V_SYNC_END``    1106             not given        1089
``OUT_POLARITY``      0x1 (hsync       not given        0x3 (both
                      high, vsync                       high)
                      low)
Frame rate            60.006 Hz        59.936 Hz        60.000 Hz
====================  ===============  ===============  ==================

The values come from the sources below.

- Base. Every value is the register's reset value, as the register map of
  the interface specification (section 4.1) gives it and
  ``rtl/config_port.sv`` sets it. The vsync values, ``OUT_V_SYNC_START``
  1098 and ``OUT_V_SYNC_END`` 1106, rest on these reset values alone. No
  project file derives them from the CVT reduced-blanking v2 timing.
- Raised. The specification gives the totals, 2080 x 1111 (sections 1 and
  3.1), and the active size is the block's fixed 1920 x 1080. The sync
  positions and polarities are not given by the specification, nor by any
  other file of the project. They are to be set by the integrator from
  the raster's standard (CVT reduced-blanking v1 for 1920 x 1080 at
  60 Hz), within the limits of section 4.7 of the interface
  specification.
- Fast grade. Every value is that of the reference model's CEA-861 raster
  (``model/make_raster.py``, written to ``tests/cases/cea861/raster.txt``),
  to which ``make cea861-check`` holds the block.

Only the fast grade's raster has been simulated at its full height. The
RTL simulation of ``make cea861-check`` held two whole frames to the
reference model's figures at 6.734 ns, with no stall in active video
(``runs/cea861_1_5.rst``). The testbench's workload run drives the base
raster's horizontal counts and polarities in frames of 20 lines (8
active), and no run drives the raised raster's counts.

5 Supply pins and IR drop
=========================

The supply pins are the TopMetal1 straps of the block's grid. They run
north-south across the core from y 11 to 1932 um, and those over the
keep-out's columns start at y 636.64 um. The straps are 2.2 um wide at a
pitch of 37.8 um for each net (``flow/settings.tcl``), with each VDD strap
18.9 um east of a VSS strap, 66 of each net. The chip connects its grid on
TopMetal2 through TopVia2 wherever it crosses the straps. The fast grade
has the same straps, which the abstract comparison of section 1 covers.

The specification limits the static IR drop to 3% per rail, 36.0 mV of the
1.20 V nominal supply (the kit's typical corner). Sign-off computes the
block's own drop with the supply applied at all of its TopMetal1 pins, so
any drop above those pins, in the chip grid and its vias, takes the rest
of the budget. The shares are listed below.

======================================  ====================  ====================  ====================
Share per rail                          Base (r41)            Raised (round 1)      Fast grade
======================================  ====================  ====================  ====================
Limit                                   3% (36.0 mV)          3% (36.0 mV)          3% (36.0 mV)
Block, from its TopMetal1 pins          0.08% (0.942 mV)      0.08% (0.975 mV)      0.06% (0.674 mV)
Left for the chip grid                  2.92% (35.058 mV)     2.92% (35.025 mV)     2.94% (35.326 mV)
======================================  ====================  ====================  ====================

The block's figures are those of its worse rail (VSS in the base and
raised revisions, VDD in the fast grade) in the release run of the
sign-off command at commit 5d919d0. The block draws 20.22 mW (base),
19.91 mW (raised) and 20.95 mW (fast grade) on the sign-off workload at
the typical corner, each at its own core period.

6 Test
======

The block has full scan with 8 chains. Scan flops are stitched after
placement, and the chains below were traced by ``scripts/scan_chains.py``
through the routed netlists of the base layout r41
(``build/p6/final/frc.v``) and of the fast grade
(``build/frc_fast/final/frc.v``), which is stitched after its own
placement. The raised revision keeps r41's chains. In both netlists all
8,579 scan flops are on a chain, no chain inverts between its ports, and
the clock of each chain agrees with the constraints (chain 7 is timed on
``cap_clk``). The chains have the same lengths in both, although the
flops are ordered differently. The 33 idle spare flops of each layout are
not scan flops of the design until a fix joins them.

=====  ========  =====  ============  =============
Chain  Clock     Flops  Scan in       Scan out
=====  ========  =====  ============  =============
0      core_clk  1,126  scan_in[0]    scan_out[0]
1      core_clk  1,126  scan_in[1]    scan_out[1]
2      core_clk  1,126  scan_in[2]    scan_out[2]
3      core_clk  1,126  scan_in[3]    scan_out[3]
4      core_clk  1,126  scan_in[4]    scan_out[4]
5      core_clk  1,126  scan_in[5]    scan_out[5]
6      core_clk  1,127  scan_in[6]    scan_out[6]
7      cap_clk   696    scan_in[7]    scan_out[7]
=====  ========  =====  ============  =============

Shift runs at 25 MHz (40 ns) on both clocks with ``scan_en`` and
``scan_mode`` high. ``scan_en`` is also the test enable of the clock
gates. ``scan_mode`` holds the internal resets inactive, but
``core_rst_n`` still clears its own reset synchronizer and that of the
FIFO read side, whose flops are on the ``core_clk`` chains, so it must be
held high in test. Only the func and shift modes are timed. In functional operation ``scan_en`` and
``scan_mode`` must be 0.

The SRAM test pins are tied inside the block, in the SRAM wrappers, as
listed below. The port A pins are tied on all 16 macros, and the port B
pins on the two 2P 256x32 macros of the capture FIFO. The bit masks
``A_BM`` and ``B_BM`` are tied to all ones.

================  ==================  =========
Port A pin        Port B pin (2P)     Value
================  ==================  =========
``A_DLY``         ``B_DLY``           1
``A_BIST_EN``     ``B_BIST_EN``       0
``A_BIST_CLK``    ``B_BIST_CLK``      0
``A_BIST_MEN``    ``B_BIST_MEN``      0
``A_BIST_WEN``    ``B_BIST_WEN``      0
``A_BIST_REN``    ``B_BIST_REN``      0
``A_BIST_ADDR``   ``B_BIST_ADDR``     all zeros
``A_BIST_DIN``    ``B_BIST_DIN``      all zeros
``A_BIST_BM``     ``B_BIST_BM``       all zeros
================  ==================  =========

The block therefore has no memory test port, and the macro arrays are
reached only through the functional logic.

The macro outputs below drive nothing. Every other output of a macro and
every standard cell of the three routed netlists drives a load, which
``make check-loads``, ``make check-loads-raised`` and ``make
check-loads-fast`` check on each build (``scripts/check_loads.py``). On
the routed netlists of r41, the raised revision and the fast grade the
script finds no unloaded standard cell and the same 132 unused macro
output bits.

==============================================  =================  ====  ===========================================================
Macro instance                                  Pins               Bits  Reason
==============================================  =================  ====  ===========================================================
``u_capture_fifo.u_memory_low.u_macro``         ``A_DOUT[31:0]``   32    Port A is the FIFO's write port on ``cap_clk``
``u_capture_fifo.u_memory_high.u_macro``        ``A_DOUT[31:0]``   32    Port A is the FIFO's write port on ``cap_clk``
``u_capture_fifo.u_memory_high.u_macro``        ``B_DOUT[31:22]``  10    The capture word has 54 bits; bits 63 to 54 are stored as 0
``u_horizontal_scaler.u_coefficients.u_macro``  ``A_DOUT[63:30]``  34    A word holds three 10-bit coefficients
``u_vertical_scaler.u_coefficients.u_macro``    ``A_DOUT[63:40]``  24    A word holds four 10-bit coefficients
==============================================  =================  ====  ===========================================================

7 Raised revision
=================

The raised revision changes only the core period, to 7.22 ns. The setup
uncertainty stays at 0.225 ns, the locked limit, which is more than 3% of
7.22 ns. The capture clock, the shift mode, the port shares and the
crossing bounds are those of the base revision.

The revision is made by ECO rounds, each a run of ``eco/round.tcl`` on the
routed database of the round before, the first on the base routed
database. A round may resize cells, insert buffers and move up to 3% of
the instances (1,650 of the 55,027 placed cells of r41, fill aside). It
locks every placed cell, repairs setup and then hold to the margins of
``eco/settings.tcl``, legalizes only new and resized cells and routes
again the nets whose pins were added, changed or moved, with the clock
nets' wiring held and no new cell under it (``eco/round_route.tcl``), so
that the clock nets keep the base layout's wiring. The RTL, floorplan,
macros, ports, pins and their order, outline, logic and clock tree are
frozen. ``signoff/frc_raised.toml`` checks them against the base layout,
and ``make raised-equivalence`` proves each round's netlist equal to the
base netlist register by register.

One round is kept. Its margins and figures are listed below, from
``eco/settings.tcl``, the round's log and the release run of the sign-off
command at commit 5d919d0. The slack before the round is the round's own
view of r41 at 7.22 ns, and the slack after it is sign-off's. r41 already
meets the round's setup margin at 7.22 ns, so the round added only hold
buffers, at endpoints that met hold narrowly. On r31 a second round with
a setup margin of 1.10 ns inserted 252 buffers and left the worst path, a
line-buffer read with no cell between macro and register, at the same
slack, so it was dropped.

=================================  ====================  ====================
Figure                             Before (r41)          Round 1
=================================  ====================  ====================
Setup margin                                             0.60 ns
Hold margin                                              0.00 ns
Hold buffers, at most                                    1% of instances
Instances added                                          3 (hold buffers)
Instances resized                                        0
Instances moved                                          0
Setup, func, slow                  +0.73 ns (round)      +0.764 ns
Setup, func, fast                                        +2.270 ns
Hold, func, fast                   +0.05 ns (round)      +0.061 ns
=================================  ====================  ====================

8 Hand-off views
================

Each revision's views are generated by make and are not kept in the
repository. The make targets and the folder of each revision are listed
below.

==========  ===============  ===========================  =============================  ===============================
Revision    Layout           Views                        Folder                         Checks
==========  ===============  ===========================  =============================  ===============================
Base        ``make final``   ``make handoff``             ``build/p6/handoff/``          ``make handoff-check``
Raised      ``make raised``  ``make raised-handoff``      ``build/frc_raised/handoff/``  ``make raised-handoff-check``
Fast grade  ``make fast``    ``make fast-handoff``        ``build/frc_fast/handoff/``    ``make fast-handoff-check``,
                                                                                         ``make lef-compare``
==========  ===============  ===========================  =============================  ===============================

Every folder holds the views below, under the same names.

=========  ======================================================
View       Files
=========  ======================================================
GDS        ``frc.gds``
LEF        ``frc.lef``
Netlist    ``frc.v``
SPEF       ``frc_slow.spef``, ``frc_typ.spef``, ``frc_fast.spef``
SDC        ``frc_func.sdc``, ``frc_shift.sdc``
Liberty    ``frc_slow.lib``, ``frc_typ.lib``, ``frc_fast.lib``
=========  ======================================================

Each revision's ``frc_func.sdc`` holds its own core period, setup
uncertainty and crossing bound (sections 3 and 4.1). ``make lef-compare``
builds the base and fast grade views and compares the two abstracts in
outline, pins and obstructions (section 1).

The GDS merges the routed layout with the kit's cells and SRAM macros. The
netlist is the routed one, with scan. The LEF is the abstract of
section 2. The three SPEF files come from one extraction with the kit's
nominal rules and the technology LEF's cut resistances, as sign-off
extracts, with the capacitance scaled by 1.12 at the slow corner (maximum
RC), 1.0 at the typical corner and 0.88 at the fast corner (minimum RC).
The SDC files are each mode's constraints as the routed block reads them,
with the driving cells left without a library name. Each Liberty file
(library ``frc_slow``, ``frc_typ`` or ``frc_fast``, cell ``frc``) is a
func-mode timing model written in a session with only its corner's
libraries loaded and its own corner's SPEF. The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAM
models at -55 C). Shift-mode timing
is given by the netlist with ``frc_shift.sdc``, not by the Liberty.

``make handoff-check`` (``make raised-handoff-check`` and ``make
fast-handoff-check`` for the other revisions) reads every view back. It checks that the LEF leaves the
keep-out free on every layer, covers the L shape on Metal1 to TopMetal1
with the OVERLAP outline, leaves TopVia2 and TopMetal2 free and has a pin
for every netlist port and both supplies. It reads the GDS with KLayout
and checks that it has one top cell named ``frc``, that its boundary
rectangle (layer 189/4) is the routed DEF's die area and the LEF's size,
that every layer in use is one of the kit's and none is TopVia2 or
TopMetal2, and that every pin of the LEF and of the DEF has a label of its
name inside its pin shape. It times the netlist with each corner's SPEF
and each mode's SDC in a session of its own and fails on a driven net
without parasitics or a constraint warning. It links each corner's
Liberty in a wrapper and compares its port slacks with the netlist's
within 0.02 ns. ``make handoff-check-case`` must see it reject 12
planted faults. The results on r31 are recorded in
``runs/handoff_r31.rst``, and those on the layouts of release 1.5 in
``runs/signoff_1_5.rst`` and ``runs/fast_1_5.rst``. In the release run of
release 1.6 at commit 5d919d0 ``make handoff-check``,
``make raised-handoff-check`` and ``make fast-handoff-check`` passed, and
``make handoff-check-case`` rejected all 12 planted faults in the working
build (``runs/signoff_1_6.rst`` section 4.1).
