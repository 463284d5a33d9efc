# FRC block

The FRC block is the pixel-clock regenerator and frame-rate converter of a
KVM capture bridge. It samples analog computer video from the chip's
triple 8-bit ADC at up to 165 Msample/s, regenerates the source pixel clock
through an external PLL (divider, 32-step phase search), triple-buffers
frames in DRAM over a 64-bit AXI4 master, and rescales every source mode to
a fixed 1920 x 1080 raster with a 4-tap vertical and a 3-tap horizontal
filter, one pixel per core clock. It is a flat block in IHP SG13G2 with 16
SRAM macros.

Release 1.6 repairs two faults of the capture measurement: a capture
reset that ended less than one vsync width before the vsync pulse lost the
mode, and `MEAS_HSYNC_PERIOD` saturated late after a change of the
measured hsync polarity. It holds three revisions of release 1.6's RTL
(`rtl/`), each a new layout of its synthesized netlist on the base
floorplan with the base's pins, and each signed off by the sign-off
command and the project's own checks in one release run at commit
5d919d0, whose layouts are those of release 1.6 (ee2e6ad) byte for byte:

- the base layout r41 at 7.50 ns (CVT reduced-blanking v2 raster);
- the raised revision at 7.22 ns (v1 raster), a timing round on r41;
- the fast grade at 6.734 ns (CEA-861 1080p60 raster, 148.5 MHz), whose
  abstract equals the base's in outline, pins and obstructions
  ([doc/specification.rst](doc/specification.rst) sections 12 and 13,
  [runs/release_1_6.rst](runs/release_1_6.rst)).

![Routed base layout r41 of release 1.6](doc/images/frc_layout.png)

The fast grade is drawn in
[doc/images/frc_fast_layout.png](doc/images/frc_fast_layout.png) and r41's
spare cells in [doc/images/frc_spares.png](doc/images/frc_spares.png).

## Targets and results

