=====================================
FRC block design review
=====================================

1 Result
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits with errors
and mode changes, and the budgets. Each fault below was shown with a
failing case, and the plan was fixed. No requirement was eased. The last
column names the testbench run (``+test=NAME``) or the layout run that
covers the fault. Faults R8 to R10 are layout faults, covered by the
layout runs recorded in ``runs/``.

=====  ========  ===========================================================  ===========================================================  ==================================
ID     Severity  Failing case                                                 Fix                                                          Test or run
=====  ========  ===========================================================  ===========================================================  ==================================
R1     high      ``cap_rst_n`` pulses at write pointer 200, read pointer      A capture reset keeps both pointers. The core sees it        ``resets``
                 190: the Gray write pointer clears four bits at once, the    through a bit synchronizer, the read pointer follows the
                 core side sees 322 words and re-reads stale words            write pointer while it lasts, and the frame is dropped
                                                                              (see R16).
R2     high      A core reset with 7 of 16 W beats sent and 8 read bursts     ``core_rst_n`` is the AXI interface reset (ARESETn). Every   ``resets``, AXI reset assertion
                 open: WLAST is off by 9 after release and 128 stale R        AXI valid and ready output is low in reset.
                 beats fill the new frame
R3     high      Publication and output frame start in one cycle give         W is chosen only at publication, abort or reset, and held.   ``slot_collision``, ``make model``
                 R = W and overwrite the displayed slot                       In a shared cycle the take is applied first, then the
                                                                              publication.
R4     high      A mode change to a faster line rate overclocks cap_clk to    The controller writes a safe divider at the first period     ``mode_change``
                 100 MHz with the old divider and corrupts the FIFO pointer   outside the window or when ``pll_lock`` falls, holds
                                                                              capture idle, and flushes both FIFO sides before resuming.
R5     high      The reader repeats an old-mode slot with new scale steps     Each slot carries a descriptor loaded at output frame        ``mode_change``
                 and reads stale DRAM                                         start. Background is shown until a new-mode frame.
R6     medium    Lines per frame counted across two synchronizers read 1065   Lines, widths, polarities and edges are counted on cap_clk   ``sync_coincident``
                 or 1067 about once in 75 frames                              and cross once per frame as a qualified bus.
R7     medium    The Gray read-pointer bound of one destination period        Every crossing is bounded by one core_clk period in both     CI constraint check, full sign-off
                 (12.12 ns) exceeds its 7.22 ns source period                 directions.
R8     medium    The turned FIFO macros (137 x 703 um) do not fit stacked,    A turned facing pair with a 70 um channel, the ADC bus on    First placement, sign-off macros
                 and their Metal4 supply pins get no vias from Metal5         Metal5, supply pins joined from TopMetal1 via stacks.        and grid checks
R9     medium    Utilization over the core less the keep-out (54%) reads      Utilization is defined over the core less the keep-out and   CI floorplan check
                 48.5% in the sign-off figure                                 measured by a project script.
R10    medium    24 multipliers need 71% of a 240 um strip, and the           A 320 um strip, the last adder level below the bank, and     First placement, strip density and
                 coefficient macro across its mouth blocks every route        the coefficient macro beside the mouth.                      overflow at the mouth
R11    medium    Read bursts issued without room hold ``axi_rready`` low      A read burst is issued only when the line buffers can take   Assertion in every run
                 and can stall a shared DRAM controller                       all of its beats.
=====  ========  ===========================================================  ===========================================================  ==================================

The review also corrected three figures without a fault: the SRAM read
path is 5.67 ns with the 5% derate (about 1.0 ns left at 7.22 ns), SRAM
input hold reaches 1.38 ns at the slow corner, and core_clk has 16 macro
clock pins.

2 Second review
===============

A second review of the plan, by the same method, found the five faults
below. The design as it stood already handled R13 to R15, and R12 in
part. The specification now states their rules, and the runs named below
show them. R16 was present in the RTL and was fixed there, and so was the
rest of R12 after the review of section 3.

=====  ========  ===========================================================  ===========================================================  ==================================
ID     Severity  Failing case                                                 Fix                                                          Test or run
=====  ========  ===========================================================  ===========================================================  ==================================
R12    high      640x480 at 60 Hz to 720x400 at 70 Hz keeps the 31.47 kHz     A frame measurement whose line count or polarity no longer   ``same_rate``, planted fault
                 hsync period and the lock, so neither trigger of the plan    matches the entry in use is a mode loss. A frame is          ``publish_before_close``
                 fires and the old divider and window stay. The first frame   published only after its own close word, carrying its
                 of a taller new mode could be published before its own       measurement, has matched the entry (section 3).
                 measurement and shown for one output frame
