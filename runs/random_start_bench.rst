.. ==========================================================================
.. random_start_bench.rst  Bench runs from random initial values
.. ==========================================================================

Bench runs from random initial values
=====================================

1 Cause
-------

Every RTL assertion is written ``disable iff (!reset_n)`` on the block's
own synchronized reset. From random initial values that reset can read as
released before any reset has acted, so the assertions judge random state.
With ``+verilator+rand+reset+2`` every one of the twelve runs stopped at
the first clock edges, before the testbench had applied a reset::

    [6.0 ns] %Error: capture_fifo.sv:267: Assertion failed in frc_tb.dut.u_capture_fifo.write_gray_step: 'assert' failed.
    [4.0 ns] %Error: vertical_scaler_line_port.sv:103: Assertion failed in frc_tb.dut.u_vertical_scaler.u_line_port_2_red.held_beat_written_alone: 'assert' failed.

The first line is from a local build of the testbench before the change
(seed 11), the second from the present testbench with the hold-off below
removed, built by the sign-off bench group (seed lantern).

2 Fix
-----

The testbench holds concurrent assertions off from time zero with
``$assertcontrol(4, 1, 7, 0, dut)`` and arms them with
``$assertcontrol(3, 1, 7, 0, dut)`` four ``cap_clk`` edges after it
releases the core reset. By then both sides of the capture FIFO have taken
their resets, also in the runs that never pulse ``cap_rst_n``, because the
core reset clears ``capture_enable``. Immediate assertions, such as the
parameter checks of the horizontal scaler, stay on. A run that never arms
the assertions fails.

Verilator, as the sign-off bench builds it, honours the control, with two
limits. It takes the control and assertion types only as literals, and it
applies the control to every instance whatever scope is given, which is
harmless here because the testbench has no concurrent assertions of its
own. With no source the PLL model now runs free at 20 ns instead of
100 us, so that the capture reset of the config run acts on a running
clock, as section 2.1 of the FRC block interface requires.

3 Runs
------

``scripts/bench_random_start.sh SEED`` runs the sign-off bench group,
which builds the bench, and repeats each run's command with
``+verilator+rand+reset+2`` and the named seed in place of the fixed one.
``scripts/bench_random_start.sh case PATCH SEED`` does the same on a
patched copy of the tracked files. The table below gives the passes at
commit 282bf68.

================================  =======  ======  ======  ==============================================
Pass                              Seed     Passed  Failed  Assertions fired
================================  =======  ======  ======  ==============================================
Random start                      lantern  11      1       none
Random start                      harbor   11      1       none
Planted fault, random start       lantern  9       3       ``write_not_full`` in errors and irregular
Hold-off removed, random start    lantern  0       12      at 4 ns in every run
================================  =======  ======  ======  ==============================================

The seeds are 5113 (lantern) and 20477 (harbor). The assertions were
armed at 352 to 673 ns of each run::

    [355.0 ns] RTL assertions armed
    random_start: 11 passed, 1 failed

The one failure of each random start is ``same_rate``, with the four
publication errors of design review R12 that it also shows from zero
initial values, and no other error. From zero initial values the
sign-off bench group gives 15 of 16 items, with the hold-off and without
it.

4 Planted fault
---------------

``tests/cases/random_start/push_when_full.patch`` lets the capture writer
push a word into a full FIFO. After arming, the errors and irregular
runs, which overflow the FIFO on purpose, stop on the rule, and
``same_rate`` fails as it does without the patch::

    [355.0 ns] RTL assertions armed
    [296909.0 ns] %Error: capture_fifo.sv:257: Assertion failed in frc_tb.dut.u_capture_fifo.write_not_full: 'assert' failed.

The patch was applied to a copy only, and ``rtl/`` is unchanged.

5 Not run
---------

Coverage, mutants and the gate-level runs were not repeated after the
change, and only two seeds were run. Mutants and the gate-level runs need
every run to pass, so they will fail on ``same_rate`` until publication
waits for the frame's measurement. The hold-off removal was a one-off
patch of the testbench and is not kept. Assertions of the capture
domain are armed on the same edge as those of the core domain, so in a
run where ``cap_clk`` idles at 100 us (a divider below 64) the arming
waits for four such edges.
