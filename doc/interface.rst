=====================================
FRC block interface
=====================================

1 Overview
==========

The ``frc`` block captures analog computer video from a triple 8-bit ADC on
``cap_clk``, stores frames in external DRAM over an AXI4 master on
``core_clk``, and drives a programmable output raster, one pixel per
``core_clk`` cycle, on the video port. Configuration and status travel as
packets on a 32-bit valid/ready pair. This document gives what is seen at
the ports and in the registers, and the outcome wherever two requests can
meet on one address or resource.

Pixels are 24 bits wide throughout: bits 23:16 are red, 15:8 green and 7:0
blue.

2 Ports
=======

2.1 Clocks and resets
---------------------

The block has two clocks, which are asynchronous to each other.

==============  =====  ==========================================================
Port            Dir    Description
==============  =====  ==========================================================
``core_clk``    in     Core clock, 7.50 ns (base) or 7.22 ns (raised revision)
``core_rst_n``  in     Core reset, active low, asynchronous assert
``cap_clk``     in     Capture clock from the pixel PLL, 12.12 ns or slower
``cap_rst_n``   in     Capture reset, active low, sampled on ``cap_clk``
==============  =====  ==========================================================

Each reset is released inside the block through a two-stage synchronizer
of its own clock, so the first cycle in which logic runs is the third
rising edge after the reset port rises. ``core_rst_n`` asserts the core
logic asynchronously and is also the AXI interface reset (ARESETn), and
the interconnect port must be reset with it. ``cap_rst_n`` asserts as well
as ends through its synchronizer, so it must be held low for at least two
rising edges of a running ``cap_clk``, and a shorter pulse may be ignored.

A reset never reaches the other domain as an asynchronous reset. The
other domain sees it through a bit synchronizer and acts on it at its own
clock edges, so its logic keeps running on consistent state.

- A core reset clears ``capture_enable``. The capture side of the FIFO and
  the capture writer clear two to four ``cap_clk`` cycles later, and the
  capture measurement runs on.
- A capture reset stops the capture writer and restarts the measurement
  on ``cap_clk``. The FIFO pointers are kept. While the reset is seen in
  the core domain, the read pointer follows the write pointer, so the
  words of the cut frame are dropped, and the frame buffer aborts the
  frame it is writing. The controller does not treat the reset as a mode
  loss (section 4.4).

2.2 ADC port
------------

The ADC port is sampled on the rising edge of ``cap_clk``. Each cycle
carries two neighbouring pixels of one line, ``adc_pixel0`` first.

================  =====  ======  ===============================================
Port              Dir    Width   Description
================  =====  ======  ===============================================
``adc_pixel0``    in     24      First pixel of the pair
``adc_pixel1``    in     24      Second pixel of the pair
``adc_hsync``     in     1       Horizontal sync, either polarity
``adc_vsync``     in     1       Vertical sync, either polarity
================  =====  ======  ===============================================

2.3 PLL port
------------

The PLL port runs on ``core_clk``. ``pll_lock`` is asynchronous and is
synchronized inside the block.

===============  =====  ======  ================================================
Port             Dir    Width   Description
===============  =====  ======  ================================================
``pll_div``      out    12      Feedback divider, total pixels per source line
``pll_phase``    out    5       Sampling phase, 32 steps
``pll_lock``     in     1       PLL locked
===============  =====  ======  ================================================

The PLL gives a pixel clock of ``pll_div`` times the hsync rate, and
``cap_clk`` is half of it, so a source line takes ``pll_div / 2`` capture
cycles when the divider is right.

The PLL must drop ``pll_lock`` within one source frame of a divider change
that unlocks it. A divider write that does not change the frequency need
not drop lock. The controller ignores lock for the frame in which it
writes a divider and then needs a whole frame of steady lock (section
4.4), so a lock detector that reacts late, or not at all, neither loops
nor hangs the controller.

2.4 AXI4 master
---------------

The AXI4 master has a 32-bit address and 64-bit data. It uses one ID per
direction and has no ID, cache, protection, lock or QoS ports, so the
interconnect ties them to zero. Every burst is INCR, 16 beats of 8 bytes,
aligned to 128 bytes.

=================  =====  ======  ==============================================
Port               Dir    Width   Description
=================  =====  ======  ==============================================
``axi_awaddr``     out    32      Write address, bits 6:0 always zero
``axi_awlen``      out    8       Always 15
``axi_awsize``     out    3       Always 3 (8 bytes)
``axi_awburst``    out    2       Always 1 (INCR)
``axi_awvalid``    out    1
``axi_awready``    in     1
``axi_wdata``      out    64
``axi_wstrb``      out    8       Always all ones
``axi_wlast``      out    1       Set on the 16th beat of each burst
``axi_wvalid``     out    1
``axi_wready``     in     1
``axi_bresp``      in     2       Anything but OKAY (0) is a write error
``axi_bvalid``     in     1
``axi_bready``     out    1
``axi_araddr``     out    32      Read address, bits 6:0 always zero
``axi_arlen``      out    8       Always 15
``axi_arsize``     out    3       Always 3
``axi_arburst``    out    2       Always 1
``axi_arvalid``    out    1
``axi_arready``    in     1
``axi_rdata``      in     64
``axi_rresp``      in     2       Anything but OKAY (0) is a read error
``axi_rlast``      in     1       Not used, beats are counted
``axi_rvalid``     in     1
``axi_rready``     out    1       High whenever the block is out of reset
=================  =====  ======  ==============================================

