.. ==========================================================================
.. capture_check.rst  Capture measurement faults and their check
.. ==========================================================================

Capture measurement faults
==========================

1 Cause and fix
---------------

Two faults of the capture measurement were present in the RTL of commit
2ea7aec and are fixed at ee2bb48. The locked bench cannot gain a run, so
both are checked by the capture check top (section 9 of the
specification), run at commit ee2bb48 with the top added::

    make capture-check            # both cases on rtl/
    make capture-check-case       # each case on rtl/ with its fix reverted

A capture reset cuts the vsync run in progress. ``capture_sync_duty``
stored the cut run as a whole one at the first transition after the
reset, so a reset that ended less than one vsync width before the pulse
made the inactive run read shorter than the pulse. The measured vsync
polarity then turned, and the frame measurement and close word of the
first frame after the reset no longer matched the entry. The fix counts a
run as whole only from a transition, takes a level without a whole run as
saturated, and counts vsync edges only once both levels have one while
capture does not run.

``timing_controller_period`` cleared its count when the measured hsync
polarity changed. With hsync held at one level the next frame measurement
turns the polarity, so the period saturated 65,535 cycles after that
measurement instead of after the last active edge. The count now runs on
through the change.

2 Results
---------

The case ``capture_reset_near_vsync`` runs six steps, one reset each, and
``hsync_period_saturation`` one. Their outcome on both RTLs is listed
below.

==================================  ======================================  ========================================
Step                                2ea7aec (fix reverted)                  ee2bb48
==================================  ======================================  ========================================
vsync high, capture running         loss, ``MEAS_POLARITY`` 0x1, vsync      no loss, frame published and shown
                                    width 1, frame not published
vsync high, mode search             a 46-line frame measured                every measurement 24 lines, entry 0
vsync high, lock wait               loss                                    no loss, 4th frame after the pulse taken
vsync low, capture running          loss, ``MEAS_POLARITY`` 0x3, vsync      no loss, frame published and shown
                                    width 1, frame not published
vsync low, mode search              a 48-line frame measured                every measurement 24 lines, entry 1
vsync low, lock wait                loss                                    no loss, 4th frame after the pulse taken
Period 65,551 cycles after the      14                                      0xFFFF
last active hsync edge
Verdict (status of the run)         CAPTURE FAIL (1)                        CAPTURE PASS (0)
==================================  ======================================  ========================================

The lines below are from the reverted RTL::

    ERROR: capture reset 240 capture cycles before an active-high vsync pulse, capture running: pll_div went from 320 to 280 with lock 0, so the capture reset was taken as a mode loss
    ERROR: capture reset 240 capture cycles before an active-high vsync pulse, in the mode search: MEAS_LINES 46, MEAS_POLARITY 0x3 and vsync width 2 lines before the match, expected 24, 0x3 and 2
    ERROR: MEAS_HSYNC_PERIOD is not saturated 65551 cycles after the last active hsync edge: it reads 14, expected 65535

On ee2bb48 the period reads 0xFFFF from 65,539 cycles after the edge at
the ADC port, which the port register and the synchronizer delay by about
four cycles, so the read at 65,551 cycles has 12 cycles in hand. The
early read, 60,001 cycles after the edge, returns 14 on both RTLs.
``make capture-check`` took 18 to 23 s of wall time over three runs and
``make capture-check-case`` 29 to 30 s. The testbench's twelve runs pass on ee2bb48 in
the simulator (``make bench-sim``).

Survivor 16 of release 1.6's mutant draw
(``tests/cases/mutant_proof/hsync_run_whole_at_reset.patch``) marks the
hsync run that a capture reset cuts as whole at the first clock after
the reset, and both cases above pass it. The case
``capture_reset_near_hsync``, run at commit bed32c2, keeps capture
disabled with ``SAFE_DIVIDER`` at 320, releases the reset 4 capture cycles
before the hsync pulse of line 8 and closes a frame of no lines with six
vsync transitions after the pulse. The mutant stores the cut low run of 3
capture cycles as complete, and it is shorter than the pulse of 8. The
outcome of each case on both RTLs is listed below.

