.. ==========================================================================
.. mutants_r30.rst  Testbench answers to the mutant survivors of r30
.. ==========================================================================

Mutant survivors of r30
=======================

1 Run
-----

The mutant check of the r30 sign-off drew 30 mutants over all modules and 20
in control logic. The testbench caught 27 and 15 of them (bars 26 and 14),
and eight survived. Each survivor was read against the RTL and the
specification, and was given either a check inside an existing run or an
argument that no specified behaviour at the ports can tell it from the
design. The RTL is unchanged, the bench keeps its twelve runs, and no
existing check was changed.

The results come from ``signoff run signoff/frc.toml --only
lock,design,bench,mutants`` on 4 threads, once before the change, once after
the two new checks and once more with ``coverage`` at the end. Between those
runs the check's own mutated netlist was built with the new testbench, and
every survivor was run through all twelve runs with the seed and start that
the check uses.

2 How mutants are simulated
---------------------------

The check simulates a mutated netlist in which a plusarg selects the mutant.
A lost reset holds the reset input of the flop inactive (the reset term is
ORed with the mutant's select), and the flop is clocked as before. The
mutant runs are built with ``--x-initial unique`` and started with
``+verilator+rand+reset+1``, so a register that is never reset starts at all
ones, neither random nor zero. The unmutated netlist is also run from that
start (the ``.again`` logs of each run), while the plain bench runs start
from zeros and the check's equivalence proof starts from zeros as well. The
bench holds both resets high from time zero to its first reset, so the
design and a mutant start from the same state. A lost reset can then only
show while a reset is held, or after it until the register is next loaded.

3 Tests added
-------------

Survivor 2 marks a line buffer's error span from group 0 instead of from its
first bad group, in line buffer 0 only. Lines are numbered from one above
the frame and line n sits in buffer n mod 4, so buffer 0 holds source lines
3, 7 and so on. The bad beats of the errors run were all in source line 5,
in buffer 2. The run now ends with ``check_error_span``, in which the memory
model answers one beat of burst 2 in each of source lines 2 to 5 with
SLVERR. That puts one bad group (group 10) into each of the four buffers.
The interface document (section 5.3) makes the span exact for one run of bad
beats, so the video monitor's existing rule applies: a background pixel
whose taps lie more than three groups from a marked group fails the run.
Under the mutant the left part of every output line that uses source line 3
turns to background::

    ERROR: pixel (0, 0) of source frame 1 is background, but no tap lies near the read error in columns 80 to 87

Survivor 92 loads the raster's output line number in every cycle except the
one at ``h = OUT_H_ACTIVE``. The vertical scaler reads the number only at a
line start, and only whether it is zero (``vertical_scaler.sv`` line 106).
Under the mutant it holds the value of the cycle before, which differs only
when the line start falls in the second cycle of a line, that is with
``OUT_H_ACTIVE`` of 1, or when a write of ``OUT_V_TOTAL`` lands in that one
cycle. The irregular run now ends with ``check_single_pixel_lines``. It
writes ``OUT_H_ACTIVE`` = 1 in vertical blanking, which the interface
document allows (section 4.7) and which keeps the steps of the match in use
(section 4.4), and checks two output frames of one pixel per line against
the scaler reference. Under the mutant, output line 1 repeats the source
position of line 0 and every later line is one line behind::

    ERROR: pixel (0, 1) of source frame 0 (case offsets_short) is 000000, expected 33ffff
    ERROR: pixel (0, 2) of source frame 0 (case offsets_short) is 33ffff, expected 000000

Each addition lengthens its run by about 12,500 core cycles: errors from
54,511 to 66,991 cycles and irregular from 166,828 to 179,311, about 0.3 s
of bench time in all.

4 Survivors without a test
--------------------------

The other six survivors change no output in any of the twelve runs. A copy
of the RTL with each of them built in (for survivor 16, in all twelve line
ports) drove the same value on every core_clk output in every cycle of every
run as the unchanged RTL, from the all-ones start. Each would also need a
situation that the specification excludes or does not fix to the cycle, as
argued below.

Survivor 16, ``pending`` of blue line port 0 never reset
(``vertical_scaler_line_port.sv`` line 57). The flop is loaded in every
cycle with ``read_strobe & write_strobe``. Both are zero while the core
reset is asserted, because ``read_strobe`` is a register reset to 0
(``vertical_scaler_read.sv`` line 91) and ``write_strobe`` decodes
``beat_valid``, a register of the frame buffer's reader reset to 0
(``frame_buffer_reader.sv`` line 171). The readers of ``pending``
(``memory_enable``, ``memory_write_enable`` and ``use_held``, lines 53 to
56) are held in the same reset. The internal core reset is held for at least
two core_clk edges, those of its synchronizer after ``core_rst_n`` rises, so
the first edge in reset loads 0, the reset value, whatever the flop held
when the reset asserted, and no reader sees another value.

Survivor 98, ``frame_valid`` of the horizontal scaler never reset
(``horizontal_scaler.sv`` line 70). It is loaded in every cycle from
``read_frame_valid``, which the slot manager resets to 0
(``frame_buffer_slots.sv`` line 88). Its readers ``line_live``,
``substitute_now`` and ``underrun_now`` (lines 131, 177 and 178) reach only
registers held in the same reset, so the first edge in reset loads its reset
value, as for survivor 16.

Survivor 105, ``read_group`` of the vertical scaler's read sequence never
reset (``vertical_scaler_read.sv`` line 54). Here the value held when the
reset asserted (the group of a line cut by a core reset) outlives the reset,
because the flop loads only at ``line_stop`` or ``read_go``. Every reader is
gated by ``line_active``, which is reset to 0: ``line_read_done`` directly
(line 49), and the read address (line 102) and the fetch's group ready and
error flags (``vertical_scaler_fetch.sv`` lines 345 to 362) through
``read_go`` and the read data load that follows it. ``line_active`` rises
only at a ``line_stop``, on the edge that also loads ``read_group`` with 0
(lines 62 to 64), so no reader sees the stale value.

Survivor 99, ``line_open`` stuck at 1 in ``line_live``
(``horizontal_scaler.sv`` line 131). ``line_open`` is set at each line start
and cleared in the cycle after a request run. On an active line the next
line start falls in that very cycle and takes priority, so the flag is low
only after the last active line of a frame and during a request run that had
no line start. After the last line the mutant keeps ``line_live`` high, but
the shift count is zero from the cycle after the last tap snapshot, because
``preload_left`` stays at zero, and the column queue is full, so at most one
more sample entry moves before the next line start clears queue, pads and
preload. A request run without its line start comes only from a raster
change inside a line, or in the first output frame after reset, where
``frame_valid`` is low anyway. There ``window_ready`` still uses
``line_open``, so every pixel of the run is background and ``late`` is set
at the first snapshot, as in the design. What remains is one more sample
entry taken from the vertical scaler, which can let a read burst go out
earlier. The interface document leaves the timing of read bursts free, so no
specified check can see it.

Survivor 94, ``!divide_busy`` stuck at 1 in ``capture_start``
(``timing_controller.sv`` line 240). The serial divider starts in the cycle
after an entry is accepted and stays busy for 36 cycles
(``timing_controller_divider.sv`` lines 51 to 81). ``capture_start`` needs
``clean_frame``, which the accept clears (line 274) and only a frame event
in WAIT_LOCK sets (line 283), so two frame events must follow the accept. A
frame event is the mode match of one frame measurement and followed its
vsync edge by 135 to 143 ns in the runs. The term therefore matters only if
the two source frames after the accepted one end within 37 core cycles (278
ns) of it, each under about 18 core cycles long, and still match the entry
with steady lock. No video mode has frames that short. In the twelve runs
the capture start came 57.4 us or more after its accept.

Survivor 27, first stage of the FIFO write side's reset synchronizer stuck
at 1 (``reset_sync.sv`` line 15, instance
``u_capture_fifo.u_write_reset_sync``). The clear is unchanged, and the
release comes one cap_clk edge early, on the third cap_clk edge after
``capture_enable`` rises instead of the fourth. The capture writer starts a
frame only at a vsync edge (``capture.sv`` line 127), so the release matters
only if a vsync edge falls in that one cap_clk period. ``capture_enable``
rises only at a capture start, which is a frame event, and in the runs the
write side left reset 178 to 397 ns after the vsync edge that ended the
enabling frame, with the next vsync edge 28.6 us or more later. A vsync edge
in that period would end a frame of at most one line, which matches no entry
of more lines, so the controller takes it as a mode loss and disables
capture again. The specification gives the clear as two to four cap_clk
cycles but the release only as "capture starts at the next frame start", so
no specified behaviour at the ports separates the two.

5 Results
---------

The verdict of each survivor after the change is given below.

========  =======  ============================  =================================================
Survivor  Draw     Verdict                       Test or argument
========  =======  ============================  =================================================
2         all      caught (errors)               ``check_error_span``, one bad beat in each of
                                                 the four line buffers
16        all      survives, no output changes   section 4, reset value loaded in reset
27        all      survives, not specified       section 4, write side released one cap_clk
                                                 edge early
92        control  caught (irregular)            ``check_single_pixel_lines``, ``OUT_H_ACTIVE``
                                                 of 1
94        control  survives, not reachable       section 4, needs source frames under 18 core
                                                 cycles
98        control  survives, no output changes   section 4, reset value loaded in reset
99        control  survives, not specified       section 4, one more sample entry after the
                                                 last line
105       control  survives, no output changes   section 4, every reader gated by
                                                 ``line_active``
========  =======  ============================  =================================================

The figures of the r30 testbench, taken from the r30 sign-off, and those of
the final run (``--only lock,design,bench,coverage,mutants``) are compared
below. The bench time is the check's ``rtl_simulation_s``. Before the change
it comes from a bench run of the r30 testbench, which gave 25.5 s, and a
bench run of the new testbench right after it gave 22.4 s, so the spread
between runs on this shared machine is larger than the 0.3 s added.

========================  ======================  ======================
Figure                    r30 testbench           Final run
========================  ======================  ======================
Mutants, all              27 of 30 (bar 26)       28 of 30 (93.3%)
Mutants, control          15 of 20 (bar 14)       16 of 20 (80%)
Coverage, lines           99.6%                   99.57% (1,618 of 1,625)
Coverage, branches        98.7%                   98.68% (670 of 679)
Bench runs                12                      12
Bench time                25.5 s                  25.7 s
========================  ======================  ======================

The final run's report reads::

    PASS  coverage     3 of 3 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 636 s
    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

6 Not checked
-------------

The arguments of section 4 rest on reading the RTL and on comparing the
ports in the twelve runs with hand-built copies of the mutants. None of them
was proved, and the check's own proof did not settle them in its time. The
new checks ran on RTL only, and the gate-level runs of the bench were not
repeated. Only the default mutant draw was run.