Every AXI valid and ready output is low while ``core_rst_n`` is low and in
the two cycles of its release. Write data never leads its address by more
than one burst. Read bursts are issued only when the line buffers can take
all 16 beats, so ``axi_rready`` never falls outside reset. At most 8 read
bursts are outstanding.

2.5 Video port
--------------

The video port is registered on ``core_clk`` and carries one pixel per
cycle in active video. It never stalls.

==============  =====  ======  =================================================
Port            Dir    Width   Description
==============  =====  ======  =================================================
``vid_data``    out    24      Pixel in active video, zero elsewhere
``vid_hsync``   out    1       Horizontal sync, polarity from ``OUT_POLARITY``
``vid_vsync``   out    1       Vertical sync, polarity from ``OUT_POLARITY``
``vid_de``      out    1       Active video
==============  =====  ======  =================================================

2.6 Configuration port
----------------------

The configuration port runs on ``core_clk``. A word moves in each cycle in
which valid and ready are both high.

=================  =====  ======  ==============================================
Port               Dir    Width   Description
=================  =====  ======  ==============================================
``cfg_req_data``   in     32      Request word
``cfg_req_valid``  in     1
``cfg_req_ready``  out    1       Low in reset and while a request is served
``cfg_rsp_data``   out    32      Response word
``cfg_rsp_valid``  out    1
``cfg_rsp_ready``  in     1
=================  =====  ======  ==============================================

2.7 Scan port
-------------

=================  =====  ======  ==============================================
Port               Dir    Width   Description
=================  =====  ======  ==============================================
``scan_en``        in     1       Shift enable, also the clock gates' test enable
``scan_mode``      in     1       Test mode, holds the internal resets inactive
``scan_in``        in     8       Chain inputs
``scan_out``       out    8       Chain outputs
=================  =====  ======  ==============================================

In functional operation ``scan_en`` and ``scan_mode`` must be 0. Chains 0
to 6 are clocked by ``core_clk`` and chain 7 by ``cap_clk``, as the
routed netlist and the constraints have them.

3 Configuration packets
=======================

3.1 Requests
------------

A request is a header word, followed by one data word for a write. The
header holds the operation, a tag that is returned in the response, and
the register address.

========  ========================================================================
Bits      Field
========  ========================================================================
31        ``write``: 1 for a write, 0 for a read
30:24     Reserved, write as zero
23:16     ``tag``, returned unchanged in the response
15:8      Reserved, write as zero
7:0       ``address``, the register word address
========  ========================================================================

3.2 Responses
-------------

Every request gets exactly one response header word, and a read also gets
one data word after it. The header repeats the request header with bit 30
set to report an error. An error is reported for an address that holds no
register, a write to a read-only register and a read of a write-only
register. A read with an error returns a data word of zero. A write with
an error changes nothing.

The port serves one request at a time. ``cfg_req_ready`` is low from the
cycle after the last word of a request is taken until its last response
word has been taken, so a master can never have two requests open.

3.3 Order and timing
--------------------

A register write takes effect in the cycle after its data word is taken,
and its response is sent after that. A read returns the value that the
register holds in the cycle after its header is taken. A write to a
coefficient register is an exception: its response is sent only when the
coefficient word has been written into the memory, at the next blanking
interval of its direction (section 4.6), and ``cfg_req_ready`` stays low
until then.

While ``core_rst_n`` is low, ``cfg_req_ready`` and ``cfg_rsp_valid`` are
low, and no word is taken. A packet that is cut by a reset is lost, and
the port starts at a new header after the reset.

4 Registers
===========

4.1 Map
-------

The registers below are 32 bits wide. Fields that the table does not name
read as zero and ignore writes. The access is RW (read and write), RO
(read only) or WO (write only). Counters are RO and are cleared by a
write of any value, which is the one exception to RO.