R13    high      After a divider write the lock detector is late: a wait      Lock is ignored in the frame of the divider write, then a    ``pll_relock``
                 for a high level resumes at once and then loops on the       whole frame of steady lock is needed. A lock drop in the
                 fall, and a wait for a fall hangs when the divider does      wait restarts it and is not a loss. The PLL must drop lock
                 not change                                                   within one frame of a change.
R14    high      A capture reset or mode loss after 6 of 16 W beats leaves    An aborted frame's open burst is padded with zero beats at   ``burst_abort``
                 10 beats without data: the write channel is held through     once, and a write address enters its slice with the first
                 relock, or WLAST never comes                                 beat of its burst.
R15    medium    cap_clk reaches 98.4 MHz before the safe divider takes       Every capture register is loaded again from the ADC port     ``overspeed``, gate-level runs from
                 effect, and capture state or the measurement handshake       within a frame or held in reset while capture is disabled,   random starts
                 corrupted by setup misses is never reset                     and the measurement qualifier is a toggle.
R16    high      cap_rst_n falls just before a core_clk edge: the FIFO read   No reset reaches the other domain's reset pins. Capture      ``make check-reset-domains`` (CI),
                 pointer clears at once under a running frame buffer, and     enable and the sampled capture reset cross through bit       ``resets``
                 core_rst_n alone clears capture flops between their edges    synchronizers and act on the receiving clock. The capture
                                                                              reset is sampled on cap_clk and keeps the FIFO pointers.
=====  ========  ===========================================================  ===========================================================  ==================================

3 Review of the publication rule
================================

Closing R12 changed the publication rule, so the changed rule was reviewed
by the same method before its RTL, against the requirements and the rule
alone. The capture writer follows a frame's last word with a close word at
the vsync edge that ends the frame, carrying the frame's line count and
sync polarities, and the frame buffer publishes the frame only when every
write response has returned and the close word matches the entry in use.
The review worked mode changes in both directions, resets of each domain
at each step of a frame's end, losses during the front porch, a full FIFO
and the latency against every table mode. It found the faults below.

=====  ========  ===========================================================  ===========================================================  ==================================
ID     Severity  Failing case                                                 Fix or reason for none                                       Test or run
=====  ========  ===========================================================  ===========================================================  ==================================
P1     high      The last response of frame k returns while frame k+1's       None needed in the design: a frame starts only from the      ``make model``
                 first word waits, and frame k+1 starts in W before the       writer's idle or discard state, so it waits until frame k
                 publication moves W                                          is published or aborted. The specification states it.
P2     high      A core reset alone with 9 of 16 W beats sent and three B     None: ``core_rst_n`` is the AXI interface reset (ARESETn),   ``resets`` (R2)
                 responses open leaves the interconnect expecting 7 beats     so the interconnect port is reset with the block, as the
                                                                              integration notes require.
