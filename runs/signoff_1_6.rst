.. ==========================================================================
.. signoff_1_6.rst  Sign-off and release 1.6 of the three revisions
.. ==========================================================================

Sign-off and release 1.6
========================

1 Runs
------

Release 1.6 holds r41, its raised revision and the fast grade, each a new
layout of release 1.6's netlist (``release_1_6.rst``). The runs below are
listed in order. Every layout was built with 8 threads and one make at a
time in its folder.

- ``make signoff SIGNOFF_FLAGS=--record`` at commit 77435dc in the working
  build: SIGNOFF PASS on ``frc`` (31 checks), ``frc_raised`` (30) and
  ``frc_fast`` (30). The project checks then failed ``check-clocks``,
  ``check-clocks-raised`` and ``unit-cells``, and ``check-clocks-fast``
  read an insertion delay over its target (``release_1_6.rst`` section 2).
  The run was stopped there, and the layouts were built again after the
  clock fixes.
- ``signoff run NAME.toml --only slack,power,placement,routing --record``
  on each revision at commit 2329689 renewed the figures that the new
  layouts move. The fast grade's setup slack moved from +0.371 to
  +0.501 ns.
- ``make ci`` through ``.ci/run`` in a clean clone of 2329689 with an
  empty HOME passed in 16 min 43 s.
- ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
  a42357c, whose r41, raised and fast DEFs are byte for byte those of the
  working build (f08012a3..., b4e945f5..., 4b9affd4...): SIGNOFF PASS on
  ``frc_raised`` and ``frc_fast`` (31 checks each, record 23 of 23).
  ``frc`` failed its faults check on one entry::

      ERROR faults       9 of 10 items passed, 811 s
              error capture_reset_near_hsync: tests/cases/capture_check/capture_reset_near_hsync.patch must say in its first lines that it is a deliberate test bug

  The patch's first line was mended at ee2e6ad, which changes no built
  file, and ``signoff run signoff/frc.toml --release`` ran again in the
  same clone: SIGNOFF PASS, 32 checks, faults 10 of 10.

- ``make signoff SIGNOFF_FLAGS=--release`` ran again in full in a new clean clone of ee2e6ad, after the machine's build cache was lost. Its DEFs are byte for byte those above. It gave SIGNOFF PASS on ``frc`` (32 checks, faults 10 of 10), ``frc_raised`` (31) and ``frc_fast`` (31), each with record 23 of 23, and every project check of ``make signoff`` passed (floorplan, clocks, cells, unit cells, reset domains, scan, reset, loads, raised equivalence, lef-compare, fast-handoff-check, cea861-check, 46 min in all). ``make handoff-check``, ``raised-handoff-check``, ``handoff-check-case`` and the extra DRC were not run in it.

2 Figures
---------

Base r41 at 7.50 ns, from the last run: setup +1.044 / +1.995 / +2.396 ns (slow / typical / fast), hold +0.196 / +0.106 / +0.061 ns, shift setup +1.434 ns and hold +0.061 ns, power 20.22 mW, IR drop 0.08% (0.94 mV on VSS), coverage 99.6% of lines and 98.6% of branches, mutants 26 of 30 and 17 of 20 control. The raised revision and the fast grade read as in the README's table.

3 Mutants
---------

The mutant draw of release 1.6's RTL is a new one, and the bench catches
26 of 30 (86.7%, at least 85%) and 17 of 20 control mutants (85%, at
least 70%). Its survivors are listed below.

==========  ================================================================  ==============================
Survivor    Mutant                                                            Outcome
==========  ================================================================  ==============================
1           ``edge_error`` of the horizontal scaler never reset                 proved by ``make mutant-proof``
14          a line port's held-beat flag ``pending`` never reset              proof undecided after 1,500 s
16          the hsync run cut by a capture reset marked whole                 caught by ``capture_reset_near_hsync``
28          the capture FIFO's write reset synchronizer, first stage at 1     proof undecided after 1,559 s
95, 100,    control mutants of the timing controller, horizontal scaler and   as in release 1.5
106         vertical scaler read
==========  ================================================================  ==============================

Survivor 16 changes ``MEAS_POLARITY`` (the proof found ``cfg_rsp_data[0]``
different in 77 s), so it was given a test: the capture check's third
case. The sign-off command's mutant check runs only the locked bench, so
it still counts 16 as a survivor. Survivors 14 and 28 have no test in
the locked bench, and neither proof was decided. Each now fails a unit
testbench of its module (section 4.3), which the sign-off command's
mutant check does not run either.

4 Checks after the release run
------------------------------

The checks below were left out of the release run at ee2e6ad. They ran
in the working build at commit f7ea445, whose RTL, constraints and flow
are those of ee2e6ad. ``make final raised fast`` (8 threads, 1 min 37 s)
rebuilt the DEFs byte for byte (r41 f08012a3..., raised b4e945f5..., fast
4b9affd4...).