============================  ===============================  ===============================
Case                          Mutant 16                        e771dce
============================  ===============================  ===============================
``capture_reset_near_vsync``  CAPTURE PASS, fault missed       CAPTURE PASS
``hsync_period_saturation``   CAPTURE PASS, fault missed       CAPTURE PASS
``capture_reset_near_hsync``  ``MEAS_POLARITY`` 0x0,           ``MEAS_LINES`` 0,
                              CAPTURE FAIL (1)                 ``MEAS_POLARITY`` 0x1,
                                                               CAPTURE PASS (0)
============================  ===============================  ===============================

The mutant fails with this line::

    ERROR: capture reset 4 capture cycles before the hsync pulse of line 8, capture disabled: MEAS_POLARITY is 0x0, so the low run that the reset cut was taken as complete, expected hsync active high

With the gap changed by hand, a reset that ends 2 to 9 capture cycles
before the pulse fails the mutant and one at 1 or 10 cycles passes it, as
the run counts predict. The correct RTL passed at every gap tried (1, 2,
3, 5, 8, 9 and 10). With three cases side by side on one simulator thread
each (``CAPTURE_CHECK_JOBS=3 SIM_THREADS=1``), ``make capture-check``
took 13 to 16 s of wall time over three runs and ``make
capture-check-case`` 28 s, in which all three cases reject their patches.
The new case alone takes about 3 s.

3 Capture resets over the frame
-------------------------------

The case ``capture_reset_positions`` releases the capture reset at seven
points of the frame, with capture running, for each vsync polarity. The
points are counted in capture cycles from the leading edge of the vsync
pulse (2 lines of 160 cycles).

==========================================  ==============  ======================================
Point                                       Release         Reverted RTL (fix of ee2bb48 removed)
==========================================  ==============  ======================================
Middle of the window (line 12, pixel 104)   +1972           passes
3.5 lines before the pulse                  -560            passes
Just under one line before the pulse        -150            loss, ``MEAS_POLARITY`` turned,
                                                            vsync width 0, frame not published
4 cycles before the pulse                   -4              the same
Inside the pulse                            +240            passes
8 cycles after the pulse                    +328            passes
Low from 8 cycles before to 8 after         -8 to +328      passes
==========================================  ==============  ======================================

On ``rtl/`` every point passes for both polarities. The frame that the
first vsync edge after the reset opens reads 24 lines, the source's
polarities and a vsync width of 2 lines, ``pll_div`` is held, and the
frame is published and shown before the second source frame after it
starts. The frame that the reset cuts is allowed to be dropped, since a
padded burst of the cut frame is an abort. Only the two points that
release the reset less than one vsync width before the pulse can see the
reverted fault, as the run lengths predict, and both fail it for each
polarity::

    ERROR: capture reset released just under one line before the vsync pulse, vsync active high, capture running: pll_div went from 320 to 280 with lock 0, so the capture reset was taken as a mode loss

``make capture-check`` with the four cases took 13.6 s of wall time and
``make capture-check-case`` 25.3 s, and each case rejected its patch. The
new case takes about 12 s.

4 Not checked
-------------

The faults were not planted by the sign-off command, whose own-test
entries in ``signoff/frc.toml`` were only validated. The entry of
``capture_reset_near_hsync`` was tried by applying its patch to an
exported copy and running its command, which ended with status 1 from the
script and the line above. The capture check
top was not run in Verilator. The mode search and the lock wait are
reset at one point only (240 capture cycles before the pulse), no reset
is released one or two cycles before the pulse, where the synchronizer
decides whether the edge counts, and the source has one geometry and an
entry without an hsync width. In the mode
search the reverted RTL still matches the right entry, so only the
measurement registers show the fault there. The hsync case covers a
source with both syncs active high only, on the divider that fits the
source.