P3     high      Inside a frame the source changes to a mode of equal         Release 1.3: an entry states its hsync width, measured in    same_rate (switch both ways in the
                 period, line count and polarity (1360x768 to 1366x768 at     core cycles beside the period with a window of (P >> 7) + 2  active lines and in the blanking,
                 1792 x 795): the torn frame's measurement matches and it     cycles, and a width outside it is a loss at once, so a torn  and with the widths unset),
                 is published                                                 frame is aborted (interface specification, sections 4.3 and  planted fault width_check_removed
                                                                              4.4). Modes that agree in width as well stay a limitation
                                                                              (W1).
P4     medium    The PLL loses lock after the close word matched and before   A frame stays open until its publication edge, and every     ``make model``, ``slot_collision``
                 the last response: the rule left open whether it is          abort cause up to that edge aborts it. Publication wins a    (loss one cycle before and in the
                 published                                                    tie in its cycle.                                            publication cycle), planted fault
                                                                                                                                           ``abort_wins_publication_tie``
P5     medium    A write error aborts frame k in the core, and its close      The frame buffer takes a close word only after the frame     ``errors``, ``make model``
                 word, still written by capture, closes frame k+1 early       end word of an open frame, drops it in idle or discard,      (``close_outside_drain``)
                                                                              and clears the close condition at every start and abort.
P6     medium    A vsync edge cuts a frame inside its window (640x480 to      The capture writer aborts a frame cut by a vsync edge, and   ``mode_change``, ``same_rate``
                 720x400, or an entry taller than its frame): the writer's    the next frame starts at the following edge. An entry whose
                 behaviour was not stated                                     window is taller than its frame has every frame aborted.
P7     medium    vsync stops while hsync runs (DPMS suspend): no close word   A frame timeout: while capture runs, twice the entry's line  ``mode_change``
                 and no loss, so the old picture repeats indefinitely         count of hsync periods without a frame measurement is a
                                                                              mode loss. The line count saturates.
=====  ========  ===========================================================  ===========================================================  ==================================

The review found no fault in the same-rate changes of both directions, in
a capture reset between the last word and the close word or in the cycle
of publication, in a close word that meets a full FIFO, in the first frame
after capture is enabled, or in the latency, which adds the front porch
and two to four core cycles to each publication and leaves the output at
one pixel per cycle.


4 Review of the hsync width check
=================================

Release 1.3 adds an hsync width in core cycles to each mode table entry,
and a width outside the entry's window is a mode loss. The change was
worked through by the same method, against the requirements, the
interface specification and the plan. Its RTL and testbench were not
read. The cases were the 640x480 and 720x480 pair and a table of common
modes with entries at 7.50 ns and 7.22 ns, one step of jitter, the
tolerance at several dividers and line rates, relock and the phase
search, capture resets, saturated and stuck widths, entries equal but
for width, and the latency from a change to the loss and to publication.
Section numbers in the table are those of the interface specification
unless the specification is named. The faults found are listed below.

=====  ========  ===========================================================  ===========================================================  ==================================
ID     Severity  Failing case                                                 Fix or reason for none                                       Test or run
=====  ========  ===========================================================  ===========================================================  ==================================
W1     medium    1400x1050 and 1680x1050 at 60 Hz (CVT) both have 1089        None in this change. The hsync width cannot separate modes   Model test
                 lines, hsync low, vsync high and periods of 2041 and 2042    whose hsync is the same share of one line, so such CVT       ``test_cvt_pair_not_separated``
                 core cycles at 7.50 ns. Their hsync widths are 158 and 160   pairs stay a limitation of the interface specification
                 cycles with T of 17, because CVT sets hsync to 8% of the     (section 4.4), and the plan no longer says that the width
                 line. The lower index matches either source, a change        closes P3 as a whole. A vsync width carried in the close
                 between them is no loss, the torn frame is published and     word would stop the frames after the torn one and is left
                 the wrong divider (1864 or 2240) stays. Section 2.4 of the   to a later change.
                 specification says that the width closes P3, but it
                 separates no CVT pair of equal line rate.
W2     low       A 640x480 entry with ``v_start`` 45 and ``v_height`` 480     Release 1.4: while the entry in use checks widths (W + T     ``same_rate`` (window to line 524,
                 ends at line 524, which section 4.3 allows. The source       below 4095), its close word waits until a width measured     the switch at pixel 300 of that
                 changes to 720x480 at pixel 300 of line 524, and its next    while it waits lies in the window, so a change in the last   line, from 640x480), and ``make
                 hsync edge comes with the vsync edge. The close word         line toward a mode whose width lies outside the window is a  p4-proof`` (no width written,
                 carries 525 lines and is read and matched within a few       loss before publication. The rule of section 4.3 stays,      nothing changes)
                 capture cycles of that edge, and the first new pulse ends    because a change toward a mode whose width lies inside the
                 306 cycles (2.3 us) after it. With the write responses back  window is still published (X1, section 5).
                 by then, a frame with new-mode pixels in line 524 is
                 published, although section 4.4 says that such a frame
                 holds only old-mode lines.
W3     medium    A 640x480 source is unplugged and both syncs stay low,       None needed in the design. With no active hsync edge for     ``same_rate`` (both syncs stop at
                 their active level. Without an hsync edge the core takes no  65,535 core cycles the period saturates at 0xFFFF, which no  the active level, width set) and
                 width, no period and no timeout count, and without a vsync   window holds, so the mode is lost within 0.5 ms. The         ``mode_change`` (both inactive,
                 edge no frame measurement. Only ``pll_lock`` can end the     specification now states it (section 4.3).                   no width): safe divider 65,535
                 mode, and section 2.3 asks for a lock drop only after a                                                                   cycles to 0.5 ms after the last
                 divider change. With a PLL that holds lock without a                                                                      active edge, capture disabled,
                 reference, the last frame repeats and the saturated width                                                                 nothing published after the loss
                 count is never compared.
W4     low       An MSX source at 15.7 kHz has 342 pixels per line. An entry  Specification rule (section 4.3): an entry with a width      Model test
                 for it with D = 342 and a width set is accepted. At 7.50 ns  set, and SAFE_DIVIDER while any entry has one, use a         ``test_tolerance_*``
                 its P is 8493 and T is 68, but the bound of section 4.3      divider of 384 or more.
                 (3P/D + 1) is 75.5 cycles, so a width 69 to 75 cycles off
                 during the phase search lies within the bound and is still
                 a loss. Section 4.3 states that D >= 384 holds for the
                 entry's divider, but no rule requires it.
=====  ========  ===========================================================  ===========================================================  ==================================

Mode timings are those of the VESA Display Monitor Timing standard and
of CTA-861 for 720x480, and the MSX line is that of the TMS9918 video
processor. One figure of section 4.3 was wrong without a fault. At
7.50 ns, 800 pixels at 25.175 MHz are 4237 core cycles, not 4238, and
``T`` stays 35; the figure is corrected. The bound of section 4.3 lies within ``T`` at
``SAFE_DIVIDER`` 672 and at the table's own dividers at both core
periods, from 15.7 kHz to 67.5 kHz, and no fault was found in the widths
during relock, the phase search or a capture reset.


5 Review of the held close word
===============================

Release 1.4 holds a frame's close word at the read end of the capture
FIFO, while the entry in use checks widths, until a width measured during
the wait lies in the window, and lifts the rule that such an entry's
window ends before the frame's last line. The change was worked through
by the same method, against the requirements, the interface specification
(sections 4.3 to 4.5) and the plan (sections 2.3 and 2.4). Its RTL,
testbench and model were not read. The cases were a steady source, mode
changes at early, middle and late pixels of the window's last line, in the
first line and in the vertical blanking, a width at the window's edge,
relock and the phase search, resets during the wait, a FIFO backlog ahead
of the close word, and the wait against the take, repeat and skip rules
and against the next frame's first words, at 7.50 ns and 7.22 ns. Section
numbers in the table are those of the interface specification unless the
specification is named. The faults found are listed below. The model
tests in the last column cover each case as far as the model reaches, and
the bench cases named there are not written yet.

=====  ========  ===========================================================  ===========================================================  ==================================
ID     Severity  Failing case                                                 Fix or reason for none                                       Test or run
=====  ========  ===========================================================  ===========================================================  ==================================
X1     medium    A 720x480 entry (P 4237, W 306 and T 35 at 7.50 ns, so       Keep the rule of release 1.3 for every entry with a width    Model tests, window to line 524 in
                 widths 271 to 341) with ``v_start`` 45 and ``v_height`` 480  set: the window ends before the frame's last line, so a      ``test_x1_rule_broken_published``
                 may now end at line 524. The source changes to 1024x768 at   change in that line leaves no new-mode pixel in a frame.     and to line 523 in
                 60 Hz (65 MHz, hsync 136 pixels or 279 cycles, both syncs    The wait can stay, but it closes a change in the last line   ``test_x1_window_to_line_523``.
                 active low as in 720x480) at pixel 780 of line 524, and its  only toward a mode whose width lies outside the window, and  The ``same_rate`` case with this
                 hsync and vsync edges come together where the next 720x480   sections 4.3 and 4.4 should say so. An entry with ``W + T``  switch is not written.
                 line would start, 31.78 us after the edge of line 524        of 4095 or more, which is not held, lost the rule as well.
                 (within the period window of 20 cycles). Line count,
                 polarities, the period at that edge and the new pulse's
                 width all match, so the frame, with 62 new-mode pixels in
                 line 524, is published about 2.2 us after the vsync edge.
                 The loss comes only at the next hsync edge, 20.68 us later
                 (period 2757), and an output frame start in between shows
                 the frame. Section 4.4 says that it is aborted. At 7.22 ns
                 the width is 290 against 282 to 354.
X2     low       ``v_start`` 0 is allowed (only ``h_start`` 0 on line 0 is    Specification rule (section 4.3): an entry with a width set  Model tests, with the words
                 not captured). A 1680x1050 reduced-blanking entry at 60 Hz   starts its window at line 1 or later. The hold then keeps    counted from the window timing,
                 (119 MHz, 1840 x 1080, hsync 32 pixels, P 2062, W 36, T 18   the next frame's first word waiting only when the backlog    because the model has no FIFO:
                 at 7.50 ns) with ``v_start`` 0, ``v_height`` 1080,           outlasts the hsync pulse of line ``v_start``, which needs a  ``test_x2_line_0_exceeds_fifo``,
                 ``h_start`` 112 and ``h_width`` 1680 ends at the last line,  write stall of more than one line. Section 2.3 of the        ``test_x2_line_1_within_fifo``.
                 0.41 us before the vsync edge. A write stall of about 1 us   specification claims this for windows from line 1 on but     The bench run with a write stall
                 that ends 0.5 us after the edge leaves about 60 words ahead  states no rule.                                              is not written.
                 of the close word, which reaches the read end about 1 us
                 after the edge, after the 0.27 us pulse has ended. It then
                 waits for the pulse of line 1 (15.7 us). Line 0, 840 words
                 from 0.94 us on, fills the 256-word FIFO in 4.3 us, so the
                 next frame overflows and is aborted. Release 1.3 read the
                 close word at about 1 us and drained line 0.
X3     low       The wait is about W after the vsync edge, or a line more     None needed in the design: the extra repeat and skip follow  Model tests of the slot manager
                 behind a backlog, so publication moves by up to a line,      a backlog at the close word, which needs a window at or      at these times, release 1.4 in
                 more than the output frame start drifts per source frame. A  near the last line, and cost one source frame. Section 2.3   ``test_x3_two_repeats_one_skip``
                 640x480 source (59.94 Hz) feeds the 7.50 ns raster (60.006   of the specification should state them, and also that a      and release 1.3 in
                 Hz), whose frame start comes 18.3 us earlier against the     start inside the wait takes an older N that is still         ``test_x3_release_1_3_one_repeat``
                 vsync edge in each frame. With the W2 entry (window to line  untaken rather than repeating R. With the rule of X1 the
                 524), a write stall until 4 us after the vsync edge of       backlog needs a write stall of more than one line.
                 frame k, and the next output frame start 30 us after that
                 edge, frame k is published at about 35.7 us and that start
                 repeats. Frame k+1 is published 7.8 us before the following
                 start and taken, so frame k is skipped, and the regular
                 repeat follows at the start after. Release 1.3 with the
                 same stall takes frame k there. Section 2.3 of the
                 specification says that a frame reaches the output at the
                 same start as in release 1.3 or one later and that the
                 rates of repeats and skips do not change.
=====  ========  ===========================================================  ===========================================================  ==================================

The fixes of X1 and X2 were taken into section 4.3 of the interface
specification (the last-line rule kept, windows from line 1 on), and the
wording of X3 into section 2.3 of the specification. The design was not
changed for them. The model tests of X1 compute the hsync edges of the
switch in the tests themselves, because the model starts a new mode's
line where the old one starts, and X2's overflow is counted in the test
from the window's words, because the model holds no FIFO.

Two weaknesses were found while the bench was written and are left as
they are. A width measured in the cycle before the close word reaches
the head of the write path still confirms it, which would need a pulse
that started about ``W`` cycles before the vsync edge. After a core reset
the first two active hsync edges start no width, where section 4.3 says
one (release 1.3 behaves alike).

The review found no fault in the cases below.

- A steady 640x480 source at 7.50 ns is published about 520 core cycles
  (3.9 us) after the vsync edge instead of about 9. At 7.22 ns ``W`` is
  528 and ``T`` is 36.
- A change at an early or middle pixel of the window's last line toward a
  mode whose width lies outside the window, such as 640x480 and 720x480
  in either direction, is a loss before publication wherever the window
  ends. A change after the window's last pixel leaves a frame of old-mode
  lines, whether it is published or aborted.
- A change in line 0 that cuts the confirming pulse is a loss and aborts a
  whole frame, and a merged pulse inside the window publishes it. Either
  frame holds old-mode lines only. A change in the vertical blanking acts
  as in release 1.3.
- The confirmation and the loss read the same ``outside_window`` register,
  so a width at the window's edge either confirms the frame or is a loss.
- The phase step at each frame end falls inside the confirming pulse, and
  its error stays under ``3P/D + 1`` (17 cycles for 640x480 at divider
  800), within ``T``. No close word is written while capture is disabled
  for relock.
- A capture reset during the wait drops the close word with its frame,
  which is aborted although whole, as section 4.3 states. A stopped hsync
  aborts the waiting frame within 0.5 ms.

As the slot-protocol document describes them, the models cover the hold
only as a close word that arrives later, and ``width_confirmed`` is not in
them, so the testbench should include a capture reset that the core sees
between the confirming width and the take. One figure is wrong without a
fault. Section 2.4 of the specification gives 30 us as the shortest hsync
that is not held. That holds at 7.50 ns, but at 7.22 ns a 15.7 kHz entry
(``T`` of 70) is not held from ``W`` of 4025 cycles, or 29.1 us.


6 Review of the fast grade
==========================

Release 1.5 adds a third revision, the fast grade, which drives the
CEA-861 1080p60 raster at 6.734 ns as a new layout of release 1.4's
netlist (section 12 of the specification). Its plan was worked through by
the same method, against the requirements, the specification, the
interface specification and the integration notes. The cases were the
CEA-861 raster and the testbench workload at 6.734 ns, hold at the fast
corner after the setup repair, scan shift, the crossings at the new clock
ratio, a FIFO backlog and a mode change while the core drains it, and the
budgets of setup, IR drop, power and the clock tree. The fast grade's
layout was read in its final DEF and netlist, in the reports of its
routed round (``build/frc_fast/13_repair.*``), in the clock check's sink
report, in the sign-off command's timing groups on it (``signoff run
signoff/frc_fast.toml --only timing``) and in its power and ir groups.
For this review the bench group of the same configuration was run, the
workload was run in the simulator at ``+period_ns=6.734``, and the scan
chains and the floorplan of the final netlist and DEF were checked by the
project's scripts. The RTL was not reviewed. Section numbers are those of
the specification unless another document is named. The faults found are
listed below.

