=====================================
FRC block specification
=====================================

1 Design
========

The FRC block is the pixel-clock regenerator and frame-rate converter of a
KVM capture bridge. It samples analog computer video from the chip's
triple 8-bit ADC, regenerates the source pixel clock through an external
PLL, stores frames in DRAM and rescales every source mode to a fixed
1920 x 1080 output raster. It is implemented flat in IHP SG13G2 as one
level named ``frc``, with 16 SRAM macros and about 30,000 cells.

Two revisions are built from one RTL. The base revision drives the CVT
reduced-blanking v2 raster (2000 x 1111 total) at 133.33 MHz (7.50 ns).
The raised revision drives the v1 raster (2080 x 1111 total) at 138.5 MHz
(7.22 ns) from the same RTL, floorplan, macros, pins and clock-tree
structure, reached by timing ECO rounds on the routed base database. The
RTL is therefore pipelined for 7.22 ns from its first synthesis. From
release 1.5 a third revision, the fast grade, drives the CEA-861 1080p60
raster (2200 x 1125 total) at 148.5 MHz (6.734 ns). It is a new layout of
the same netlist on the base floorplan, with the base revision's abstract
(section 12).

Ports, packets and registers are specified in the interface document
(``doc/interface.rst``). This document gives the structure, clocking,
memories, floorplan and budgets.

2 Data path
===========

2.1 Units
---------

The block has eight units, each one SystemVerilog module instanced in
``frc`` as ``u_<module>``.

=====================  ==========  ==========================================================
Module                 Clock       Function
=====================  ==========  ==========================================================
capture                cap_clk     ADC port registers, sync measurement, active window, sums of differences, FIFO write
capture_fifo           both        Asynchronous FIFO, 256 x 64 bits in two 2P 256x32 macros
timing_controller      core_clk    hsync period, mode match, PLL divider, phase search, step division
frame_buffer           core_clk    Slot manager, AXI4 write engine, AXI4 read engine
vertical_scaler        core_clk    12 line-buffer macros, line-buffer control, 4-tap vertical filter
horizontal_scaler      core_clk    Tap delay line, phase accumulator, coefficient macro, filter
raster_generator       core_clk    Programmable output timing, video port
config_port            core_clk    Packet handling, register file, coefficient loads
=====================  ==========  ==========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_64x64``, ``clock_gate``,
``sync_bit`` and ``reset_sync``.

2.2 Rates
---------

Capture takes two pixels per ``cap_clk`` cycle, up to 165 Msample/s at
82.5 MHz, and writes one 64-bit FIFO word per cycle of active video and a
close word after each whole frame. The frame buffer packs four FIFO words
(eight pixels) into three AXI beats and writes them to slot W. The read
engine fetches source lines into the line buffers. The vertical scaler
produces up to two source-width pixels per cycle into a 16-entry elastic
FIFO, and the horizontal scaler emits exactly one output pixel per core
cycle in active video.

The bandwidth figures below follow from the worst source (2048 x 1200 at
165 Msample/s) and the base raster. On the fast grade's raster two new
source lines per output line take 1,536 beats in 2,200 cycles, 70% of the
read channel (829 MB/s against 819 MB/s at 7.50 ns), and the line-buffer
macros are busy in 81% of the worst line's cycles.

===============================================  ==================================  =======================
Quantity                                         Derivation                          Value
===============================================  ==================================  =======================
AXI channel capacity, each direction             8 B x 133.33 MHz                    1,067 MB/s
Capture write bandwidth                          165 Msample/s x 3 B                 495 MB/s (46%)
Read bandwidth, two new lines per output line    2 x 6,144 B / 2,000 cycles          77% of the read channel
Line-buffer macro cycles, worst line             (1,536 writes + 256 reads) / 2,000  90%
Capture FIFO cover                               512 pixels / 165 Msample/s          3.1 us
===============================================  ==================================  =======================

2.3 Frame store
---------------

A line is a sequence of 8-pixel groups, each group a red, a green and a
blue 64-bit word, with sample k in bits 8k+7 to 8k. The line pitch is
6,144 bytes (256 groups), a slot holds 1,200 lines (7.37 MB), and the
three slot bases are registers aligned to 4 KB. Bursts are INCR, 16
beats, aligned to 128 bytes, with one ID per direction. The last burst of
a line is padded. The largest source is 2048 x 1200 active pixels.

The slot protocol (W, N, R, descriptors and the order of a take and a
publication in one cycle) is given in section 4.5 of the interface
document and model-checked as described in ``doc/slot_protocol.rst``. A
frame is published only when every write response of it has returned OKAY
and its close word has matched the entry in use. The close word is written
at the vsync edge that ends the frame and carries the frame's own line
count and sync polarities, so a frame that the source changed under is
aborted rather than shown.

From release 1.4, while the entry in use checks hsync widths, the close
word waits for a width inside the window, and publication comes about one
hsync width (``W`` core cycles, section 2.4) after the vsync edge that
ends the frame (3.8 us for 640x480 at 7.50 ns), or up to one line later
behind a FIFO backlog. The take, repeat and skip rules are unchanged, so
the wait only moves the edge at which a frame becomes N. An output frame
start that falls inside the wait takes the newest frame already published
and not yet taken, or repeats R if there is none, where release 1.3 took
the new frame, and the new frame is taken at the next output frame start
instead, or skipped if the next source frame is published first. Without
a backlog the wait is the same in every frame, so a frame reaches the
output at the same output frame start as in release 1.3 or one later, and
the rates of repeats and skips, which the source and output frame rates
set, do not change. A backlog at the close word moves publication by up
to a line, more than the output frame start drifts against the source in
one frame (18.2 us for 640x480 at 59.94 Hz into the 60.006 Hz raster), so
it can add one repeat and one skip (design review X3). With the window
ending before the last line (interface specification section 4.3) such a
backlog needs a write stall of more than one line. The next frame's words
wait behind the close word in the capture FIFO. A window that starts at
line 1 or later, as section 4.3 of the interface specification requires
of an entry with a width set, puts none there before the pulse that the
close word waits for has ended, so only a backlog that the write path
already had draws on the FIFO cover of section 2.2.

2.4 Mode detection
------------------

The controller matches each frame measurement against an eight-entry mode
table by line count, sync polarities and hsync period, and from release
1.3 by hsync width where an entry states one. The width separates the
failing case of design review P3: 640x480 at 60 Hz and 720x480 at 59.94 Hz
have hsync periods 7 ppm apart and equal line counts and polarities, and
differ in hsync width (96 and 62 pixels, 3.81 and 2.30 us). It does not
separate modes whose hsync is the same share of an equal line, such as
CVT pairs of one line rate (design review W1).