=======  ======================  ======  ===========  ============================================
Addr     Name                    Access  Reset        Fields
=======  ======================  ======  ===========  ============================================
0x00     ``ID``                  RO      0x46524301   Block identifier
0x01     ``CONTROL``             RW      0x00000002   0 ``capture_enable``, 1 ``phase_search``
0x02     ``STATUS``              RO      0x00F00000   See section 4.2
0x03     ``SLOT_BASE0``          RW      0            31:12 base address of slot 0
0x04     ``SLOT_BASE1``          RW      0            31:12 base address of slot 1
0x05     ``SLOT_BASE2``          RW      0            31:12 base address of slot 2
0x06     ``BACKGROUND``          RW      0            23:0 background color
0x07     ``SAFE_DIVIDER``        RW      0x000002A0   11:0 safe PLL divider
0x08     ``PHASE``               RW      0            4:0 manual sampling phase
0x09     ``V_OFFSET``            RW      0            17:0 vertical offset, 2.16 fixed point
0x0A     ``H_OFFSET``            RW      0            17:0 horizontal offset, 2.16 fixed point
0x10     ``OUT_H_TOTAL``         RW      2000         11:0 pixels per output line
0x11     ``OUT_H_ACTIVE``        RW      1920         11:0 active pixels per line
0x12     ``OUT_H_SYNC_START``    RW      1928         11:0 first pixel of hsync
0x13     ``OUT_H_SYNC_END``      RW      1960         11:0 first pixel after hsync
0x14     ``OUT_V_TOTAL``         RW      1111         10:0 lines per output frame
0x15     ``OUT_V_ACTIVE``        RW      1080         10:0 active lines per frame
0x16     ``OUT_V_SYNC_START``    RW      1098         10:0 first line of vsync
0x17     ``OUT_V_SYNC_END``      RW      1106         10:0 first line after vsync
0x18     ``OUT_POLARITY``        RW      0x00000001   0 hsync active high, 1 vsync active high
0x20     ``MEAS_LINES``          RO      0            10:0 lines per source frame
0x21     ``MEAS_HSYNC_PERIOD``   RO      0            15:0 hsync period in core cycles
0x22     ``MEAS_SYNC_WIDTH``     RO      0            11:0 hsync width in capture cycles, 26:16 vsync width in lines
0x23     ``MEAS_POLARITY``       RO      0            0 hsync active high, 1 vsync active high
0x24     ``MEAS_ACTIVE_H``       RO      0            11:0 first active pixel, 27:16 last active pixel
0x25     ``MEAS_ACTIVE_V``       RO      0            10:0 first active line, 26:16 last active line
0x26     ``MEAS_SUM_RED``        RO      0            Sum of differences, red
0x27     ``MEAS_SUM_GREEN``      RO      0            Sum of differences, green
0x28     ``MEAS_SUM_BLUE``       RO      0            Sum of differences, blue
0x29     ``HSTEP``               RO      0            17:0 horizontal step, 2.16 fixed point
0x2A     ``VSTEP``               RO      0            17:0 vertical step, 2.16 fixed point
0x30     ``COUNT_PUBLISHED``     RO      0            15:0 frames published
0x31     ``COUNT_ABORTED``       RO      0            15:0 frames written but not published
0x32     ``COUNT_SKIPPED``       RO      0            15:0 published frames never shown
0x33     ``COUNT_REPEATED``      RO      0            15:0 output frames that repeated a slot
0x34     ``COUNT_UNDERRUN``      RO      0            15:0 output lines with a substituted pixel
0x35     ``COUNT_OVERFLOW``      RO      0            15:0 frames ended by a capture FIFO overflow
0x36     ``COUNT_WRITE_ERROR``   RO      0            15:0 write responses other than OKAY
0x37     ``COUNT_READ_ERROR``    RO      0            15:0 read beats other than OKAY
0x38     ``COEF_SELECT``         RW      0            5:0 phase, 6 direction (0 vertical, 1 horizontal)
0x39     ``COEF_DATA_LOW``       RW      0            Bits 31:0 of the coefficient word
0x3A     ``COEF_DATA_HIGH``      WO      n/a          Bits 63:32; the write stores the word
0x40+8i  ``MODE_LINES`` i        RW      0            10:0 lines, 12 hsync high, 13 vsync high, 15 valid
0x41+8i  ``MODE_HPERIOD`` i      RW      0            15:0 nominal hsync period, 27:16 hsync width, in core cycles
0x42+8i  ``MODE_DIVIDER`` i      RW      0            11:0 PLL divider
0x43+8i  ``MODE_H_WINDOW`` i     RW      0            11:0 first active pixel, 27:16 active width
0x44+8i  ``MODE_V_WINDOW`` i     RW      0            10:0 first active line, 26:16 active height
=======  ======================  ======  ===========  ============================================

The mode table has 8 entries (i = 0 to 7) at addresses 0x40 to 0x7F.
Addresses 0x45+8i to 0x47+8i hold no register. Counters saturate at
0xFFFF.

Each counter changes one or two ``core_clk`` edges after the edge of its
event, as listed below.

=====================  ==================================================================  =====
Counter                Edge of the event                                                   Delay
=====================  ==================================================================  =====
``COUNT_PUBLISHED``    Publication (section 4.5)                                           1
``COUNT_ABORTED``      Abort (section 4.5)                                                 1
``COUNT_SKIPPED``      Publication that replaces an N not yet taken                        1
``COUNT_REPEATED``     Take, which samples ``output_frame_start``                          1
``COUNT_UNDERRUN``     Sampling of the ``pixel_request`` of the line's first substituted   2
                       pixel (section 5.1)
``COUNT_OVERFLOW``     Read of an abort word with the overflow bit from the capture FIFO   1
``COUNT_WRITE_ERROR``  Transfer of a write response other than OKAY                        2
``COUNT_READ_ERROR``   Transfer of a read beat other than OKAY                             2
=====================  ==================================================================  =====

``COUNT_OVERFLOW`` gains one for each abort word with the overflow bit
(section 5.4) that the frame buffer takes, so an abort word that a capture
disable or a reset drops from the FIFO is not counted.

A clear acts at the edge that takes its data word (section 3.3). A count
that falls on the same edge is applied after the clear, so the counter
then holds 1.

4.2 Status
----------

The ``STATUS`` register gathers the state of the controller and the slot
manager.

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
0        ``pll_locked``, synchronized ``pll_lock``
1        ``mode_matched``, an entry matches the measured source
2        ``capture_running``, capture is enabled
5:3      ``matched_entry``
10:6     ``pll_phase``, the phase driven on the port
15:11    ``best_phase``, the best phase of the last completed search
16       ``phase_search_done``
17       ``output_valid``, the reader shows a captured frame
19:18    ``write_slot`` (W)
21:20    ``newest_slot`` (N), 3 while no slot is newest
23:22    ``read_slot`` (R), 3 while the output shows the background
=======  ==========================================================================

4.3 Source modes
----------------

Lines, sync widths, polarities and active edges are counted on
``cap_clk``, where both syncs sit in one register, and cross to the core
once per frame. Pixel pair 0 (pixels 0 and 1) is the ADC sample in which
hsync first reads its active level. Line 0 of a frame is the first line
whose hsync edge is sampled in the same cycle as the vsync edge or later,
and samples between the vsync edge and line 0 belong to no frame. The
line count is the number of hsync edges from one vsync edge (included) to
the next (excluded), saturating at 2047.