=====  ========  ===========================================================  ===========================================================  ======================================
ID     Severity  Failing case                                                 Fix or reason for none                                       Test or run
=====  ========  ===========================================================  ===========================================================  ======================================
F1     medium    The functional constraints fix every crossing bound at 7.22  The functional constraints bound every crossing by the core  ``make check-crossing-bounds`` (fails
                 ns, and the fast grade reads them at 6.734 ns. The Gray      period in force (``crossing_bound`` set from                 at 6.734 ns with 4 bounds over, passes
                 read pointer steps on consecutive core edges while the       ``core_period``), so the hand-off constraints of each        at 7.50 and 7.22 ns and in shift),
                 frame buffer drains a backlog, so two steps can now cross    revision follow. The shift constraints can keep 7.22 ns,     ``make check-crossing-bounds-case``.
                 in the wrong order. With 7.10 ns on bit 0 and 0.30 ns on     under their 40 ns periods. The integration notes and         The sign-off timing run reads bounds
                 bit 1, the steps to entries 1 and 2 (Gray 001 and 011)       section 12 state the bound. The layout needs no change,      of 7.220 ns and a worst path delay
                 arrive reversed, the capture side samples 010 (entry 3)      because its worst crossing, a static window register into    slack of +0.786 ns
                 while the read pointer is at 2, and a nearly full FIFO       the capture writer, keeps +0.300 ns at 6.734 ns, and the
                 overwrites entry 2 before it is read. This is R7 at the new  pointer bits take at most 0.83 ns with the setup time.
                 period. The integration notes (section 3) still call 7.22
                 ns shorter than either source period.