4.1 Hand-off views
~~~~~~~~~~~~~~~~~~

``make handoff-check``, ``raised-handoff-check`` and
``fast-handoff-check`` (4 threads) read every view back at each corner
and passed. Their worst slacks are listed below in ns.

=====================  ===========================  ===========================  ================
Revision               Setup, func, slow/typ/fast   Hold, slow/typ/fast          Shift setup, slow
=====================  ===========================  ===========================  ================
Base r41, 7.50 ns      +0.849 / +1.941 / +2.342     +0.187 / +0.098 / +0.051     +1.175
Raised, 7.22 ns        +0.569 / +1.815 / +2.216     +0.187 / +0.098 / +0.052     +1.175
Fast grade, 6.734 ns   +0.346 / +1.342 / +1.867     +0.183 / +0.132 / +0.059     +1.447
=====================  ===========================  ===========================  ================

Each Liberty view is written in a session that loads only its own
corner, so the fast view carries the fast clock to output. The views
read 0.155 to 0.195 ns under sign-off's setup at the slow corner (open item
O13).

``make handoff-check-case`` first stopped with status 2::

    check_handoff: could not run: CannotRun: tests/cases/handoff_check/frc_slow.spef/net_removed.sed changes nothing in frc_slow.spef

The planted SPEF fault named net ``_00104_``, which release 1.6's
netlist no longer has. The case now removes ``_00128_`` (the capture
FIFO's low macro output ``B_DOUT[0]`` to the flop ``memory_word[0]``), and
all 12 planted faults were rejected::

    FAIL slow func: 1 driven nets without parasitics, such as u_capture_fifo.u_memory_low.u_macro/B_DOUT[0]

4.2 Extra DRC rules
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/frc_drc_extra.toml --only drc -D revision=...``
ran on the three GDS side by side, 3 threads each. Each ran 862 KLayout
rules with 0 markers, and each GDS equals its database in wires and
cells. The macros are black boxes, and density was not checked.

====================  ========  =======  ===========
Revision              Rules     Markers  Time
====================  ========  =======  ===========
Base r41              862       0        2,439 s
Raised                862       0        2,466 s
Fast grade            862       0        2,475 s
====================  ========  =======  ===========

4.3 Unit testbenches and capture resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two unit testbenches in the team's simulator (``make unit-check``) test
rules that the specification now states. The line port bench
(``tb/vertical_scaler_line_port_check.sv``) checks every access against
the requests, the held beat written one cycle later from the held
registers, the read-back of all four sample pairs, and 32 resets, 18 of
them with requests held while the reset is asserted. The capture FIFO
bench (``tb/capture_fifo_reset_check.sv``) checks that the write side
leaves reset at the fourth ``cap_clk`` edge from the first that samples
``capture_enable`` high, and is cleared two to four edges after a capture
disable or a core reset, over 24 phases and the three core periods.
``make unit-check-case`` runs each bench on its survivor's patch::

    ERROR: unexpected macro access (enable 1, write 1, address 0) in cycle 1276 (9570.000 ns)
    ERROR: write side left reset 24.240 ns after edge 1 (edge 3), expected edge 4 (385.080 ns)

Survivor 14 shows only where both requests are still high at the last
edge in reset (3 of the 18 cases), because an earlier drop loads the
unreset flag with 0 before the release. Both benches run from one seed,
the FIFO bench at one capture period and with the capture reset and scan
inactive.

The capture check's fourth case, ``capture_reset_positions``, releases
the capture reset at seven points of the frame (``runs/capture_check.rst``
section 3). It passes on ``rtl/`` and rejects the RTL without the capture
reset fix.

``make ci`` through ``.ci/run`` in a clean clone of d6a43a6 with an empty
HOME passed in 7 min 41 s, the unit checks included.


5 Release run at 5d919d0
------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
5d919d0, which adds the unit testbenches, the fourth capture case, three
faults for the sign-off command (``capture_reset_positions``,
``line_port_pending_no_reset``, ``fifo_write_reset_one_stage``) and the
base and raised hand-off checks to ``make signoff``. The clone rebuilt the
DEFs byte for byte (f08012a3..., b4e945f5..., 4b9affd4...), and the run
took 60 min 16 s. Its verdict lines are::

    SIGNOFF PASS frc_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS frc_raised: 31 passed; not applicable: rebuilt, levels, faults
    PASS  faults       13 of 13 items passed, 379 s
    SIGNOFF PASS frc: 32 passed; not applicable: rebuilt, levels

Every project check of ``make signoff`` passed, the three hand-off checks
among them with the slacks of section 4.1, and ``cea861-check`` in 299 s.
The sign-off figures equal those of the run at ee2e6ad (section 2). The
mutant check names the same survivors (1, 14, 16, 28 and control 95,
100, 106), since it runs the locked bench alone.