The active level of each sync is the level of the shorter of its last
complete high and low runs. A tie reads as active low, and the value after
reset is 0. Runs are counted in capture cycles for hsync and in lines for
vsync, and saturate at 4095 and 2047, so two vsync runs of 2047 lines or
more tie and read as active low. A run is complete when it starts at a
transition, so the run that a capture reset cuts is not. A level with no
complete run since the capture reset counts as saturated, so the tie rule
applies while neither level has one. A run that ends in sample T, the
first sample of the next run, counts in the active level from sample
T + 2. An edge sampled in T or T + 1 is therefore found with the active
level from before that run ended. The hsync width is the last active run of
hsync and the vsync width that of vsync. Active edges are the first and
last pixel, and the first and last line, over whole lines, in which any
color sample exceeds 32. A frame with no such sample reports first pixel
4095, first line 2047 and zero for the last pixel and line. The sums of
differences add, for each color, the absolute difference of every pair of
horizontally neighbouring pixels inside the active window of one line, and
saturate at 2^32 - 1. The ADC port registers and the measurement bus have
no reset, so a capture reset changes neither the sampled hsync that the
core times nor a measurement that the core is loading.

While capture runs, line and frame starts follow the polarities of the
matched entry rather than the measured ones, and every vsync edge counts.
Capture therefore resumes at the first frame start after a capture reset.
While capture does not run, a vsync edge opens or closes a frame only once
vsync has settled, which is when both vsync levels have a complete run
since the capture reset. Settling takes effect with the same delay as the
active level, so an edge that completes the second of these runs does not
count. No frame is then measured from an edge of the wrong level, and the
first report after a capture reset comes about three to four source frames
after it. The first counted vsync edge after a capture reset only opens a
frame and reports nothing. The capture writer starts at the first vsync
edge after its FIFO side leaves reset, including an edge in the first
cycle. A word that meets a full FIFO is dropped, and the frame ends with
an abort word (tag bits 3 and 4) in the first later cycle with room. A
vsync edge before the last word of a frame, or an hsync edge inside an
unfinished window line, ends the frame with an abort word (tag bit 3
only). The writer then waits for the next frame start, so every frame in
the FIFO is whole or ends with an abort word. The pixel bits of an abort
word are zero. An edge that cuts a frame starts none, so the next frame
starts at the following edge. An entry whose ``v_start + v_height``
exceeds its line count therefore has every frame cut, and each of them
counts in ``COUNT_ABORTED``.

The vsync edge that follows the last word of a whole frame writes one
close word (tag bit 5) and starts the next frame. The close word carries
the values that the measurement bus loads at that edge: the frame's line
count and the measured hsync and vsync polarities (section 5.4). No close
word is written at an edge with no frame open, which is the first edge
after the FIFO side or the capture domain leaves reset and the first edge
after an aborted frame. A close word that meets a full FIFO is lost like
any other word, and an abort word with the overflow bit follows it. An
entry's window must not start at pixel 0 of line 0. The close word takes
the cycle of the first word of such a window, and the frame after each
whole frame is skipped without an abort word or a count, which halves the
frame rate.

The hsync period is measured in core cycles between active edges of one
synchronized copy of hsync, at the hsync polarity of the last frame
measurement (``MEAS_POLARITY``). ``MEAS_HSYNC_PERIOD`` shows the period of
the last line that ended. It is loaded at the third ``core_clk`` edge
after the ``cap_clk`` edge that samples the line's closing hsync edge, or
at the fourth when the synchronizer resolves late. A reading lies within
``3P / D + 1`` core cycles of the true line period, for the reasons given
for the width below, where ``P`` is the period and ``D`` the divider in
force. With the PLL locked at an even divider a line is a whole number of
capture cycles, so a line that holds no phase step reads the true period
rounded down or up. An entry matches when it is valid, its line count
equals the measured one, its polarities equal the measured ones, and the
measured period lies within ``(nominal >> 8) + (nominal >> 10)`` core
cycles of its nominal period (about 0.49%). An entry whose hsync width
field is not zero must also match the measured hsync width, as below. The
first matching entry, lowest index first, wins. The match compares one
entry per core cycle, entry i at 8 + i core cycles after the controller
sees the synchronized toggle change (section 5.5), each with the period
and width held in that cycle. This is the last line that ended before the
match, normally the one that ends at the hsync edge sampled with the
closing vsync edge.

The hsync width is measured in core cycles on the same synchronized copy
of hsync as the period. It is the number of cycles in which that copy
shows the active level, from a counted active edge to the next inactive
edge, saturating at 4095, and it is updated at every such inactive edge.
Only an active edge that loads a period starts a width. The first active
edge after a core reset or a change of the measured polarity, and the
first two after a capture reset, load none. The width is not
readable, so the table value is computed from the mode's timing: hsync
pixels divided by the pixel clock, in core periods of the revision
(``W``). A width of zero turns the check off, so an entry that leaves it
at zero matches, and has its frames published, exactly as in release 1.2.

The measured width must lie within ``T = (P >> 7) + 2`` core cycles of
``W``, where ``P`` is the entry's nominal period. The bound follows from
what the width passes through on its way to the core. The ADC port
register samples hsync on ``cap_clk``, so each edge is delayed by less
than one capture period ``Tc``, and the two-flop synchronizer adds less
than one core period to each, so the count is off by less than
``Tc / Tcore + 1``. A phase step that falls inside the pulse moves one
capture edge by less than one pixel period (``Tc / 2``). With ``Tc / Tcore
= 2P / D`` for the divider ``D`` in force, the error is under ``3P / D +
1``, which ``T`` covers with one core cycle of jitter to spare whenever
``D`` is at least 384. That holds for the entry's divider while capture
runs and must hold for ``SAFE_DIVIDER`` (reset value 672), which is in
force when an entry is first matched. An entry with a width set must
therefore have a divider of 384 or more, and so must ``SAFE_DIVIDER``
while any entry has one. ``P`` and ``W`` are both counted in
core cycles, so the raised revision's 7.22 ns period raises both by 3.9%
and ``T`` follows ``P``: each revision's table holds its own values. At
640x480 and 60 Hz (``P`` = 4237 at 7.50 ns) ``T`` is 35 cycles, or 263 ns.