F2     medium    Section 12 does not say at which period the testbench        Section 12 adds the fast grade's verification: the runs      ``signoff run signoff/frc_fast.toml
                 judges the fast grade. The bench group of                    judged at 6.734 ns (at least the workload, for throughput    --only bench`` (16 items passed at
                 ``signoff/frc_fast.toml`` runs at the 7.50 ns of             and activity), how sign-off applies that period to the       7.50 ns), the workload at
                 ``design.json`` ("period_ns is 7.5; the runs applied 7.5     bench, where the mode-table values at 6.734 ns come from     ``+period_ns=6.734`` in the simulator
                 ns"), so the fast grade's throughput figures are those of    while the case files hold only 7.50 and 7.22 ns values, and  (the case error four times and one
                 the base period. Its power and ir groups run the workload    the pending rows until then. The table of section 12.4 adds  period error), the power and ir groups
                 at 6.734 ns, where the testbench rejects the case file's     throughput, power and IR drop.                               on the fast grade's layout (ERROR)
                 hsync period, listed for 7.22 ns (1,847 against 1,980), and
                 both groups stop with ERROR. The fast grade therefore
                 cannot reach SIGNOFF PASS, and its power and IR drop are
                 not measured.
F3     low       Section 12.3 derives the clock targets as 5% of skew and 3%  The derivation counts the derate on both clock paths, net    Sign-off timing run (worst setup
                 of uncertainty, 8% of the cycle, with the late clock's       of the shared trunk, and states about 10%. The targets can   path), ``make check-clocks-fast``
                 share of the 5% derate under 0.1 ns. At the 2.020 ns         stay. The fast grade's tree meets them, 1.705 to 1.996 ns    (sink report)
                 insertion target that share is 0.101 ns, and the capture     with 0.291 ns of skew at the slow corner.
                 clock's early derate adds as much, less the pessimism
                 removed on the shared trunk. On the fast grade's worst
                 setup path (capture FIFO read) the derate costs 0.108 ns
                 beyond the skew (launch clock 1.935 ns late, capture clock
                 1.669 ns early, 0.072 ns removed). At the insertion target
                 it costs 0.13 to 0.17 ns, by how much trunk the two clocks
                 share, so the tree, its derate and the uncertainty take
                 about 10% of the cycle.
F4     low       Section 12 says that the raster's register values are given  The integration notes give the fast grade's raster           Model tests
                 in the integration notes, which give only the base raster    (``OUT_H_TOTAL`` 2200, ``OUT_H_ACTIVE`` 1920,                ``test_vga_and_sd_480_line_figures``
                 and the v1 raster. The interface specification gives         ``OUT_H_SYNC_START`` 2008, ``OUT_H_SYNC_END`` 2052,          and ``test_x1_rule_broken_published``
                 ``core_clk`` as 7.50 or 7.22 ns, and the integration notes'  ``OUT_V_TOTAL`` 1125, ``OUT_V_ACTIVE`` 1080,                 at 6,734 ps
                 clock, port budget, crossing and hand-off tables have no     ``OUT_V_SYNC_START`` 1084, ``OUT_V_SYNC_END`` 1089,
                 fast grade. A chip team finds no ``OUT_*`` or                ``OUT_POLARITY`` 0x3) and a 6.734 ns column in each of
                 ``MODE_HPERIOD`` value for 6.734 ns.                         those tables. Mode-table values scale with the period, for
                                                                              example 640x480 with ``P`` 4719 and ``W`` 566, and 720x480
                                                                              with ``P`` 4719 and ``W`` 341, both with ``T`` of 38.
=====  ========  ===========================================================  ===========================================================  ======================================

The fixes were taken into the plan and the build after this review.
F1: the functional constraints bound every crossing by the core period
in force, at most 7.22 ns, and ``make check-crossing-bounds`` passes at
the three periods and in shift (in CI with its case). F2: section 12.5
of the specification gives the fast grade's verification; the power step
and ``make bench-fast`` run the workload at 6.734 ns on the case
``workload_fast``, which lists the hsync period at 6.734 ns, and the
sign-off power and IR groups pass on it. F3: section 12.3 counts the
derate on both clock paths. F4: the integration notes give the fast
grade's raster, budgets, clocks and mode-table values.

The workload at 6.734 ns reports two errors: the case file's hsync period
for 7.22 ns, and ``MEAS_HSYNC_PERIOD`` reading 1,978 where the testbench
expects 1,979 to 1,982. The review judged only whether the specifications
define these values. The first is defined. Section 4.3 of the interface
specification has each revision's table hold its own periods, and the
workload's line of 1,100 capture cycles (13,332 ns) is 1,980 core cycles
at 6.734 ns, rounded to the nearest. The second is not defined exactly.
Section 4.3 of the interface specification counts core cycles between
active edges of one synchronized hsync, but states neither which line's
period the register shows at a read nor the spread of a reading. A steady
line of 1,979.8 cycles reads 1,979 or 1,980, and a line that holds a
phase step, which moves one capture edge by less than a pixel (6.06 ns),
reads 1,978 to 1,981, so whether 1,978 is allowed depends on the line
that was read.

The review found no fault in the cases below.

- The raster. A line is 2,200 cycles (14.815 us) and a frame 2,475,000
  cycles (16.667 ms, 60.000 Hz). The hsync pulse lasts 44 cycles from
  pixel 2008 and the vsync pulse covers lines 1084 to 1088, both active
  high. The blanking of 280 pixels and 45 lines lies above the 64 and 8
  that section 4.7 of the interface specification requires, and
  ``output_line_start`` comes 280 cycles ahead of a line's first request.
- The read path. Two new source lines per output line are 1,536 beats in
  2,200 cycles, 70% of the read channel (77% at 7.50 ns). In time this is
  829 MB/s against 819 MB/s at 7.50 ns, so the DRAM sees almost the same
  demand. The testbench's memory returns a beat in 95% of the cycles,
  1,129 MB/s at 6.734 ns, of which the demand takes 73%. Capture writes
  take 42% of the write channel, and the line-buffer macros are busy in
  81% of the worst line's cycles (90% at 7.50 ns).
- The workload at 6.734 ns, apart from the two errors above, gives
  1.000000 pixels per cycle, no dropped sample, 3 frames published, 1
  repeated and no underrun. The backlog peaks at 238 of 256 FIFO words
  after a write stall of 408 cycles (2.75 us), about the time of the 369
  cycles that the bench group reads at 7.50 ns, because the testbench
  sets the stall in capture words. The final netlist gives the same
  figures in the power group's run (238 words after 410 cycles).
- Hold at the fast corner. The route stage's setup repair resized 467
  cells (402 up), and its hold repair then padded 411 endpoints to +0.100
  ns on global routes. On the extracted routed wires hold read +0.04 ns
  at a line-buffer data input. The routed round turned three delay cells
  into buffers, added 179 setup buffers without resizing and one hold
  buffer, and left +0.05 ns. Sign-off reads +0.071 ns at the fast corner
  (capture writer into a FIFO macro) and +0.227 ns at the slow corner,
  against the 0.030 ns that the release needs.
- Scan shift at 40 ns. Setup in shift is +0.786 ns on the crossing bound
  and at least +19.58 ns on every other path, and hold is +0.071 ns. The
  seven ``core_clk`` chains hold 1,126 or 1,127 flops and the ``cap_clk``
  chain 689, and no chain ends on a synchronizer's first stage.
- The other crossings at the ratio of 1.80. The Gray write pointer steps
  every 12.12 ns, longer than its bound. The measurement bus is loaded at
  least three core cycles (20.2 ns) after the synchronized toggle, after
  its bound has passed, and holds for a frame. The bit synchronizers
  carry single bits, and the window registers are static while capture
  runs.
- A backlog and a mode change. The core reads at most one word per cycle,
  1.8 words per capture cycle, so a backlog drains faster than at 7.50
  ns. On a loss the read side clears from its reset synchronizer at once
  and the write side 2 to 4 capture cycles later, and the frame is
  aborted. When capture is enabled again the read side leaves reset after
  two core cycles (13.5 ns) and the write side at least four capture
  cycles later, so the write side never runs ahead of a cleared read
  side. The close word's wait is ``W`` core cycles, the same time as at
  the other periods.
- Setup. Sign-off reads +0.446 ns at the slow corner (capture FIFO read),
  +1.440 ns typical and +1.972 ns fast. The routed round reads +0.34 ns
  with the kit's cells (a vertical filter product), 0.24 ns over the 0.10
  ns that the release needs on the views.
- IR drop and power. Scaled by frequency from the raised revision (0.76
  mV and 21.33 mW at 7.22 ns), the fast grade draws about 22.9 mW with a
  drop of about 0.81 mV (0.07% of the supply), far inside 3%. Neither is
  measured (F2).
- The clock targets' figures. 5% and 30% of 6.734 ns are 0.337 and 2.020
  ns, r40 misses them by 15 and 62 ps, and r37 misses the insertion
  target by 27 ps. The fast grade meets them with 0.291 ns of skew and
  1.996 ns of insertion at the slow corner (0.176 and 0.960 ns at the
  fast corner). The floorplan check reads 54.6% utilization.

Three figures of the specification were not carried to 6.734 ns, without
a fault. The SRAM read path (5.67 ns with the derate) leaves about 0.5 ns
for the wire and the macro's clock, where section 5.3 gives about 1.0 ns
at 7.22 ns, and it is the fast grade's worst sign-off path. The shortest
hsync that is not held (section 2.4) is 27.6 us, and a 15.7 kHz entry
(``T`` of 75) is not held from ``W`` of 4020 cycles, or 27.1 us. The
bandwidth table of section 2.2 is given at 7.50 ns only.

Some cases were not checked. The fast grade's hand-off views were not
built, so setup and hold on them rest on the routed round's own timing
with the kit's cells, before the spares were placed. Power and IR drop
were not measured (F2). The position of the vsync edges within the line
was not compared with CEA-861. The interface specification changes vsync
at h = 0, 192 cycles after the hsync leading edge of the line before.
Synchronizer failure rates at 148.5 MHz were not computed. The scan shift
simulation, gate-level runs other than the power group's, equivalence,
the crossing structure, DRC, LVS and antenna checks were not run on the
fast grade.
