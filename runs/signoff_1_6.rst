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
it still counts 16 as a survivor. Survivors 14 and 28 have no test, and
neither proof was decided (open item O22).
