.. ==========================================================================
.. cea861_1_5.rst  CEA-861 1080p60 raster simulation at 6.734 ns
.. ==========================================================================

CEA-861 1080p60 raster at 6.734 ns
==================================

1 Run
-----

Release 1.5 adds a fast grade that drives the CEA-861 1080p60 raster
(2200 x 1125) at 148.5 MHz. The raster check drives the release 1.4 RTL of
``rtl/`` with ``core_clk`` at 6.734 ns and ``cap_clk`` at 12.12 ns, and
holds the video port to the reference model's figures of that raster
(``tests/cases/cea861/raster.txt``, written by ``model/make_raster.py``).
It was run at commit 7fa47cd with::

    make cea861-check          # scripts/cea861_check.sh run
    make cea861-check-case     # the hsync end one pixel late

The testbench top ``tb/frc_cea861_check.sv`` instantiates the block with
the locked bench's configuration master, PLL model, ADC source, memory
model and video monitor. The source runs the workload case's mode, 2048 x
16 active pixels in 2200 x 23, at 165 Msample/s, and the frames are
upscaled to 1920 x 1080. The coefficient tables and the background are
loaded under a bring-up raster with the model's lines and 10-line frames,
because a vertical coefficient word waits for vertical blanking. The
vertical registers change to the CEA-861 values within line 0 of the frame
at which the monitor locks, so that frame runs on as the first whole
CEA-861 frame, and capture is enabled after that. The first whole frame
shows the background, and the next two show captured frames.

Every line from the bring-up on is held to the model's hsync edges, line
period and active width, and every whole frame to its period, active
lines and pixels, vsync lines and pulse levels. The monitor compares
every cycle's syncs and ``vid_de`` with the model's registers, and every
pixel of the two checked frames with the testbench's scaler reference. A
stall is a cycle of the active window without the scaler's pixel.
``COUNT_UNDERRUN`` and ``COUNT_OVERFLOW`` are cleared in the blanking
before the first checked frame and read after the second.

2 Figures
---------

The check passed. The figures of each whole frame are listed below, next
to the model's.

=====================  ============  ============  ============  ============
Figure                 Model         Frame 1       Frame 2       Frame 3
=====================  ============  ============  ============  ============
Shown                                background    captured      captured
Frame period (cycles)  2,475,000     2,475,000     2,475,000     2,475,000
Active lines           1,080         1,080         1,080         1,080
Active pixels          2,073,600     2,073,600     2,073,600     2,073,600
hsync, pixels          2008 to 2052  2008 to 2052  2008 to 2052  2008 to 2052
vsync, lines           1084 to 1089  1084 to 1089  1084 to 1089  1084 to 1089
Sync polarity          both high     both high     both high     both high
=====================  ============  ============  ============  ============

Over frames 2 and 3 the figures below were read.

=======================================  ======================
Figure                                   Value
=======================================  ======================
Frames checked with a captured frame     2
Pixels equal to the scaler reference     4,147,200 of 4,147,200
Output pixels per cycle                  1.000000
Stalls in active video                   0
``COUNT_UNDERRUN``, ``COUNT_OVERFLOW``   0, 0
=======================================  ======================

The log's own lines::

    [148654.0 ns] video monitor locked to the output raster
    [148836.0 ns] raster switched 27 cycles after the monitor locked
    [149517.0 ns] capture enabled
    [16830154.0 ns] output frame 1: 2475000 cycles, 1080 active lines, 2073600 active pixels, hsync 2008 to 2052, vsync lines 1084 to 1089
    [50193154.0 ns] output frame 3: 2475000 cycles, 1080 active lines, 2073600 active pixels, hsync 2008 to 2052, vsync lines 1084 to 1089
    FIGURE cea861_stalls_in_active_video 0
    CEA861 PASS

3 Bad case
----------

``tests/cases/cea861/hsync_end_one_late.txt`` programs ``OUT_H_SYNC_END``
as 2053 in place of the model's 2052. The monitor and the check both
rejected it in line 0 of the first whole frame, and the run stopped with
status 1, which the case target takes as the rejection it needs::

    [162485.0 ns] ERROR: video timing at h 2052 v 0: de 0 hsync 1 vsync 0, expected 0 0 0
    [162491.0 ns] ERROR: hsync goes inactive (low) at pixel 2053 of the line, the model's raster ends it at 2052
    CEA861 FAIL (raster fault, run stopped)
    cea861_check: raster of hsync_end_one_late.txt rejected, as it must be

4 Wall time
-----------

The check simulates 50.2 ms, about 7.45 million core cycles, and took
300 s of wall time in the simulator on 4 threads (5 min 2 s for the make
target). That is over the 3 minutes that CI aims at, so CI runs only the
bad case, which took 3 s. Three whole frames are the least with the
locked monitor. It locks at a frame start and learns the frame that the
reader shows only from a read that it sees while locked, so the first
frame that it can judge pixel by pixel is the one after its first locked
frame.

A first version of the check loaded the tables under the CEA-861 raster.
The vertical words then waited for the first vertical blanking, 16 ms
after reset, and a captured frame was already published when the monitor
locked. The monitor had no take time for that frame and rejected it
(``output frame shows source frame -1, published after the frame
start``), and the two checked frames came only after four frames in all.
The bring-up raster removed both.

=================================  ===================  ===================
Figure                             First version         Final
=================================  ===================  ===================
Tables loaded                      16.03 ms             0.047 ms
Monitor locked                     16.68 ms             0.149 ms
Simulated time                     66.7 ms              50.2 ms
Wall time                          423 s                300 s
Verdict                            FAIL (1 error)       PASS
=================================  ===================  ===================

Runs of 3 ms with parts left out show where the time goes: 15.6 s with
everything, 9.6 s without the source, 12.9 s without the monitor and
8.9 s with neither. The simulator ran at the same speed on 1, 2 and 4
threads, so the block and its clocks alone need about 3 s per ms, and two
frames alone would take about 100 s.

5 Not checked
-------------

- The run is an RTL simulation. The fast grade's timing at 6.734 ns is
  not part of it.
- The figures count from the first active pixel of a frame, so the port
  latency of the raster generator is not measured here.
- Pixels are compared with the testbench's scaler reference, which the
  config run holds to the model's expected frames. The model's own scaler
  was not run at 1920 x 1080.
- No bad case makes a stall, so the stall count has not been seen to fail.
  A substituted pixel fails the monitor's pixel comparison.
- The memory model's longest write stall, which the workload run applies,
  is not applied here, and only seed 1 was run.