Three width measurements were weighed by what each depends on before and
after lock.

======================================  ===========================================  ==================================================
Measurement                             Before lock (PLL at ``SAFE_DIVIDER``)        While capture runs
======================================  ===========================================  ==================================================
hsync width in capture cycles           Scales with the divider in force, so an      Exact to one capture cycle, but only at the
(``MEAS_SYNC_WIDTH``)                   entry cannot be matched by it                entry's own divider
vsync width in lines                    Independent of the PLL                       Known only when the vsync pulse ends, lines after
                                                                                     the edge that closes a torn frame
hsync width in core cycles              Independent of the divider, coarser by one   Known at every line, before the torn frame's
                                        capture period                               close word is read
======================================  ===========================================  ==================================================

A capture-cycle width would let the first match choose the wrong entry,
lose it once capture runs and choose it again at every retry. A vsync
width would find the change one frame late, after the torn frame has been
published. The hsync width in core cycles is counted beside the period,
on the same synchronized hsync, so it is chosen. An entry's width window
is ``W +/- ((P >> 7) + 2)`` core cycles, about 0.78% of the line period.
It covers one capture period of sampling, one core period of
synchronization and a phase step of one pixel for any divider of 384 or
more (interface specification, section 4.3). A width outside the window
of the entry in use is a loss at once, as an hsync period is, so the
frame in progress is aborted by the capture disable and not by its close
word.

The change was made after sign-off of release 1.2, as a functional ECO on
both routed databases (section 10).

Release 1.4 closes design review W2. A change in the last line of a frame
shows first in the width of the pulse that starts at the vsync edge, and
release 1.3 read the close word written at that edge and published the
frame before that pulse had ended. The close word now waits at the head
of the frame buffer's write path until a width measured while it waits
lies in the window of the entry in use. The wait is placed in the core
domain, where the width is judged. A close word held back by the capture
writer would be timed in capture cycles, which scale with the divider,
and could still reach the core ahead of the verdict, which follows the
end of the pulse by a two-stage synchronizer and two registers. It would
also add capture registers that the overspeed rule of interface
specification section 4.4 must cover. In the core, a width outside the
window is already a loss that aborts the frame through the capture
disable, and the writer already aborts on every cause while it waits for
a close word, so holding the close word adds no abort path. A width
confirms the frame only if the ``outside_window`` register is clear in
the cycle after the width is measured, so a width outside the window
never confirms one. One register of the writer (``width_confirmed``)
keeps the confirmation while the close word stays at the head, so only
widths measured during the wait count.

The change must be carried into the routed databases by an ECO like that
of section 10, so it is held to the fewest new cells. The hold is
therefore decoded from the upper bound of the width window in use
(``width_held``, set while the bound is below 4095) rather than kept in a
stored flag. The bound is a register that exists already and stays static
while capture runs, while a flag would be a new scan register with its own
clock leaf and load enable. The price is that an entry with
``W + (P >> 7) + 2`` of 4095 or more, an hsync of 4095 core cycles or more
(27.6 us at 6.734 ns, 29.6 us at 7.22 ns, 30.7 us at 7.50 ns), is not held. An entry without a width has the bound 4095, so with no width
written the block behaves as release 1.3 from reset on.

2.5 Scalers
-----------

The vertical scaler maps output line y to ``ys = y * vstep + voffset``
and filters source lines floor(ys) - 1 to floor(ys) + 2. All 12 line-buffer
macros are read at one address at once (four 192-bit words), each word is
registered at its macro, and a 4:1 select beside the macro passes two
samples per cycle into two filter lanes per color. A write beat that
meets a read is written one cycle later from held registers. A reset
drops a held beat, and a request seen while the reset is asserted leaves
no macro access after it. A line that leaves the
tap window is overwritten behind the current line's read address, and
the next line's read waits for that write. The window advances by at most
two lines per output line.

The horizontal scaler has a tap delay line of ``HTAPS`` taps that shifts
by 0, 1 or 2 samples per cycle. Its phase accumulator runs one step
ahead, so that the shift count and the coefficient address leave
registers, and the shift count is duplicated per color. The coefficient
macro is read every cycle, and the tap snapshot is delayed to meet its
word. ``HTAPS`` is the sizing parameter: planned 4, accepted 3 to 6, with
throughput unchanged.

The filters follow the bit-slice and function-slice organisation with
row and column operand broadcast of *Modeling and Analysis of
Arithmetic-Oriented eFPGA Architectures* (Neumann, RWTH Aachen, 2010),
sections 3.3.3 and 4.2.2. Each tap is a function slice, sample bits form
the bit slices, and a coefficient is broadcast along its slice.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two functional clocks, which are asynchronous to each
other.

============  ======================================  ====================================================
Clock         Period                                  Contents
============  ======================================  ====================================================
core_clk      7.50 ns base, 7.22 ns raised,           Every unit but capture, FIFO read port
              6.734 ns fast grade
cap_clk       12.12 ns (82.5 MHz) or slower           Capture, FIFO write port
============  ======================================  ====================================================

The core period comes from the output pixel rate: 2000 x 1111 x 60 Hz is
133.32 MHz, 2080 x 1111 x 60 Hz is 138.65 MHz, rounded to 7.22 ns, and
the CEA-861 pixel clock of 148.5 MHz is 6.734 ns.

3.2 Resets
----------

Each domain has its own active-low reset. ``core_rst_n`` asserts the core
logic asynchronously and is released through a two-stage reset
synchronizer of ``core_clk``. ``cap_rst_n`` is sampled by a two-stage
synchronizer of ``cap_clk``, so the capture reset asserts and ends on
``cap_clk`` edges. No reset reaches a reset pin of the other domain, which
sees it only through a bit synchronizer and acts on it at its own edges.
This keeps a domain that is not reset on consistent state, and the
project's reset domain check (``make check-reset-domains``) holds the
synthesized netlist to it.

The capture FIFO sides are cleared as follows.

- The read side is cleared from a reset synchronizer of ``core_clk``
  whose input is ``core_rst_n & capture_enable``.