The table gives the specification's targets against each revision. Every
figure comes from the release run of `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit 5d919d0
([runs/signoff_1_6.rst](runs/signoff_1_6.rst) section 5), unless its row
names another source.

| Target | Specification | Base, 7.50 ns (r41) | Raised, 7.22 ns | Fast grade, 6.734 ns | Source |
|---|---|---|---|---|---|
| Setup, func, slow / typical / fast, 5% OCV | >= 0; release aim +0.10 ns at slow | +1.044 / +1.995 / +2.396 ns | +0.764 / +1.869 / +2.270 ns | +0.501 / +1.392 / +1.892 ns | sign-off |
| Hold, func, slow / typical / fast | >= 0; release >= +0.030 ns at fast | +0.196 / +0.106 / +0.061 ns | +0.196 / +0.106 / +0.061 ns | +0.206 / +0.153 / +0.077 ns | sign-off |
| Setup and hold, shift at 40 ns | >= 0 | +1.434, +0.061 ns | +1.433, +0.061 ns | +1.681, +0.077 ns | sign-off |
| Setup on the hand-off views, slow / typical / fast | >= 0 | +0.849 / +1.941 / +2.342 ns | +0.569 / +1.815 / +2.216 ns | +0.346 / +1.342 / +1.867 ns | `make handoff-check`, `raised-handoff-check`, `fast-handoff-check` |
| Hold on the hand-off views, slow / typical / fast | >= 0; >= +0.030 ns at fast | +0.187 / +0.098 / +0.051 ns | +0.187 / +0.098 / +0.052 ns | +0.183 / +0.132 / +0.059 ns | the same |
| Power, workload at the revision's period, typical | fast grade against the raised revision | 20.22 mW | 19.91 mW | 20.95 mW (+5.2%) | sign-off |
| Static IR drop per rail | <= 3% | 0.08% (0.94 mV) | 0.08% (0.98 mV) | 0.06% (0.67 mV) | sign-off, fed at the TopMetal1 pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | sign-off (main rules) |
| DRC, the kit's extra rules | clean | 862 rules, 0 markers | 862 rules, 0 markers | 862 rules, 0 markers | `signoff/frc_drc_extra.toml`, [runs/signoff_1_6.rst](runs/signoff_1_6.rst) section 4.2 |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations | 0 router violations | sign-off |
| Frozen against the start | base and fast: ports, pins, pin order, outline of the base's; raised: <= 3% moved, logic and clock tree kept | equal to r37's pin stage | 3 cells added, 0 moved or resized, 30 nets rerouted, logic and clock tree unchanged | equal to r41's | sign-off `frozen` |
| Abstract against the base's | the fast grade is a drop-in | | | equal (`lef-compare` passed) | `make lef-compare` |
| Layout netlist against the RTL and the synthesized netlist | equal | `equiv`, `rtl` pass | pass | pass | sign-off |
| Clock skew and latest insertion, core_clk, slow (project targets 5% and 30% of the period) | 0.375 / 0.361 / 0.337 ns; 2.250 / 2.166 / 2.020 ns | 0.258 ns, 2.135 ns | 0.258 ns, 2.135 ns | 0.294 ns, 1.878 ns | `make check-clocks`, `-raised`, `-fast` |
| Utilization of the core less the keep-out | 54% (1 point) | 54.5% (54.7% with spares) | 54.5% (54.7%) | 54.7% (54.9%) | `make check-floorplan`, `-raised`, `-fast` |
| Size | about 30,000 cells; sign-off allows 1.5 times (45,000) | 38,509 logic cells (28% over 30,000) and 40,404 synthesized cells (35% over), 8,579 flops; the cause is in [doc/specification.rst](doc/specification.rst) section 6.5. The project plans 38,293 logic cells (5%), and the netlist is 0.6% over that | the same netlist | the same netlist | sign-off `size`, `make check-cells` |
| Scan, 8 chains | full scan | 6 x 1,126, 1 x 1,127 (core_clk), 696 (cap_clk); shift simulated through every chain | the same | the same | `make scan-check`, `-raised`, `-fast` |
| Spare cells | 1 to 2% of logic cells, plan of the specification section 6.6 | 627 in 33 clusters, all idle | the same | 627 in 33 clusters, all idle | [runs/release_1_6.rst](runs/release_1_6.rst) |
| Output pixels per cycle, dropped capture samples | >= 1.0, 0 | 1.000, 0 (backlog 238 of 256 words) | the same | 1.000, 0 at 6.734 ns | testbench workload; fast grade: `make bench-fast` and the power step's run at 6.734 ns |
| CEA-861 1080p60 raster at 6.734 ns | sync positions, polarities, window, period, one pixel a cycle | | | passed (299 s) | `make cea861-check` |
| Capture reset and hsync saturation | a capture reset alone is no loss; 0xFFFF 65,535 cycles after the last active edge | 4 cases pass, each rejects its fault | same RTL | same RTL | `make capture-check`, `capture-check-case`, sign-off `faults` |
| Mutant survivors 14 and 28 | a test that fails on each | 2 unit testbenches pass, each rejects its survivor | same RTL | same RTL | `make unit-check`, `unit-check-case`, sign-off `faults` |
| Coverage, mutants, planted faults | 90%; 85% of 30 and 70% of 20 control; every one | lines 99.6%, branches 98.6%; 26 of 30, 17 of 20 control; 13 of 13 faults | same RTL, passed | same RTL, passed | sign-off |

## Release history

| Release | Commit | Change |
|---|---|---|
| 1.0 | 249b7e2 | Base layout r31 and its raised revision signed off; design review R12 closed, hand-off views, extra DRC rules |
| 1.1 | af67dc6 | Base layout r32: a timing round on the routed block, no cell without a load, the GDS read back, the workload counted at 12.12 ns with the FIFO's backlog |
| 1.2 | 516d9ad | Base layout r37: clock gating of the filter pipelines and quiet registers, macro read enables with the memory enable; power 21.4 mW (base) and 21.1 mW (raised), from 43.1 and 43.7 mW |
| 1.3 | 762b59d | Base layout r38, a functional ECO of r37: the mode table's hsync width (design review P3), every r37 cell in place |
| 1.4 | 3ce0d90 | Base layout r40: 627 spare cells (r39) and the close word of a width-checked frame held for a width in the window (design review W2) as a metal-only ECO on 25 spares; the raised round holds the clock wiring |
| 1.5 | f4ab8d5 | Fast grade at 6.734 ns for the CEA-861 1080p60 raster: a new layout of release 1.4's netlist with the base's abstract, its review (F1 to F4) and the crossing bound taken from the core period, the CEA-861 raster check, the workload judged at 6.734 ns |
| 1.6 | ee2e6ad | The capture measurement repaired (a capture reset near the vsync pulse, `MEAS_HSYNC_PERIOD` after a polarity change), checked by the capture check top; each revision a new layout of the new netlist, base r41; the limits at the requirements' 30,000 cells; the interface specification's rules after a capture reset, for the period, the controller's latches and the counters |

Releases 1.0 to 1.5 stay buildable at their commits, and commit 2ea7aec
builds the ECOs of releases 1.3 and 1.4 and the base layouts r37 to r40,
whose scripts stay in `eco/` outside the build and CI. Release notes, the
deliverables of each revision and the build commands are in
[doc/releases.rst](doc/releases.rst).

## Open items

Each item is described in [doc/releases.rst](doc/releases.rst) section
5.2 under its ID, and where that row names.

- O1 A last-line change toward a mode whose width lies inside the window is published where an entry breaks the last-line rule (review X1, X3).
- O2 Two weaknesses found while release 1.4's bench was written.
- O3 Modes equal in period, lines, polarities and hsync width stay indistinguishable (review W1).
- O4 The vertical filters' gating (S1) and the horizontal coefficient read are not proved.
- O5 The direct proof of release 1.4 against release 1.3 on the whole block is undecided.
- O6 Six mutants of release 1.1 survive in the draw.
- O7 The testbench's twelve runs take about 43.5 s, over sign-off's 40 s note.
- O8 The locked testbench's `same_rate` run cannot run at 6.734 ns, so its W2 step is not run at the fast grade's period.
- O10 The power window's activity run keeps the kit's 10 ps precision, and the flow's power step was not run on r41 or the fast grade.
- O12 The raised round keeps the tree's non-default spacing on Metal3 to Metal5 only.
- O13 The hand-off views read setup 0.155 to 0.195 ns under sign-off's at the slow corner, because the kit's cell views are slower.
- O14 The IR drop is fed at the TopMetal1 pins, not at bumps, and density was not run.
- O15 The overspeed run has no planted fault and cannot pass in four states in the team's simulator.
- O17 The spares of r41 and the fast grade are placed after routing.
- O18 No document gives the raised raster's sync positions, and the base raster's vsync lines are the reset values.
- O19 A loss inside a match after the winning entry was compared leaves that entry with the previous entry's period and width windows.
- O20 The capture check releases the capture reset at seven points of the frame with capture running, but at one point in the mode search and the lock wait, and was run in the team's simulator only.
- O21 While capture does not run, the first measurement after a capture reset comes three to four frames later, and one level of a sync can read as active for about a line.
- O22 Survivors 14 and 28 of release 1.6's mutant draw are caught only by the unit testbenches, and survivor 16 only by the capture check, so sign-off's mutant check, which runs the locked bench alone, still counts them.

## Building

The project needs the sign-off command `signoff`, which judges every
revision, and the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with OpenROAD and
KLayout for pictures, views and the GDS merge, and Python 3 with pytest.
The test command is `make ci`. `make final`, `make raised` and `make fast`
build the three revisions to GDS, and `make signoff` judges them; every
target is listed in [doc/releases.rst](doc/releases.rst) section 1.
`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