An entry checks widths when its width field is not zero and ``W + T`` is
below 4095. While the entry in use checks widths, a frame is published
only after its close word, waiting at the read end of the capture FIFO,
has seen an hsync width measured inside the window (timing in section
4.5). The first pulse that starts at or after the vsync edge ending the
frame is measured after the close word has been written, so a mode change
anywhere in the frame's last line toward a mode whose width lies outside
the window shows in the width of that pulse, or of an earlier one, and is
a loss before the frame can be published. A change toward a mode whose
width lies inside the window, and whose first edges keep the line period,
is seen only at the next hsync edge, after the frame has been published
(design review X1). The rule of release 1.3 therefore stays: the window
of an entry with a width set must end before the frame's last line, so
that a change in that line leaves no new-mode pixel in the frame. The
wait covers an entry that breaks the rule only for a change toward a
mode whose width lies outside the window. Such an entry must also start
its window at line 1 or later, because a window from line 0 fills the
capture FIFO while a close word that missed the first pulse waits for
the next line's pulse (design review X2). An entry whose window reaches
the saturated width (``W + T`` of 4095 or more, an hsync of 4095 core
cycles or more) is checked against its window as any other, but its
frames are not held.

A width outside the window while the close word waits is a loss as in
section 4.4, and the capture disable aborts the frame. Every other abort
cause of section 4.5 aborts a waiting frame as it would before its close
word was written. A source whose hsync stops while the close word waits
leaves the frame unpublished until the period saturates and the mode is
lost, as below.

With no active hsync edge for 65,535 core cycles after the last one, or
after the end of an ignored capture reset (section 4.4), the period reads
0xFFFF whether or not the measured polarity changes in between. 0xFFFF
lies in no entry's window, so a source whose hsync stops at either level
is lost within 0.5 ms, whether or not a width is set. A frame whose close
word is waiting for a width is then aborted. The period count stays at
0xFFFF, so an active edge that ends it and loads a period loads 0xFFFF
again.

Two entries that differ only in width are told apart when their widths
differ by more than ``2T``. A measured width that lies in both windows
matches the lower index. A window that reaches 4095 also matches a
saturated width, and the lower bound of a window stops at zero.

The active window of an entry starts at pixel ``h_start`` (even) of each
line and line ``v_start`` of each frame, and holds ``h_width`` pixels
(a multiple of 8, at most 2048) of ``v_height`` lines (at most 1200).

4.4 Mode change and PLL control
-------------------------------

After reset ``pll_div`` holds ``SAFE_DIVIDER`` and capture is idle. The
controller runs as follows.

1. It waits for a frame measurement that matches an entry, with
   ``CONTROL.capture_enable`` set. Lock is not needed for this step, and
   ``pll_div`` follows ``SAFE_DIVIDER``.
2. It latches the entry's window, divider, line count and polarities,
   writes the divider to ``pll_div`` at that measurement (M0) and computes
   the steps. Line and frame starts follow the latched polarities while
   capture runs, close words are compared with the latched line count and
   polarities (section 4.5), and the frame timeout counts against the
   latched line count. The period and width windows are latched in the
   match, when the entry is compared. A later frame measurement is
   compared with the entry's registers as they stand, so a rewrite of the
   entry in use acts at the next frame measurement, which is a loss if it
   no longer matches. The latched values change only at the next match in
   step 1. Lock is not looked at until the next measurement (M1), so a
   lock detector that reacts late within that frame is not seen. The
   controller then waits for a whole source frame, from one frame
   measurement to the next (M1 to M2 at the earliest), in which the
   synchronized ``pll_lock`` stays high in every cycle and whose
   measurement still matches the entry. A frame with a lock drop restarts
   the wait. With a PLL that drops lock within one frame of a divider
   change this happens only when the PLL loses lock for another reason.
3. It enables capture at M2 or a later measurement. Both sides of the
   capture FIFO leave reset, and capture starts at the next frame start,
   so the first captured frame is the third after the divider write at
   the earliest.
4. With ``CONTROL.phase_search`` set it steps ``pll_phase`` through 0 to
   31, one step at each frame end. The frame after a step is measured for
   that phase, and the phase with the largest sum of the three sums of
   differences is kept (the lowest phase wins a tie) and driven from then
   on. A search starts at the measurement that enables capture, or at the
   next frame end when ``phase_search`` is set while capture runs, and
   ``pll_phase`` holds its value until then. A mode loss or a cleared
   ``phase_search`` ends a search at once and clears
   ``phase_search_done``, and ``best_phase`` keeps the result of the last
   completed search. With ``phase_search`` clear, ``pll_phase`` follows
   ``PHASE``.