- The write side is cleared from a reset synchronizer of ``cap_clk`` whose
  input is ``capture_enable`` after a bit synchronizer, so a core reset
  or a capture disable clears it two to four ``cap_clk`` cycles later.
  After ``capture_enable`` rises, the write side leaves reset at the
  fourth ``cap_clk`` edge, counted from the first that samples it high.
- A capture reset clears the capture writer but neither pointer, because
  a write pointer cleared under a running read side would cross as a
  multi-bit jump. While the core sees the capture reset, the read pointer
  follows the synchronized write pointer, so the words of the cut frame
  are dropped, and the frame buffer aborts the frame it is writing.

The frame in progress is dropped and never published after a reset of
either domain, and capture resumes at the next frame start. A capture
reset is not a mode loss. ``core_rst_n`` is also the AXI interface reset
(ARESETn). No port accepts a transfer while the logic behind it is in
reset. The AXI engines are reset with the core, so they neither pad a
burst nor wait for a response across a core reset, and the interconnect
port must be reset with ``core_rst_n``. While ``scan_mode`` is 1 the
internal resets are held inactive.

3.3 Crossings
-------------

Every signal that crosses between the clock domains uses one of the
schemes below. Each crossing path is bounded by a
``set_max_delay -ignore_clock_latency`` of one core_clk period, at most
7.22 ns (7.22 ns in the base and raised revisions, 6.734 ns in the fast
grade), which is shorter than either source period, with a false path
for hold.

===============================  ==============  ================================================
Signal                           Direction       Scheme
===============================  ==============  ================================================
FIFO write pointer, Gray, 9 b    cap to core     Two-stage synchronizer per bit
FIFO read pointer, Gray, 9 b     core to cap     Two-stage synchronizer per bit
FIFO words                       cap to core     Macro, read behind the synchronized pointer
Frame measurement bus            cap to core     Qualified by a synchronized toggle
Sampled hsync                    cap to core     Two-stage synchronizer
``pll_lock``                     port to core    Two-stage synchronizer
Active window                    core to cap     Static while capture runs
``capture_enable``               core to cap     Two-stage synchronizer, then the write side reset
Sampled capture reset            cap to core     Two-stage synchronizer
===============================  ==============  ================================================

3.4 Modes
---------

