=====================================
FRC block build and releases
=====================================

1 Building
==========

The tools the project needs are installed on the build machine:

- ``signoff``, the sign-off command, which judges every level
- the synthesis, place-and-route, simulation and equivalence tools named in
  ``tools/README.rst``, with their versions and steps
- OpenROAD and KLayout for pictures, views and the GDS merge
- Python 3 with pytest, and rumur for the slot-protocol models

The make targets are listed below. ``make ci`` is the test command.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command: model tests, testbench with coverage and mutants, flow through placement with its checks, equivalence, early sign-off, floorplan check
   * - ``make final``
     - The base layout r41: release 1.6's netlist from synthesis to the routed database on the base floorplan with r37's pins (r37 from release 1.2's derived tree up to its pin stage), the routed timing round and the spare cells, to GDS in ``build/p6/final/``
   * - ``make raised``
     - The raised revision's timing rounds on the base routed database, to GDS in ``build/frc_raised/final/``
   * - ``make fast``
     - The fast grade at 6.734 ns: release 1.6's synthesized netlist laid out on the base floorplan with the base's pins, spare cells in its free sites, to GDS in ``build/frc_fast/final/``
   * - ``make release-sources``
     - Each older release's RTL tree derived from ``rtl/`` and checked against its file hashes; ``make release-sources-case`` for its bad inputs
   * - ``make spares``, ``make spare-picture``
     - r41 up to its spare stage, and the picture of its spares
   * - ``make p3-proof``
     - Release 1.3's RTL with no mode width written, proved to change no output from reset on against release 1.2; ``make p3-proof-case`` for its bad input
   * - ``make p4-proof``
     - Release 1.4's RTL with no mode width written, proved against release 1.3 (the block through release 1.2); ``make p4-proof-case`` for its bad inputs
   * - ``make signoff``
     - The three revisions, the sign-off command on each side by side, and the project's own checks; ``SIGNOFF_FLAGS=--record`` or ``--release`` passes through
   * - ``signoff run signoff/frc_drc_extra.toml --only drc``
     - DRC with the kit's extra rules on the base (``-D revision=frc_raised`` or ``frc_fast`` for the others), about an hour
   * - ``make handoff``
     - GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode in ``build/p6/handoff/``
   * - ``make raised-handoff``
     - The same views of the raised revision, constrained at 7.22 ns, in ``build/frc_raised/handoff/``
   * - ``make fast-handoff``
     - The same views of the fast grade, constrained at 6.734 ns, in ``build/frc_fast/handoff/``
   * - ``make handoff-check``, ``make raised-handoff-check``, ``make fast-handoff-check``
     - Every view read back at every corner, setup at least 0 and hold at least 0.030 ns at the fast corner, and ``make handoff-check-case`` for its bad inputs
   * - ``make lef-compare``
     - The fast grade's abstract against the base's: outline, pins and obstructions; ``make lef-compare-case`` for its bad input
   * - ``make check-crossing-bounds``
     - Every crossing bound of the constraints against the core period of each revision and the shift mode; ``make check-crossing-bounds-case`` for its bad input
   * - ``make unit-cells``
     - Logic cells and flops of each unit, for the specification's size table
   * - ``make model``
     - The slot-protocol models, outside CI
   * - ``make check-cases``
     - Each of the project's own checks rejecting its bad input
   * - ``make mutant-proof``
     - Proof that each mutant survivor listed in the Makefile changes no output from reset on
   * - ``make check-loads``, ``make check-loads-raised``
     - Every standard cell of the routed netlist drives a load; unused macro outputs listed
   * - ``make power-units POWER_SIGNOFF=... POWER_NETLIST=...``
     - Sign-off's power by group, unit, ungated register and clock gate
   * - ``make gating-proof``
     - Each unit's RTL in the last release's tree, proved to change no output from reset on; ``make gating-proof-case`` for its bad input
   * - ``make module-proof``
     - The changed scaler modules, one change group at a time, proved alone against the last release with free inputs; ``make module-proof-case`` for its bad input
   * - ``make power-window``
     - Power of a routed layout from the workload on its own netlist, over the whole run and over the counted window, by group, unit and part of the clock tree; ``make power-window-case`` for its bad input
   * - ``make bench-sim``
     - The testbench's twelve runs in the team's simulator
   * - ``make capture-check``
     - The capture measurement cases of the own testbench top in the team's simulator (section 9 of the specification); ``make capture-check-case`` for their faults
   * - ``make unit-check``
     - Testbenches of single modules in the team's simulator: the line port's held beat and accesses around a reset, and the capture FIFO's write side reset edges; ``make unit-check-case`` for the mutant survivors that each must reject
   * - ``make bench-fast``
     - The workload at the fast grade's 6.734 ns in the team's simulator, judged on the clock that ran, pixels per cycle, dropped samples and FIFO backlog (``runs/bench_1_5.rst``); ``make bench-fast-case`` for its bad inputs

``build/`` may be a link to a cache folder. Every result rebuilds from the
committed files.

2 Deliverables
==============

Integration receives the items below for each revision, each built from a
clean checkout by the make target named.

.. list-table::
   :header-rows: 1

   * - Item
     - Base, 7.50 ns (r41)
     - Raised, 7.22 ns
     - Fast grade, 6.734 ns
   * - Routed database and DEF
     - ``make final``: ``build/p6/14_spares.odb``
     - ``make raised``: ``build/frc_raised/round_1.odb``
     - ``make fast``: ``build/frc_fast/14_spares.odb``
   * - GDS
     - ``make final``: ``build/p6/final/frc.gds``
     - ``make raised``: ``build/frc_raised/final/frc.gds``
     - ``make fast``: ``build/frc_fast/final/frc.gds``
   * - Sign-off results
     - ``make signoff``: ``build/signoff/frc/``
     - ``make signoff``: ``build/signoff/frc_raised/``
     - ``make signoff``: ``build/signoff/frc_fast/``
   * - Scripts and their figures
     - ``flow/`` with ``flow/settings.tcl`` and ``flow/pins_base.tcl``, ``eco/p4/spares.tcl``, ``runs/release_1_6.rst``
     - ``eco/round.tcl``, ``eco/round_route.tcl`` (routing with the clock wiring held), ``eco/round_final.tcl``, ``eco/settings.tcl``, ``runs/signoff_r40.rst``
     - ``flow/`` with ``flow/settings_fast.tcl`` and ``flow/pins_base.tcl``, ``eco/p4/spares.tcl``, ``runs/fast_1_5.rst``
   * - LEF, netlist, SPEF per corner, SDC per mode, Liberty per corner
     - ``make handoff``: ``build/p6/handoff/``
     - ``make raised-handoff``: ``build/frc_raised/handoff/``
     - ``make fast-handoff``: ``build/frc_fast/handoff/``
   * - Views read back at every corner, GDS included
     - ``make handoff-check``
     - ``make raised-handoff-check``
     - ``make fast-handoff-check``, and ``make lef-compare`` against the base's abstract
   * - Integration notes
     - ``doc/integration.rst``
     - same
     - same

Releases 1.0 to 1.5 stay buildable at their commits 249b7e2, af67dc6,
516d9ad, 762b59d, 3ce0d90 and f4ab8d5. The functional ECO of release 1.3
(``eco/p3/``), the spare cells and metal-only ECO of release 1.4
(``eco/p4/``), and the base layouts r37 to r40 that they made are built by
``make final`` at commit 2ea7aec. Their scripts stay in the tree, outside
the build and CI.

3 RTL freeze
============

The RTL was frozen at commit 81d7f78. It changed after freeze for four
reasons, each named in its commit and without a change of ports, macros or
floorplan: the reset-domain fix of design review R16 (commit 2775298), the
publication rule of design review R12, the registers that the size
table showed to serve no function, and the clock gating of release 1.2,
each group's commit naming the power report (section and saving) that
gives its reason. An RTL change needs a reason from a report, a review or
a failing test. Release 1.3's change, the mode table's hsync width of
design review P3, was made after sign-off as a functional ECO, and
release 1.4's, the width confirmation of design review W2, as a
metal-only ECO on spare cells. Release 1.6's, the repair of two faults of
the capture measurement found by tests that fail on release 1.4's RTL, is
laid out anew on the base floorplan. ``rtl/`` holds release 1.6's RTL.
Each change is kept as a patch (``eco/p3/rtl.patch``,
``eco/p4/rtl.patch``, ``eco/p6/rtl.patch``), and make derives the older
releases' trees from ``rtl/`` by reversing them, each checked against its
release's file hashes in ``eco/sources/`` before it is read, so that
``make final`` builds r37's pin stage from release 1.2's tree. At freeze the placed cells took
0.961 mm2 and the macros 1.412 mm2. At 54% utilization of the core less the
keep-out this needs 4.39 mm2 of core less keep-out, so with the 700 x 635 um
keep-out (0.44 mm2) and a 10 um core margin the outline at 1.3:1 is
2525 x 1945 um, the locked outline.

4 Repository
============

The folders of the repository hold the following.

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog RTL, one module per file, top ``frc``
   * - ``tb/``
     - Self-checking testbench and the reset and scan checks' benches
   * - ``model/``
     - Python reference model, case generator, slot-protocol models
   * - ``tests/cases/``
     - Generated test cases and the hand-written bad inputs
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes
   * - ``flow/``
     - Layout stages and settings
   * - ``eco/``
     - The spare cell stage and, outside the build, the metal-only ECO of release 1.4 (``eco/p4/``), the functional ECO of release 1.3 (``eco/p3/``, outside the build), the patch of release 1.6 (``eco/p6/``), the releases' file hashes (``eco/sources/``), and the raised revision's timing rounds and their margins
   * - ``scripts/``
     - The project's own checks
   * - ``signoff/``
     - Sign-off configuration and locked limits
   * - ``doc/``
     - Specification, interface, design review, slot protocol, integration notes
   * - ``runs/``
     - Run table, run records and sign-off excerpts
   * - ``tools/``
     - Tool commands, synthesis script and tool versions

The block is flat, so there is no timing across a hierarchy to run.

5 Closed and open items
=======================

5.1 Closed
----------

Closed after release 1.6's first release run: open item O23, the kit's
extra DRC rules, which gave 0 markers on all three GDS, and the hand-off
views of the base and raised revisions, read back at every corner with
every planted fault rejected (``runs/signoff_1_6.rst`` section 4).
Survivors 14 and 28 of the mutant draw now fail unit testbenches, and the
capture check releases the capture reset at seven points of the frame.

Closed in release 1.6: two faults of the capture measurement. A capture
reset that ended less than one vsync width before the vsync pulse made
the next frame measurement read the wrong vsync polarity, and the mode was
lost; a run cut by the capture reset now never counts as complete, and
while capture does not run no frame is measured before both vsync levels
have a complete run. ``MEAS_HSYNC_PERIOD`` saturated 65,535 core cycles
after a change of the measured hsync polarity rather than after the last
active edge; the period count now runs on through the change. Both are
checked by ``make capture-check``, whose cases fail on release 1.4's RTL
(``runs/capture_check.rst``), and planted by the sign-off command as its
faults ``capture_reset_near_vsync`` and ``hsync_period_saturation``. Each
revision is a new layout of release 1.6's netlist (``runs/release_1_6.rst``).
The interface specification now gives the rules after a capture reset,
the period reading and its spread (open item O9 of release 1.5), the
controller's latches, the phase search's start and end, the counters'
timing and the line fetches. The limits plan the requirements' 30,000
cells again, with sign-off's bound of 1.5 times.

Closed in release 1.5: the fast grade at 6.734 ns for the CEA-861
1080p60 raster, a new layout of release 1.4's netlist on the base
floorplan whose abstract equals the base's, signed off with +0.522 ns of
setup at the slow corner and +0.455 ns on its hand-off views
(``runs/fast_1_5.rst``, ``runs/signoff_1_5.rst``); the review of its plan
(design review F1 to F4), with the crossing bound taken from the core
period in force; the CEA-861 raster held to the model for two frames
(``runs/cea861_1_5.rst``); the workload judged at 6.734 ns; and the
testbench's runs keeping 1 ps of precision in the team's simulator
(``runs/bench_1_5.rst``).

Closed in release 1.4: design review W2, a change in the last line of a
window that ends there, now held at the close word until a width in the
window confirms the frame (``same_rate`` switches 640x480 to 720x480 at
pixel 300 of line 524: it fails on release 1.3's RTL and passes on
release 1.4's, ``runs/bench_1_4.rst``; planted fault
``width_confirmation_removed``); the last-line rule for software stays
(review X1), and windows of width-set entries start at line 1 or later
(X2). ``rtl/`` holds the delivered RTL, and the base layout carries spare
cells for later metal-only fixes. The raised revision's timing round
keeps r40's clock wiring and the tree's non-default spacing, so its
core_clk skew stays at 0.353 ns (0.368 ns in the first release run of
1.4, over the project's 0.361 ns).

Closed in release 1.3: design review P3, a change between two modes of
equal hsync period, line count and polarities (640x480 at 60 Hz and
720x480 at 59.94 Hz), now told apart by the hsync width, with the torn
frame aborted (``same_rate``, planted fault ``width_check_removed``); the
review of the change, whose rules for W2 and W4 entered the interface
specification and whose W3 is run (``mode_change``, ``same_rate``); mutant
survivor 99, the phase not cleared when a search restarts, caught by
``sync_coincident``; and the gating of the horizontal filters (S3), proved
on the horizontal scaler alone with free inputs
(``runs/module_proof_1_3.rst``).

5.2 Open
--------

The items below are open. Each is described where the last column says.

.. list-table::
   :header-rows: 1

   * - ID
     - Item
     - Described in
   * - O1
     - A change in a window's last line toward a mode whose hsync width lies inside the entry's window is published where an entry breaks the last-line rule (review X1), and a backlog at the close word can add one repeat and one skip (X3). The rule stays for software.
     - ``doc/design_review.rst`` section 5
   * - O2
     - Two weaknesses found while the release 1.4 bench was written: a width one cycle before the close word reaches the head counts, and after a core reset two edges start no width.
     - ``doc/design_review.rst`` section 5
   * - O3
     - Modes that agree in period, line count, polarities and hsync width within twice the tolerance stay indistinguishable, such as CVT pairs of one line rate (design review W1).
     - ``doc/design_review.rst`` section 4
   * - O4
     - The vertical filter pipelines' gating (S1) is not proved against release 1.1, and the horizontal coefficient read's proof at the sampled pixels stayed undecided. The read enables of the single-port macros rest on the macro's operation table.
     - ``runs/module_proof_1_3.rst``
   * - O5
     - The direct proof of release 1.4 against release 1.3 on the whole block stayed undecided at 2,320 s. The block is proved equal through release 1.2 from both sides.
     - ``runs/p4_proof.rst``
   * - O6
     - Six mutants of release 1.1 survive in the draw (survivor 1 proved by ``make mutant-proof``).
     - ``runs/mutants_r30.rst``
   * - O7
     - The testbench's twelve runs take about 43.5 s, over the 40 s that sign-off notes.
     - ``runs/bench_1_4.rst``
   * - O8
     - The locked testbench cannot run ``same_rate`` at 6.734 ns, because its width pair lists only the 7.50 and 7.22 ns table values, so the W2 step is not run at the fast grade's period. With cases that list 6.734 ns values all twelve runs pass (a diagnostic, no project check).
     - ``runs/bench_1_5.rst`` section 2
   * - O10
     - ``scripts/power_activity.sh`` lists the kit's cell models ahead of the bench, whose 10 ps precision would run 6.734 ns as 6.740 ns. The flow's power step was not run on r41 or on the fast grade.
     - ``runs/bench_1_5.rst`` section 4, ``runs/power_window_r32.rst``
   * - O12
     - The raised revision's round keeps the clock tree's non-default spacing beside its trunk on Metal3 to Metal5 only.
     - ``runs/signoff_r40.rst`` section 2
   * - O13
     - The hand-off views of release 1.6 read setup 0.155 ns (fast grade) to 0.195 ns (base and raised) under sign-off at the slow corner, because the kit's cell views are slower than sign-off's.
     - ``runs/signoff_1_6.rst`` section 4.1, ``runs/fast_1_5.rst``
   * - O14
     - The IR drop is fed at the block's TopMetal1 pins, not at bump positions, and the density rules were not run.
     - ``runs/signoff_r40.rst``
   * - O15
     - The overspeed run has no planted fault that it catches at RTL, and cannot pass in four states in the team's simulator.
     - ``runs/bench_1_4.rst``
   * - O17
     - The spare cells of r41 and of the fast grade are placed into the routed block's free sites, not ahead of routing.
     - ``doc/specification.rst`` section 6.6
   * - O18
     - No project document gives the raised raster's sync positions, and the base raster's vertical sync (lines 1098 to 1106) is the register reset value, not compared with the CVT reduced-blanking v2 timing.
     - ``doc/integration.rst`` section 4.5
   * - O19
     - The match latches the period and width windows when it compares the winning entry. A loss that lands inside the match after that compare (a width loss or an hsync edge about 7 to 14 core cycles after the closing vsync edge) leaves the new entry with the previous entry's windows until a loss after one frame of steady lock. The RTL is unchanged.
     - ``doc/interface.rst`` section 4.4
   * - O20
     - ``make capture-check`` releases the capture reset at seven points of the frame with capture running, but at one point only (1.5 lines before the pulse) in the mode search and the lock wait, and at no point one or two cycles before the pulse. In the mode search the fault shows only in the measurement registers. The saturation read at 65,551 cycles has 12 cycles in hand, and the early read at 60,001 cycles does not tell the two RTLs apart. The check top was run in the team's simulator only.
     - ``runs/capture_check.rst`` sections 3 and 4
   * - O21
     - While capture does not run, the first frame measurement after a capture reset comes three to four source frames after it, and while only one level of a sync has a complete run that level reads as active even when it is the longer one (an active-high hsync read active low for about one line in a trial).
     - ``doc/interface.rst`` section 4.3
   * - O22
     - Survivors 14 (a line port's held-beat flag never reset) and 28 (the first stage of the capture FIFO's write reset synchronizer stuck at 1) of release 1.6's mutant draw are caught only by the unit testbenches (``make unit-check``), and survivor 16 (the hsync run cut by a capture reset marked whole) only by ``make capture-check``. The sign-off command's mutant check runs the locked bench alone, so it still counts all three as survivors, and the proofs of 14 and 28 were undecided after about 1,500 s. Survivor 14 shows in the unit bench only where both requests are still high at the last edge in reset.
     - ``runs/signoff_1_6.rst`` sections 3 and 4.3