While capture runs, the mode is lost at the first hsync period outside the
matched window, at the first hsync width outside the entry's width window
(an entry with a width set), when the synchronized ``pll_lock`` falls, at
a frame measurement that no longer matches the entry in use (line count,
polarity, period or width), at a frame timeout, or when
``CONTROL.capture_enable`` is cleared. During step 2 a cleared
``CONTROL.capture_enable`` ends the wait at once. A bad period or width,
or a frame measurement that does not match the entry, is a loss at once
when lock was high at the last frame measurement after M0 and has stayed
high since, because measurements taken while the PLL relocks are not
valid. A reset of the capture domain alone is not a loss. The controller
ignores the hsync period and the frame measurement while the capture reset
is seen low and for four core cycles after, and skips the first hsync edge
after it, because the reset restarts the measurement and toggles its
qualifier. On a loss the controller writes ``SAFE_DIVIDER`` to ``pll_div``
and disables capture on the same clock edge. Disabling capture holds both
sides of the capture FIFO in reset, so nothing captured at the old divider
is kept, and the frame in progress is never published. The controller then
starts again at step 1.

A loss that comes before the match of a frame measurement ends, such as a
period outside the window at the line that ends at the closing vsync edge,
leaves that measurement to be matched, so ``SAFE_DIVIDER`` can stand on
``pll_div`` for a few cycles only. The period and width windows are
latched only if the loss came before the matching entry was compared
(section 4.3), and the windows of the previous entry stay in force
otherwise. A frame measurement that causes a loss is not matched again,
so ``SAFE_DIVIDER`` then stands at least until the next one.

The frame timeout catches a source that stops vsync but keeps hsync, as in
DPMS suspend, which keeps the period in the window and the PLL locked. It
fires when twice the line count of the entry in use has been counted in
active hsync edges without a frame measurement. The edges are those that
load a period. The count restarts at every frame measurement and while a
capture reset is ignored as above. While capture runs every vsync edge
counts, and the first one after a capture reset only opens a frame, so
the next measurement comes up to two frames after the reset, before the
count can reach its limit.

A mode change of equal line rate, such as 640x480 at 60 Hz to 720x400 at
70 Hz (both 31.47 kHz), keeps the hsync period inside the window and the
PLL locked. It is found at the first frame measurement of the new mode,
whose line count or polarity no longer matches the entry in use. The frame
that the source changed under was captured with the old divider and
window, and its close word carries that same measurement, so the frame is
aborted and never published (section 4.5). The loss follows a few cycles
later.

A change to a mode of equal hsync period, line count and polarities,
such as 640x480 at 60 Hz (25.175 MHz, 800 x 525, hsync 96 pixels) to
720x480 at 59.94 Hz (27.000 MHz, 858 x 525, hsync 62 pixels), whose hsync
periods lie 7 ppm apart, is found by the hsync width when both entries
have it set. At 7.50 ns the widths are 508 and 306 core cycles, with
``T`` of 35. The first hsync pulse of the new mode that ends while
capture runs is a loss, so a frame torn inside its lines is aborted and
never published, ``SAFE_DIVIDER`` is written, and the controller matches
the new mode's entry at the next frame measurement. A change in the
vertical blanking before the vsync edge aborts the frame that the edge
would close as well, although its active lines are whole. A change in
the last line before the vsync edge can leave the first new pulse ending
after that frame's close word has been written, but the close word waits
for a width (section 4.3), so that frame is aborted as well, also where
an entry breaks the rule of section 4.3 and its window holds the last
line.

Modes that agree in period window, line count, polarities and hsync
width within ``2T`` cannot be told apart, nor can any two modes if either
entry leaves its width at zero. A frame torn by such a change matches and
is published. The vsync width and the pixel clock are not compared, so
CVT modes of one line rate, whose hsync is 8% of the line in each, stay
apart only by their vsync widths and are not told apart (1400x1050 and
1680x1050 at 60 Hz: widths of 158 and 160 cycles with ``T`` of 17), nor
are 640x400 and 720x400 at 70 Hz, which agree in every field.

``SAFE_DIVIDER`` must be chosen so that ``cap_clk`` stays below 82.5 MHz
at the highest line rate in the table. Between a change of the source and
the write of ``SAFE_DIVIDER``, ``cap_clk`` can run faster than the capture
logic is timed for, so capture registers can take any value. No such state
survives, because every capture register either is loaded again from the
ADC port within one source frame (port registers, line and pixel counts,
sync runs, active edges, sums and the measurement bus) or is held in reset
while capture is disabled (capture writer and the capture side of the
FIFO). The measurement qualifier is a toggle, which any value leaves
working, and its core end runs on ``core_clk``.

The steps are ``HSTEP = h_width / OUT_H_ACTIVE`` and ``VSTEP = v_height /
OUT_V_ACTIVE`` of the matched entry, truncated to 16 fraction bits. They
are computed by a serial divider when an entry matches, before capture is
enabled, so a change of ``OUT_H_ACTIVE`` or ``OUT_V_ACTIVE`` reaches them
at the next match. Both must be at most 2.0.

4.5 Frame buffer slots
----------------------

A source line is stored as a sequence of 8-pixel groups, each group being
a red, a green and a blue 64-bit word in that order, with sample k of the
group in bits 8k+7 to 8k. Line l of slot s starts at byte ``SLOT_BASEs +
l * 6144``. A line of w pixels takes ``3w/8`` beats, written in 16-beat
bursts, the last of which is padded with beats of zero data. A slot holds
up to 1200 lines.

The slot manager keeps three slots: W (written by capture), N (newest
published) and R (read by the output). Each slot carries a descriptor
(active width and height, ``HSTEP``, ``VSTEP``) taken from the controller
at the first word of the frame written into it.

- A frame is published when both of these have happened, in either
  order: every write response of the frame has been received OKAY, and
  its close word has been read from the capture FIFO with a line count
  and both polarities equal to those of the entry in use. N then becomes
  W, and W becomes the slot that is neither R nor the new N.