Two timing modes are signed off. In ``func`` (the main mode) ``scan_en``
and ``scan_mode`` are 0. In ``shift`` both are 1 and both clock ports run
at 40 ns (25 MHz). Scan is full scan with 8 chains, each on one clock
only, with lengths balanced within 10% inside a domain. No chain ends on
a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` cells
behind the clock-gate wrapper, with ``scan_en`` on the test enable.

4 Memories
==========

Every macro is used at its full size. BIST inputs are tied inactive, the
bit masks are all ones, and the delay select is tied to 1 as the
datasheet requires.

=========  ===================================  ================  =======================================================
Instances  Macro                                Wrapper           Use
=========  ===================================  ================  =======================================================
2          RM_IHPSG13_2P_256x32_c2_bm_bist      sram_2p_256x32    Capture FIFO, bits 31:0 and 63:32
12         RM_IHPSG13_1P_256x64_c2_bm_bist      sram_1p_256x64    Line buffers 0 to 3, one macro per color
2          RM_IHPSG13_1P_64x64_c2_bm_bist       sram_1p_64x64     Vertical and horizontal coefficients
=========  ===================================  ================  =======================================================

The macros' clock-to-output is 5.15 to 5.40 ns at the slow corner, 5.67 ns
with the 5% derate, and their address, data and mask hold is up to
1.38 ns at the slow corner. Every macro output therefore goes straight
into a flop placed at its pins, and macro clock pins get no planned skew
against the registers that feed and capture them.

5 Timing budgets
================

5.1 Targets
-----------

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV on
cells and nets, and hold also at the fast corner. Setup uncertainty is 3%
of the period and hold uncertainty 50 ps.

5.2 Port budgets
----------------

Every input and output has a register at the port. The input and output
delays are the specification's share of the port clock's period.

====================  =========  ==========  ========  ================  ================  ================
Interface             Edge       Clock       Share     At 7.50 ns        At 7.22 ns        At 6.734 ns
====================  =========  ==========  ========  ================  ================  ================
AXI4                  north      core_clk    55%       4.13 ns           3.97 ns           3.70 ns
Video out             east       core_clk    40%       3.00 ns           2.89 ns           2.69 ns
Configuration         south      core_clk    45%       3.38 ns           3.25 ns           3.03 ns
PLL control           west       core_clk    35%       2.63 ns           2.53 ns           2.36 ns
ADC and syncs         west       cap_clk     40%       4.85 ns           4.85 ns           4.85 ns
Scan                  south      both        40%       16.0 ns in shift  16.0 ns in shift  16.0 ns in shift
====================  =========  ==========  ========  ================  ================  ================

Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF.

5.3 Internal paths
------------------

Paths that bind at 7.22 ns are closed by the RTL structure rather than by
repair.

- SRAM read to register: 5.67 ns with OCV leaves about 1.3 ns at 7.22 ns,
  less 0.22 ns of uncertainty and the flop's setup, so about 1.0 ns for
  the wire from the macro pin to the flop. At 6.734 ns about 0.5 ns is
  left, and the capture FIFO's read is the fast grade's worst sign-off
  path.
- SRAM inputs: hold up to 1.38 ns at the slow corner, met by delay cells
  on the macro side of each input register.
- Horizontal phase accumulator to the delay-line shift: the look-ahead
  accumulator gives a registered shift count, duplicated per color.
- Filters: multiply, then add in a two-level tree, each level registered.
- AXI, configuration and PLL ports: a register at every port.

5.4 Raised revision
-------------------

The raised revision is built from the base revision's routed database by
timing rounds. Each round is a run of ``eco/round.tcl`` on the database of
the round before, with the constraints at 7.22 ns and the setup
uncertainty kept at the locked 0.225 ns. It locks every placed cell,
repairs setup and hold to the margins of ``eco/settings.tcl`` by sizing
and buffering only, legalizes the new and resized cells, and routes again
the nets whose pins were added, changed or moved. From release 1.4 the
clock nets keep the base layout's wiring: new cells are legalized off
their Metal1 and Metal2 shapes (widened by a track), the signal nets are
routed in a scratch session that holds the clock nets' wiring and keeps
the tree's non-default spacing beside it (``eco/round_route.tcl``), and
that wiring is copied back into the round's database
(``eco/splice_routes.py``). Logic cones, the clock tree
and the other cells stay as they are. Each round's netlist is proved
equal to the base netlist register by register, and
``signoff/frc_raised.toml`` checks the frozen logic, ports, pins, outline
and clock tree against the base layout. At most 3% of the instances may
move, 1,621 of the 54,051 placed instances of the base database, fill
aside.

6 Floorplan
===========

6.1 Outline
-----------

The first outline came from an estimate and was fixed at RTL freeze from
the measured area. Utilization is the area of all placed cells and
macros over the core area less the keep-out.

==========================  ===========================================  ============
Item                        Derivation                                   Value
==========================  ===========================================  ============
Scan flops                  5,000 x 69 um2                               0.345 mm2
Other cells                 25,000 x 11 um2                              0.275 mm2
Clock tree and repair       15% of cells                                 0.093 mm2
Macros                      12 x 93,181 + 2 x 96,267 + 2 x 50,489 um2    1.412 mm2
Placed area                                                              2.125 mm2
Core less keep-out at 54%   2.125 / 0.54                                 3.94 mm2
==========================  ===========================================  ============

The layout holds about 8,400 scan flops and 0.95 mm2 of cells (section
6.5), so the outline was set from the measured area. Its figures are listed below.

==========================  ===========================================  ============
Item                        Derivation                                   Value
==========================  ===========================================  ============
Die                         2,525 x 1,945 um (1.30:1)                    4.911 mm2
Core                        10.08 um inside the die                      4.822 mm2
Keep-out inside the core    689.9 x 624.9 um                             0.431 mm2
Core less keep-out                                                       4.390 mm2
Placed cells and macros     0.950 + 1.412 mm2                            2.362 mm2
Utilization                 2.362 / 4.390                                53.8%
==========================  ===========================================  ============

The sign-off figure ``utilisation_pct`` counts the keep-out in the core,
so it reads lower than the utilization above for the same layout.

6.2 Macros
----------

The macros are placed from the data flow. Their lower left corners and
orientations are listed below.

========================  =======================  ===========  ======
Instance group            x (um)                   y (um)       Orient
========================  =======================  ===========  ======
Line buffers, lower       554.72 and 1,663.20      723.62       MX
(red, green, blue)                                 1,083.62
                                                   1,443.62
Line buffers, upper       554.72 and 1,663.20      957.60       R0
(red, green, blue)                                 1,317.60
                                                   1,677.60
FIFO, bits 63:32          152.00                   920.00       R90
FIFO, bits 31:0           358.97                   920.00       R270
Vertical coefficients     1,663.20                 619.26       R0
Horizontal coefficients   1,663.20                 30.00        MX
========================  =======================  ===========  ======

- Line-buffer bank, x 554.72 to 2,447.68 um and y 723.62 to 1,796.38 um:
  two columns of six macros (784.48 x 118.78 um), each column three
  facing pairs (upper macro R0 with pins down, lower macro MX with pins
  up, a 115.2 um channel between, 7.24 um between pairs). Row k of the
  bank holds the four line buffers of color k, so each color's four taps
  arrive at one height. The DOUT registers and the 4:1 selects sit in the
  channels. Six macros, three channels and two gaps take
  6 x 118.78 + 3 x 115.2 + 2 x 7.24 = 1,072.76 um.
- The channel is sized for its traffic. About 330 nets leave each channel
  at the strip: the write and held data, and the read words that the 4:1
  selects gather from bits 180 um apart along the macro. At 80 um, and
  again at 100.8 um after a small RTL change, the channel mouths
  overflowed global routing. The macro edges that face a channel or the
  strip lie on the 7.2 um global routing grid, and the first 24 um of
  the strip beside each channel mouth hold no cells.
- Vertical filters in a 324 um central strip between the columns (x
  1,339.20 to 1,663.20 um), each color's multipliers at its row, as bit
  slices with the phase coefficients broadcast along the strip. The last
  adder level and the rounding lie below the bank at the strip's south
  end. The strip also carries the line-buffer write data from the north
  and is the main north-south route, because nothing crosses a macro but
  Metal5. The placed cell density in the strip is about 50%.
- Capture FIFO macros in the west strip above the keep-out, turned (R90
  and R270, 137 x 703 um each) as a facing pair with a 70 um channel that
  holds the FIFO registers. The capture logic lies between them and the
  ADC pins, and the ADC bus crosses the western macro on Metal5. Turned,
  their Metal4 supply pins run east-west, parallel to Metal5, so they are
  joined from TopMetal1 straps through via stacks. The timing controller
  lies below them, beside the PLL ports.
- Frame buffer manager and AXI register slices in the north strip between
  the bank and the AXI pins.
- Horizontal scaler, its coefficient macro and the raster generator in
  the south-east, beside the video pins. The keep-out leaves no room below
  the west column, so the vertical coefficient macro lies below the east
  column, 40 um under the bank, with its west end at the strip's mouth and
  never across it. The configuration port lies along the south edge.

6.3 Pins
--------

AXI pins are on the north edge, video pins on the east edge,
configuration and scan pins and ``core_clk`` and ``core_rst_n`` on the
south edge (``core_clk`` at its middle), ADC pins on the west edge, and
the PLL pins with ``cap_clk`` and ``cap_rst_n`` on the west edge beside the
keep-out.

6.4 Keep-out
------------

The south-west corner, 700 x 635 um (about a tenth of the outline), is
kept out for the pixel PLL and its guard ring. It holds no cells,
macros, rows, grid or routing on any layer.

6.5 Size
--------

The requirements give the block as about 30,000 cells (5,000 scan flops
and 25,000 other cells), an estimate made before the RTL existed with no
figure for each unit, and sign-off allows 1.5 times that, 45,000
synthesized cells. The synthesized netlist of release 1.1 held 38,293
logic cells, and the project plans its size as that count, with a
tolerance of 5%. The counts below are those of the synthesized netlist of
release 1.6, 38,509 logic cells and 40,404 synthesized cells with the
macros aside, 0.6% over the project's plan and 28% and 35% over the
requirements' 30,000 (38,495 and 40,325 in release 1.4, 38,626 logic cells
in release 1.3, 37,921 in release 1.2). Every revision's routed database is laid out from this
netlist.
Logic cells are all standard cells except
buffers, tie cells, antenna diodes and fill, and the 16 macros are counted
apart. ``make unit-cells`` assigns each register, clock gate and macro to
the unit that holds it, and every other cell to the unit whose registers
it feeds. The counts of each unit are listed below.

==========================  ===========  ======  ============  ==============================================
Unit                        Logic cells  Flops   Clock gates   Largest register groups (flops)
==========================  ===========  ======  ============  ==============================================
``capture``                 2,697        653     12            Sums of differences (264), word register (54),
                                                               port registers (48), measurement bus
``capture_fifo``            435          190     0             Pointers and their synchronizers, skid word
``timing_controller``       3,113        724     15            Measurement bank (185), phase search sums
                                                               (101), width windows (82)
``frame_buffer``            2,804        1,192   24            Pack and beat registers (336), AXI slices
                                                               (286), slot descriptors (236)
``vertical_scaler``         18,839       3,459   55            Filter registers (3 x 350), sample FIFO
                                                               (784), line-port read words (768)
``horizontal_scaler``       6,487        954     24            Filter registers (3 x 254)
``raster_generator``        524          99      0             Counters and timing delay line
``config_port``             3,504        1,302   76            Mode table (800), event counters (128)
Wrappers, synchronizers     106          6       0             Reset and lock synchronizers
Total                       38,509       8,579   206
Estimate                    30,000       5,000
==========================  ===========  ======  ============  ==============================================

The count is 28% over the estimate. The flops are 72% over it and the
other cells 20%. Each color of the vertical scaler holds a 4-tap filter
with eight 9 x 10 bit multipliers, two pairs per tap, and its pipeline
registers, and the scaler buffers 16 entries of samples and one 64-bit
read word at each of the 12 line-buffer macros, so this unit alone holds
half of the cells and 40% of the flops. The mode table holds eight
entries of 100 bits in flops. The frame buffer packs three colors into
64-bit beats and keeps a descriptor for each slot and the reader. These
registers are needed for one pixel per clock with the stated tap counts,
and the estimate had not counted them. Of the 8,579 flops, 7,883 are on
``core_clk`` and 696 on ``cap_clk``, and every flop is a scan flop.

A review of the table removed registers that duplicated another register
of the same unit exactly, and the capture word's unused tag bits. The
per-color coefficient copies of the vertical filter and the beat counters
that the vertical scaler's fetch keeps beside the frame buffer's reader
stay, because each unit counts its own beats and each filter color sits
in its own part of the strip.

6.6 Spare cells
---------------

From release 1.4 every layout carries spare cells, so that a logic fix
found late can be made by a change of the metal and via layers alone. A
spare is a standard cell placed in a free site of the routed layout, its
inputs tied through tie cells of its own cluster and its output open. The
spares are placed in clusters, and each cluster holds the cells below.

=====================  =====  ==================================================
Cell                   Count  Use in a fix
=====================  =====  ==================================================
``sg13g2_inv_2``       2      Inversion, and a stronger driver on a net that a
                              fix stretches
``sg13g2_nand2_1``     3      With the NOR gates and inverters, any function of
``sg13g2_nor2_1``      3      a few inputs
``sg13g2_a21oi_1``     1      A qualifying term added to an existing enable or
``sg13g2_o21ai_1``     1      select, in one cell
``sg13g2_xor2_1``      1      Compare, parity and count fixes
``sg13g2_mux2_1``      1      A new select or a load condition on a register
``sg13g2_buf_4``       1      A net that a fix carries between units
``sg13g2_sdfrbpq_1``   1      New state, as the design's only flop type (scan,
                              asynchronous reset)
``sg13g2_tielo``       4      Inputs, eight pins to a tie cell
``sg13g2_tiehi``       1      The flop's reset pin
=====================  =====  ==================================================

Most logic fixes add a condition to an enable, a select or a state
transition, or a register that remembers an event. Two-input NAND and NOR
gates with inverters build any such term, the AND-OR and OR-AND gates add
a term to an existing signal in one cell, and the flop holds the new
state. The buffer and the stronger inverters are there because the units
that a control fix joins lie up to 1.3 mm apart (the timing controller
below the capture FIFO, the frame buffer manager in the north strip). A
spare flop's clock, data, scan data and scan enable pins are tied low and
its reset high, so it is off the clock tree and the scan chains until a
fix connects it.

A cluster is placed at each point of a 300 um grid over the core that
lies in a row and more than 15 um from a macro (25 points, the bank's
channels and the vertical filter strip included). Eight more clusters lie
around the registers of the control logic that a late fix is most likely
to touch: three by the timing controller, two by the configuration port,
two by the frame buffer's writer and one by its slot manager. Each extra
cluster is placed 60 um from its unit's register centre. The 33 clusters
hold 627 cells (462 logic cells and 165 tie cells), 1.6% of the 38,626
logic cells of the synthesized netlist.

Every spare instance is named ``spare_cNN_CELL_K`` and every tie net
``spare_cNN_low_K`` or ``spare_cNN_high_0``, and the project's checks
(unloaded cells, cell counts, scan chains) know spares by that prefix
alone. ``eco/p4/spares.tcl`` places them into the routed block after its
routed timing round, with every design cell locked, so the legalizer moves
only the spares into the nearest free sites, and routes their tie nets.
In release 1.4 this made r39 from r38. In release 1.6 it is the last stage
of the base layout r41 and of the fast grade.

7 Power
=======

Power is a Metal5 and TopMetal1 grid with Metal1 follow-pins. Macro grids
join the macros' Metal4 pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!``)
with Metal5 straps. Over the bank the Metal5 straps are spaced to leave
tracks, because Metal5 is the only signal layer that crosses a macro. The
TopMetal1 straps are the block's supply pins, and TopMetal2 is left to
the chip. Signals stay on Metal1 to Metal5. The static IR drop must stay
within 3% per rail.

8 Clock trees
=============

The core_clk root is at the middle of the south edge, and its tree
balances about 7,700 flops and 16 macro clock pins (12 line buffers, 2
coefficient macros, 2 FIFO read ports). The cap_clk tree serves the west
strip only. The leaf fanout is at most 8, as the Liberty requires. Skew
at the macros and at the port registers is measured by a project script.

9 Verification
==============

A Python reference model (``model/``) gives bit-exact output frames for
source frames, coefficient tables and register settings, and the slot
policy. The self-checking SystemVerilog testbench (``tb/``) is written
from this specification and the interface document, runs in Verilator
with at most 12 runs, and prints the two throughput figures below from
its workload run, which captures at 165 Msample/s from a 2048-wide source
with two-line vertical steps.

===================================  =============================================================  =============
Figure                               Meaning                                                        Bound
===================================  =============================================================  =============
``output_pixels_per_cycle``          Active-video cycles that carry a scaler pixel, over all        at least 1.0
                                     active-video cycles
``capture_dropped_samples``          ADC samples of the workload that did not reach DRAM            0
===================================  =============================================================  =============

Each fault of the design review (``doc/design_review.rst``) has its named
test or run.

The sign-off bench's files are locked, so a check that needs runs of its
own has a testbench top of the project, which instantiates the block with
the same bench parts. The capture check (``tb/frc_capture_check.sv``,
``make capture-check``) drives a source of 24 lines of 160 capture cycles
at 12.16 ns, with hsync of 8 capture cycles active high and vsync of 2
lines. Entry 0 holds it with vsync active high and entry 1 with vsync
active low (period 259, no width, divider 320, a window of 128 x 16 from
pixel 40 of line 4). Its four cases are listed below.

============================  ==================================================  ==================================================
Case                          Stimulus                                            Passes when
============================  ==================================================  ==================================================
``capture_reset_near_vsync``  ``cap_rst_n`` low for six ``cap_clk`` edges and     No ``SAFE_DIVIDER`` write, and the frame that the
                              released 240 capture cycles (1.5 lines) before      reset opens carries the source's polarities and
                              the vsync pulse, for each vsync polarity, with      vsync width and is published and shown. In the
                              capture running, in the mode search and in the      mode search every measurement up to the match is
                              lock wait (one frame after the match)               one of the source's frames, and the match is the
                                                                                  source's entry.
``hsync_period_saturation``   ``adc_hsync`` held high from pixel 18 of line 2,    A loss within 64 cycles. ``MEAS_HSYNC_PERIOD`` is
                              two pixels after its pulse                          not 0xFFFF 60,000 cycles after the last active
                                                                                  edge and is 0xFFFF 65,551 cycles after it, after
                                                                                  the measured hsync polarity has turned to active
                                                                                  low.
``capture_reset_near_hsync``  With capture disabled and ``SAFE_DIVIDER`` at       ``MEAS_LINES`` reads 0 and ``MEAS_POLARITY`` 0x1
                              320, ``cap_rst_n`` low for six ``cap_clk`` edges    (hsync active high, the vsync tie read as active
                              and released 4 capture cycles before the hsync      low) once the core has loaded the frame that the
                              pulse of line 8, then six ``adc_vsync``             fourth and sixth transitions open and close.
                              transitions 4 capture cycles apart from pixel 24
                              of that line
``capture_reset_positions``   With capture running and for each vsync polarity,   No ``SAFE_DIVIDER`` write. The frame that the
                              ``cap_rst_n`` low for six ``cap_clk`` edges and     first vsync edge after the reset opens reads 24
                              released in the middle of the window, 3.5 lines,    lines, the source's polarities and a vsync width
                              150 and 4 capture cycles before the vsync pulse,    of 2 lines, and it is published and shown before
                              240 cycles into it and 8 cycles after it, and once  the second source frame after it starts. The
                              low from 8 cycles before the pulse to 8 after it    frame that the reset cuts may be dropped.
============================  ==================================================  ==================================================

Each case must fail on the RTL of its patch in
``tests/cases/capture_check/``, which reverts a fix or plants a mutant
that survived the sign-off draw (``make capture-check-case``).

10 Functional ECO of release 1.3
================================

The mode-width change (section 2.4) was made after sign-off of release
1.2 as a functional ECO on its routed base database r37. ``rtl/`` holds
the newest release. Each release's change is kept as a patch
(``eco/p3/rtl.patch`` from 1.2 to 1.3, ``eco/p4/rtl.patch`` from 1.3 to
1.4, ``eco/p6/rtl.patch`` from 1.4 to 1.6), and make derives the RTL of
each older release from a copy of ``rtl/`` by reversing the newer
patches. Each derived tree must match the file hashes of its release in
``eco/sources`` before it is read. The ECO, its base layout r38 and the
ECO of section 11 are built by ``make final`` at commit 2ea7aec. From
release 1.6 on they are kept in the tree but are no longer built
(section 13).

The ECO takes these steps, each a stage of the flow with its own
database.

=====  ======================================  ==============================================================
Step   Script                                  Action
=====  ======================================  ==============================================================
1      synthesis script                        The patched RTL is synthesized with release 1.2's script
2      ``tools/changed_points.sh``             The two synthesized netlists are compared register by
                                               register; the points that differ are the changed endpoints
3      ``eco/p3/cones.py``                     Each changed endpoint's cone is copied from the new netlist
                                               down to nets that r37 still holds, with the same structure
4      ``eco/p3/patch.tcl``                    New cells go in, changed endpoints are reconnected and dead
                                               gates swept; new cells are placed in free sites with every
                                               r37 cell locked, clocked, stitched and repaired, and the
                                               touched nets are routed
5      ``flow/repair_routed.tcl``              The routed timing round with release 1.2's margins
=====  ======================================  ==============================================================

Synthesis maps the whole flat design again after a local change, so the
two netlists differ in structure far from it. The changed endpoints
therefore come from a functional comparison, not from the structure, and
a net of r37 is taken into a new cone only where its structure, cell by
cell back to registers and ports, is that of the new netlist's net and
its simulated patterns in r37 agree, since repairs of r37 left some net
names on the other polarity of an inverter pair.

New registers are scan flops. They share the scan enable net of their
nearest old scan flop and are stitched into the seven ``core_clk`` chains
in strips across the die, so that the chains stay even. A new register
joins a leaf of its clock tree that has room under the fanout limit of 8
within 150 um, and a group without one gets a leaf buffer of its own on
the net that drives the old leaves. New clock gates hang at the depth of
the tree where the old gates hang. Registers of an old gate that lie
beyond its tree's reach get a copy of the gate beside them, on the same
enable and test enable nets. After the first route, a new leaf whose
registers' mean clock arrival lies outside the old registers' range, less
80 ps at each end, gets buffers in series or moves a level up the tree.
The frozen comparison of sign-off lists the swept cells and the new clock
sinks as exceptions (``signoff/frc_eco_frozen.toml``, written from the
ECO's figures), which release 1.3's sign-off read.

11 Metal-only ECO of release 1.4
================================

The width confirmation (section 2.4) was made in the metal and via layers
alone, on the spare cells of r39 (section 6.6), and is built at commit
2ea7aec. No cell is added,
removed, moved or resized, fill included, and every net that the change
does not touch keeps its wiring. The result is the base layout r40.

The ECO takes these steps, each a stage of the flow with its own
database.

=====  ======================================  ==============================================================
Step   Script                                  Action
=====  ======================================  ==============================================================
1      synthesis script                        Release 1.4 is synthesized, and its netlist is compared with
                                               release 1.3's register by register
                                               (``tools/changed_points.sh``) for the record
2      ``eco/p4/metal_eco.tcl``                The change, written as a table of spare types and the nets
                                               they join, takes idle spares; their ties are cut and their
                                               pins joined, and the wiring of every touched net is removed
3      ``eco/p4/metal_route.tcl``              In a scratch session from the edited DEF, every other net's
                                               wiring becomes fixed special wiring, and only the touched
                                               nets are routed, antennas cured by metal bridges alone
4      ``eco/p4/blocked_spares.py``            A spare at whose pins the router left a violation is passed
                                               over, and steps 2 and 3 run again (five rounds at most)
5      ``eco/splice_routes.py``                The touched nets' routes are copied into the edited DEF
6      ``eco/p4/metal_final.tcl``              Placement, wiring and antenna checks, parasitics and timing
=====  ======================================  ==============================================================

The change was mapped by hand onto the spare types and is proved by the
sign-off's ``equiv`` (against the synthesized release 1.4 netlist) and
``rtl`` (against ``rtl/``) checks. Each cell of the change takes the idle
spare of its type nearest to the pins that it joins, in the order of the
table, so that a cell is placed beside the cells of its own unit that it
drives or reads. The two nets that cross from the timing controller to
the frame buffer's writer (1.5 mm) are driven by spare buffers and kept to
Metal4 and Metal5, so the wire at each gate is short on the lower layers.
``width_held`` is registered at the writer's end of its net, because the
OR of the 12 window flops, the long net and the writer's logic ahead of
the word slice's clock gate missed setup in one cycle.

A spare flop joins the nearest leaf of the ungated ``core_clk`` tree with
room under the fanout limit of 8, the reset and scan enable nets of
``core_clk`` registers beside it with room, and the nearest ``core_clk``
scan link: the link's scan input moves to the spare's output, and the
spare's scan input takes the link's net. The loads of the close-word tag
register move to the gated tag, except its scan successor and the
change's own cells.

12 Fast grade
=============

The fast grade drives the CEA-861 1080p60 raster (2200 x 1125 total,
1920 x 1080 active) at 148.5 MHz. It is signed off at 6.734 ns with a
setup uncertainty of 0.202 ns (3% of the period) and every other limit of
the base revision. Its RTL is the base revision's, and its abstract
is the base revision's: ports, pins and pin order, outline, keep-out,
macros with their places and orientations, and the power grid. The
register values of the raster are given in the integration document.

12.1 Paths of the released layouts at 6.734 ns
----------------------------------------------

Before the fast grade was laid out, r40 and the raised revision were
timed at 6.734 ns and 0.202 ns by the sign-off command (``signoff run
signoff/frc_fast.toml -D layout=...  --only timing``) and by the flow's
own extraction with the kit's cell views, which the hand-off views are
timed with (``flow/endpoints.tcl``). The table below gives the worst
setup slack of each path class at the slow corner.

=================================  ===========  ============  ===========  ============
Path class                         r40          r40           Raised       Raised
                                   sign-off     kit's views   sign-off     kit's views
=================================  ===========  ============  ===========  ============
Configuration read (mode table)    -0.187 ns    -0.328 ns     -0.014 ns    -0.171 ns
Width window compare               -0.152 ns    -0.240 ns     +0.159 ns    +0.022 ns
Line-buffer write (macro access)   0.000 ns     -0.135 ns     -0.019 ns    -0.154 ns
Vertical filter multiply           +0.4 ns      -0.073 ns     +0.4 ns      +0.106 ns
Raster to vertical scaler          +0.165 ns    -0.061 ns     +0.249 ns    +0.075 ns
Clock-gate enables                 over 0.4 ns  over 0.4 ns   over 0.4 ns  over 0.4 ns
Endpoints below zero               3            14            2            3
=================================  ===========  ============  ===========  ============

Hold was met at every corner (fast corner +0.076 ns on r40, +0.077 ns
raised), and the views at 6.734 ns read setup -0.328 ns on r40 at the
slow corner, +1.416 ns typical and +1.900 ns fast.

The causes are these.

- The configuration read and the width window compare run through the
  cones that release 1.3's functional ECO placed into r37's free sites
  (the ``p3_cone`` cells). They were sized for 7.50 ns, so a minimum
  NAND4 drives 60 fF at the mode table's read multiplexer (1.18 ns in one
  stage), and the window compare is a chain of ten AOI stages between
  registers 300 um apart.
- The line-buffer write is the SRAM's 0.4 ns data setup behind a data
  register that the tree clocks 0.1 ns later than the macro.
- The kit's cell views read the filters' multiplier trees and the long
  nets across the bank's channels 0.13 to 0.14 ns slower than the
  sign-off command's views, which are an older revision of the same
  library.
- r40's clock tree spans 1.730 to 2.082 ns at the slow corner, so it
  misses the fast grade's clock targets (section 12.3) by 15 ps of skew
  and 62 ps of insertion delay.

12.2 Start
----------

The fast grade is a new implementation of the synthesized netlist on the
base floorplan (release 1.4's in release 1.5, release 1.6's from then on): new placement, scan stitching, clock trees,
routing and a routed timing round, with the base revision's scripts and
the fast grade's settings read over the base's (``flow/settings_fast.tcl``).
The two other starts were set aside for these reasons.

- Timing rounds on r40, as the raised revision's, keep its placement and
  its clock tree. The tree already misses the fast grade's skew and
  insertion targets, and the worst paths sit in ECO cones whose cells are
  placed where free sites were, so a round could only size and buffer
  them. The raised revision's round gained 0.16 ns at 7.22 ns, and the
  fast grade needs 0.33 ns on r40's views.
- Synthesis again at 6.734 ns changes the netlist, which the equivalence
  proofs, the unit cell counts and the spare plan of release 1.4 are made
  on. The late paths above are set by placement, wires and clock arrival,
  not by logic depth: every class but the ECO cones meets 6.734 ns with
  margin on the base revision's netlist.

The new implementation keeps the floorplan scripts as they are, so
ports, pins, macros, keep-out and grid are built as the base revision's,
and places the base's spare plan (section 6.6) into the routed block's
free sites with every design cell in place, as r39 was made.

12.3 Path classes and margins
-----------------------------

Each class is met at its cause.

====================================  ==================================================================
Path class                            Fix
====================================  ==================================================================
Configuration read, window compare    The synthesized cones are placed with their registers, and the
                                      repair behind the tree sizes the read multiplexer for 6.734 ns
Line-buffer write                     The repair behind the tree works to 0.20 ns (setup_margin), which
                                      covers the macro's setup and the write register's later clock
Filters, nets across the channels     The routed round repairs to 0.20 ns at the slow corner with the
                                      sign-off command's cell views and with the kit's
                                      (post_route_kit_setup_margin), so the views' 0.14 ns gap is
                                      inside the margin
Clock-gate enables                    Reported by the routed round, each gate placed among its registers
Hold at the fast corner               The route stage pads to 0.10 ns and the routed round to 0.05 ns
                                      on the extracted wires, after the setup repair has sized cells
Crossings                             Bounded by one core_clk period, 6.734 ns (section 3.3), since the
                                      Gray read pointer steps every core cycle
====================================  ==================================================================

The clock tree keeps the base revision's settings. Its targets are the
project's shares of the period: skew over every sink, macro clock pins
included, at most 5% (0.337 ns), and the latest insertion delay at most
30% (2.020 ns). The 5% derate acts on both clock paths of a setup check
below their common trunk, late on the launch side and early on the
capture side, which costs 0.13 to 0.17 ns at the insertion target, by how
much trunk the two share (0.108 ns on run 1's worst path). With the 3%
setup uncertainty, the tree and its derate take about 10% of the cycle,
as in the base and raised revisions. The base flow's tree on release 1.2's netlist
(r37) spanned 1.723 to 2.047 ns (0.324 ns), which meets the skew target
and misses the insertion target by 27 ps, so the tree had to be judged
after the first run.

12.4 Figures expected and reached
---------------------------------

The flow's own timing reads the fast grade's slack at each stage as
below. The first column is what the plan expected: the base flow's
stages on r37 at 7.50 ns (-0.16, +0.81, +0.76 and +0.61 ns) moved by the
period and the uncertainty (0.743 ns), and the repair margins where a
stage repairs. The others are the first fast grade run and the released
one, run 3, which takes the base's pins and keeps the channel mouths free
one gcell past each channel (``runs/fast_1_5.rst``). Their placement
stages already repair to the shorter period.

================================  ==================  ==================  ==================
Stage (flow timing, slow corner)  Expected            Run 1               Run 3
================================  ==================  ==================  ==================
Placement, ideal clocks           -0.9 ns             -0.28 ns            -0.70 ns
Behind the tree, repaired         +0.20 ns (margin)   +0.28 ns            +0.49 ns
Routed, before the round          +0.02 ns            -0.03 ns            +0.45 ns
After the routed round            +0.20 ns            +0.34 ns            +0.45 ns
Sign-off, slow corner             +0.20 ns            +0.446 ns           +0.522 ns
Hand-off views, slow corner       +0.06 ns            not built           +0.455 ns
================================  ==================  ==================  ==================

Utilization is expected to stay within the target of 54% (one point),
since the repair adds buffers in place of the ECO cones' duplicates.

12.5 Verification
-----------------

The fast grade's RTL is the base revision's, so the testbench, its coverage and
mutants and the sign-off command's bench group judge it at the 7.50 ns of
``design.json``, as for the base revision. Three runs judge it at
6.734 ns.

- The sign-off command's power step runs the workload on the routed
  netlist at 6.734 ns for the activity.
- ``make bench-fast`` runs the workload on the RTL in the team's
  simulator and judges output pixels per cycle, dropped capture samples,
  the FIFO's backlog and the core period that the run really had.
- ``make cea861-check`` programs the CEA-861 raster at 6.734 ns and
  checks two output frames against the model.

Both workload runs read the case ``workload_fast``, the workload case
with its hsync period listed at 6.734 ns, because the testbench compares
the period that a case lists for 7.22 ns with its own for every core
period under 7.4 ns (``model/make_cases.py`` writes the case). For the
same reason the testbench's ``same_rate`` run finds no mode at 6.734 ns,
since its width pair lists only the 7.50 and 7.22 ns table values. With
copies of the cases that list 6.734 ns values all twelve runs pass at
6.734 ns, which is recorded as a diagnostic and is no project check
(``runs/bench_1_5.rst``).

13 Release 1.6
==============

Release 1.6 repairs two faults of the capture measurement. A run that a
capture reset cuts no longer counts as complete, and while capture does
not run a vsync edge counts only once both vsync levels have a complete
run (interface specification section 4.3). The hsync period count runs
on through a change of the measured hsync polarity, so the period
saturates 65,535 core cycles after the last active edge. The repair adds
seven ``cap_clk`` flops to the capture unit and changes cones of the
capture unit and the timing controller.

The spare flops of r40 have their clocks tied low, off the ``cap_clk``
tree, which serves the west strip only, and the fast grade was already a
new layout. Every revision of release 1.6 is therefore a new layout of its
synthesized netlist on the base floorplan, by the stages of section 12.2.

======================  ==========================================================
Revision                Layout
======================  ==========================================================
Base r41, 7.50 ns       The flow's stages with r37's pin shapes
                        (``flow/pins_base.tcl``), the routed timing round and the
                        spare plan of section 6.6, in ``build/p6/``
Raised, 7.22 ns         The timing round of section 5.4 on r41
Fast grade, 6.734 ns    The same stages with ``flow/settings_fast.tcl``
======================  ==========================================================

Three settings of the flow changed for these layouts, each for a failure
that a run showed (``runs/release_1_6.rst``).

- The free area at each channel mouth is 36 um wide (five gcells), because
  at 24 um r41's first route left one gcell edge at the strip's edge a
  track over its capacity.
- The clock tree stage puts a buffer in front of a macro clock pin that
  lies more than a quarter of the skew target ahead of its registers' mean
  arrival, because the capture FIFO's read ports of r41 arrived 0.189 ns
  ahead, over the half of the target that section 8's check allows.
- The fast grade's tree is built with a 0.20 ns skew bound and 90 um leaf
  clusters, because with the base's settings its insertion delay reached
  2.102 ns against 2.020 ns (30% of 6.734 ns).

r37 is built up to its pin stage only, and r38 to r40 are built at commit
2ea7aec. The figures reached are given in the README and in
``runs/signoff_1_6.rst``.