- At each output frame start the reader takes N if N has been published
  since the last take, and otherwise repeats R (``COUNT_REPEATED``). If no
  frame of the current mode has been published, the output shows the
  background color, and that output frame is not counted as a repeat.
- A published frame that is replaced as N before it was taken counts in
  ``COUNT_SKIPPED``.
- A frame is aborted, and W is kept for the next frame, on a capture FIFO
  overflow (a lost close word included), a write error, a close word that
  differs from the entry in use, a reset of either clock domain, or when
  capture is disabled. ``COUNT_ABORTED`` counts these. A frame stays open
  until the edge that publishes it, so any of these causes up to that edge
  aborts it, and a cause in the publication's own cycle loses to it.
- A capture disable, such as a mode loss when ``pll_lock`` falls after the
  close word has matched, acts in the cycle after the edge at which the
  controller writes ``SAFE_DIVIDER`` to ``pll_div`` (section 4.4). If that
  edge comes one edge before the publication edge, the frame is published
  and counted in ``COUNT_PUBLISHED``, W moves, and N is dropped on the
  same edge, so the frame is never shown and is not counted in
  ``COUNT_SKIPPED``. If it comes two or more edges before, the frame is
  aborted and W is kept.
- When an output frame start and a publication fall in one cycle, the
  take is applied first and the publication second, each on the state
  left by the other, so the reader never reads the slot being written.
- When capture is disabled, N is dropped and, from the next output frame
  start, the output shows the background color until a frame of the new
  mode is published. A newest frame dropped in this way is not counted in
  ``COUNT_SKIPPED``.

A frame is published at the second ``core_clk`` edge after the edge that
transfers its last write response, or at the first edge after the edge
that takes its close word from the FIFO, whichever is later. An output
frame start sampled at that edge shares the cycle with it. The close word
is read about 60 ns after the vsync edge that ends the frame (simulated at
7.50 ns and 82.5 MHz), so no frame is published before its source frame
has ended.

While the entry in use checks widths (section 4.3), the close word waits
at the read end of the FIFO for a width inside the window. It is taken at
the fourth ``core_clk`` edge after the edge at which the synchronized
hsync shows the end of the first pulse that ends while the close word
waits and whose width is inside the window. That pulse is normally the one
that starts at the vsync edge, so publication comes about ``W`` core
cycles later than for an entry without a width (508 cycles or 3.8 us for
640x480 at 7.50 ns). A close word that reaches the read end after that
pulse has ended, behind a backlog in the FIFO, waits for the next line's
pulse, up to one line period more. The words behind the close word stay in
the FIFO while it waits.

A close word is taken only after the last word of a frame and before its
publication. A close word read at any other time belongs to a frame that
was already aborted (by a write error, or by a capture reset that the
close word crossed) and is dropped. The close condition is cleared at
every frame start and every abort, so a close word never publishes a
later frame.

On a write error the open burst is completed with beats of zero data and
the rest of the frame is dropped, and every aborted frame's open burst is
padded in the same way. Padding
starts in the cycle after the abort and sends a beat in every cycle that
the write data slice has room, so a burst is never left waiting for data
that a capture reset, a disable or a mode loss has removed, and every
accepted write address gets its 16 beats. A write address enters its
slice together with the first beat of its burst. A new captured frame
waits in the FIFO until the previous frame has been published or aborted,
every write response of earlier frames has returned and no read burst is
in flight to the new W.

``core_rst_n`` is also the AXI interface reset (section 2.1), so a core
reset ends every open burst and outstanding response at the interconnect
port as well. The frame buffer neither pads a burst nor waits for a
response across a core reset, and the interconnect port must be reset
with it.

After reset W = 0 and no slot holds a frame. When the first frame is
published, the new W is the lower-numbered free slot. Events that fall in
one cycle are applied in the order: take, publication, abort, capture
disable, start of a captured frame.

4.6 Scaling
-----------

Output line y (0 to ``OUT_V_ACTIVE`` - 1) is taken from source position
``ys = y * VSTEP + V_OFFSET``, and output pixel x of it from ``xs = x *
HSTEP + H_OFFSET``, both unsigned with 16 fraction bits. The vertical
taps are source lines ``floor(ys) - 1`` to ``floor(ys) + 2``, and the
horizontal taps are columns ``floor(xs) + j - (HTAPS - 1) / 2`` for j = 0
to HTAPS - 1 (integer division). Taps outside the frame are replaced by
its first or last line or column. The phase of each direction is bits
15:10 of its position. ``H_OFFSET`` is taken for each output line in the
cycle of its ``output_line_start`` (section 5.1), so each output line
uses one value throughout.

A coefficient word holds one signed 10-bit coefficient for each tap, tap
j in bits ``10j + 9`` to ``10j``, and unity is 256. Each direction has 64
words, one per phase, written through ``COEF_SELECT``, ``COEF_DATA_LOW``
and ``COEF_DATA_HIGH``. Each filter sum is rounded and clamped to 8 bits
per color: ``min(max((sum + 128) >> 8, 0), 255)`` with an arithmetic
shift. The vertical filter runs first, on the stored samples, and the
horizontal filter runs on its results.

A coefficient word is written into its memory at the next blanking
interval of its direction: vertical blanking for the vertical table and
horizontal blanking for the horizontal one. Output lines in progress use
the table as it was at their start, so no line mixes two tables.

4.7 Output raster
-----------------

The raster counts pixels h from 0 to ``OUT_H_TOTAL`` - 1 and lines v from
0 to ``OUT_V_TOTAL`` - 1. Video is active where h < ``OUT_H_ACTIVE`` and
v < ``OUT_V_ACTIVE``. hsync is active where ``OUT_H_SYNC_START`` <= h <
``OUT_H_SYNC_END``, and vsync on lines ``OUT_V_SYNC_START`` <= v <
``OUT_V_SYNC_END``, changing at h = 0. The output frame start, at which
the reader takes its slot, is the first cycle of line ``OUT_V_ACTIVE``.
After reset the raster starts at h = 0, v = 0 with the background color.
The raster registers must be at least: blanking of 64 pixels and 8
lines, and ``OUT_H_ACTIVE`` <= 2048. A change takes effect at once and
can give one irregular frame.

In active video, a pixel that the scalers could not produce in time (a
late source line) or that uses a sample read with an error is replaced by
the background color, and the rest of that line is also background after
a late pixel. ``COUNT_UNDERRUN`` counts each output line with any such
pixel. A ``BACKGROUND`` write reaches the video port two cycles after it
takes effect (section 3.3), also inside a line.

5 Internal interfaces
=====================

The units exchange the signals below, all on ``core_clk`` unless noted.

5.1 Raster timing
-----------------

The raster generator runs lead counters ahead of the video port. The
port shows lead-counter cycle t in cycle t + ``PIXEL_LATENCY`` + 1
(``PIXEL_LATENCY`` is 7, in ``frc_pkg``), and until the first lead cycle
reaches it the port shows ``vid_de`` and ``vid_data`` at zero and both
syncs inactive. After a core reset, lead cycle 0 (h = 0, v = 0) reaches
the port at the 11th rising edge of ``core_clk`` after ``core_rst_n``
rises, so the 12th edge is the first to sample it. ``pixel_request`` is
high for ``OUT_H_ACTIVE`` cycles on each active line, and the horizontal
scaler returns the pixel for each request ``PIXEL_LATENCY`` cycles later
on ``pixel_data``.
``output_line_start`` pulses with ``output_line`` = y at the first
blanking cycle (h = ``OUT_H_ACTIVE``, in the lead counter) of the line
before line y, so it comes at least 64 cycles ahead of the first request
of line y. ``output_frame_start`` pulses at the lead counter's first cycle
of line ``OUT_V_ACTIVE``.

5.2 Reader descriptor and fetches
---------------------------------

``read_frame_valid`` and the descriptor (``read_width``, ``read_height``,
``read_hstep``, ``read_vstep``) change only in the cycle after
``output_frame_start`` and hold until the next one.

The vertical scaler asks for one 16-beat burst at a time with
``fetch_valid``, ``fetch_line`` (source line in the slot) and
``fetch_burst`` (burst in the line, 0 to 47). The frame buffer turns it
into an AXI read of slot R and returns the 16 beats in order on
``beat_valid``, ``beat_data`` and ``beat_error``. The vertical scaler asks
only for bursts that it can take at once.

5.3 Samples
-----------

The vertical scaler gives the filtered samples of the line for each
``output_line_start``, columns 0 to ``read_width`` - 1 in order, two to an
entry: ``sample_data[23:0]`` is column 2k and ``sample_data[47:24]`` column
2k + 1. An entry moves when ``sample_valid`` and ``sample_ready`` are both
high, never in the cycle of ``output_line_start`` or
``output_frame_start``. At each ``output_line_start`` both scalers drop
what is left of the previous line.

The vertical scaler fetches each tap line once per output frame, in
order, up to the last tap of the next output line. A tap line outside the
frame is fetched as a line of its own, so the first and the last source
lines are fetched once for each tap line that clamps to them. After the
last active output line, the tap lines of line ``OUT_V_ACTIVE`` are
fetched as well, until the output frame start.

Each fetch keeps its own span from the first to the last 8-pixel group
that holds a beat read with an error. ``sample_error`` marks every entry
whose group, at the time it is read, lies in that span for any of its four
tap lines. This is exact for one run of bad beats in a line, such as one
bad burst, and can mark the groups between two separate runs as well.
``COUNT_READ_ERROR`` counts the bad beats of every fetch, padding beats
and dropped beats included.

The vertical scaler takes ``V_OFFSET`` in the cycle after
``output_frame_start`` and holds it for the frame. It accepts coefficient
words from the cycle after ``output_frame_start`` up to and including the
next ``output_line_start``, and a word taken in that cycle is used by
that line. A fetch that was presented before an output frame start may
be taken after it with the old frame's line number, and its beats are
dropped. A descriptor with a width or height of zero counts as no frame.

5.4 Capture FIFO words
----------------------

The capture front end writes one 64-bit word per capture cycle of active
video: bits 23:0 hold pixel 0 of the pair, bits 47:24 pixel 1, and bits
63:48 a tag. Tag bit 0 marks the first word of a frame, bit 1 the first
word of a line, bit 2 the last word of a frame, bit 3 an abort word that
carries no pixels and ends the frame, bit 4, with bit 3, an abort caused
by a FIFO overflow, and bit 5 a close word. Other tag bits are zero.

A close word follows the last word of a frame, one per whole frame, and
carries no pixels. Its fields are listed below, and its other bits are
zero.

=======  ===============================================================
Bits     Field
=======  ===============================================================
10:0     Line count of the frame (section 4.3), as on ``measure_lines``
12       Measured hsync polarity, 1 for active high
13       Measured vsync polarity, 1 for active high
53       Tag bit 5
=======  ===============================================================

5.5 Frame measurement
---------------------

At each frame end the capture front end updates the ``measure_*`` bus and
toggles ``measure_toggle``. The bus holds still for at least one frame
after each toggle, so the controller samples it three core cycles after
it sees the synchronized toggle change.
