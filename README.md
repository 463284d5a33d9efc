# FRC block

The FRC block is the pixel-clock regenerator and frame-rate converter of a
KVM capture bridge. It samples analog computer video from the chip's
triple 8-bit ADC at up to 165 Msample/s, regenerates the source pixel clock
through an external PLL (divider, 32-step phase search), triple-buffers
frames in DRAM over a 64-bit AXI4 master, and rescales every source mode to
a fixed 1920 x 1080 raster with a 4-tap vertical and a 3-tap horizontal
filter, one pixel per core clock. It is a flat block in IHP SG13G2 with 16
SRAM macros.

Release 1.5 holds three revisions of release 1.4's RTL (`rtl/`), each
signed off by the sign-off command and the project's own checks in one
release run at commit f4ab8d5:

- the base layout r40 at 7.50 ns (CVT reduced-blanking v2 raster), release
  1.4's, rebuilt byte for byte;
- the raised revision at 7.22 ns (v1 raster), a timing round on r40,
  rebuilt byte for byte;
- the fast grade at 6.734 ns (CEA-861 1080p60 raster, 148.5 MHz), a new
  layout of release 1.4's synthesized netlist on the base floorplan whose
  abstract equals the base's in outline, pins and obstructions
  ([doc/specification.rst](doc/specification.rst) section 12,
  [runs/fast_1_5.rst](runs/fast_1_5.rst)).

![Routed fast grade of release 1.5](doc/images/frc_fast_layout.png)

The base layout r40 is drawn in
[doc/images/frc_layout.png](doc/images/frc_layout.png) and its spare cells
in [doc/images/frc_spares_r40.png](doc/images/frc_spares_r40.png).

## Targets and results

The table gives the specification's targets against each revision. Every
figure comes from the release run of `make signoff
SIGNOFF_FLAGS=--release` in a clean clone at commit f4ab8d5
([runs/signoff_1_5.rst](runs/signoff_1_5.rst)), unless its row names
another source.

| Target | Specification | Base, 7.50 ns (r40) | Raised, 7.22 ns | Fast grade, 6.734 ns | Source |
|---|---|---|---|---|---|
| Setup, func, slow / typical / fast, 5% OCV | >= 0; release aim +0.10 ns at slow | +0.556 / +1.743 / +2.237 ns | +0.443 / +1.614 / +2.111 ns | +0.522 / +1.713 / +2.099 ns | sign-off |
| Hold, func, slow / typical / fast | >= 0; release >= +0.030 ns at fast | +0.259 / +0.170 / +0.076 ns | +0.259 / +0.172 / +0.077 ns | +0.275 / +0.155 / +0.068 ns | sign-off |
| Setup and hold, shift at 40 ns | >= 0 | +1.206, +0.076 ns | +1.206, +0.077 ns | +1.341, +0.068 ns | sign-off |
| Setup on the hand-off views, slow / typical / fast | >= 0 | +0.415 / +1.737 / +2.222 ns | +0.293 / +1.609 / +2.096 ns | +0.455 / +1.678 / +2.065 ns | `make handoff-check`, `raised-handoff-check` (clone of 075dc84), `fast-handoff-check` |
| Hold on the hand-off views, slow / typical / fast | >= 0; >= +0.030 ns at fast | +0.236 / +0.139 / +0.050 ns | +0.237 / +0.140 / +0.051 ns | +0.210 / +0.118 / +0.056 ns | the same |
| Power, workload at the revision's period, typical | fast grade against the raised revision | 21.59 mW | 21.33 mW | 21.59 mW (+1.2%) | sign-off |
| Static IR drop per rail | <= 3% | 0.06% (0.74 mV) | 0.06% (0.76 mV) | 0.07% (0.85 mV) | sign-off, fed at the TopMetal1 pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | sign-off (main rules) |
| DRC, the kit's extra rules | clean | 0 markers on release 1.4's GDS of this DEF, not run again | the same | 0 markers, 862 rules (3,911 s) | `signoff/frc_drc_extra.toml` on the GDS of 075dc84, [runs/signoff_1_5.rst](runs/signoff_1_5.rst) |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations | 0 router violations | sign-off |
| Frozen against the start | base: release 1.4's r40; raised: <= 3% moved; fast: ports, pins, pin order, outline of r40 | r40 against r39: metal only | 510 added, 0 moved or resized, clock wiring unchanged | ports, pins, pin order and outline equal to r40's | sign-off `frozen` |
| Abstract against the base's | the fast grade is a drop-in | | | outline, 429 pins and 23 obstruction shapes equal | `make lef-compare` |
| Layout netlist against the RTL and the synthesized netlist | equal | `equiv`, `rtl` pass | pass | pass | sign-off |
| Clock skew and latest insertion, core_clk, slow (project targets 5% and 30% of the period) | 0.375 / 0.361 / 0.337 ns; 2.250 / 2.166 / 2.020 ns | 0.352 ns, 2.082 ns | 0.353 ns, 2.085 ns | 0.284 ns, 1.910 ns | `make check-clocks`, `-raised`, `-fast` |
| Utilization of the core less the keep-out | 54% (1 point) | 54.8% (55.0% with spares) | 54.9% (55.1%) | 54.6% (54.8%) | `make check-floorplan`, `-raised`, `-fast` |
| Size | planned 38,293 logic cells (5%) | 38,495 logic cells, 8,572 flops; 56,637 placed instances | the same netlist; 57,147 placed | the same netlist; 55,782 placed | `make check-cells`, sign-off |
| Scan, 8 chains | full scan | 7 x 1,125-1,128 (core_clk), 689 (cap_clk) | the same | 6 x 1,126, 1 x 1,127, 689; shift simulated through every chain | `make scan-check`, `-raised`, `-fast` |
| Spare cells | 1 to 2% of logic cells, plan of the specification section 6.6 | 627 in 33 clusters, 25 joined by release 1.4's ECO | the same | 627 in 33 clusters, all idle | [runs/spares_r39.rst](runs/spares_r39.rst), [runs/fast_1_5.rst](runs/fast_1_5.rst) |
| Output pixels per cycle, dropped capture samples | >= 1.0, 0 | 1.000, 0 (backlog 238 of 256 words) | the same | 1.000, 0 at 6.734 ns (backlog 237) | testbench workload; fast grade: `make bench-fast` and the power step's run at 6.734 ns |
| CEA-861 1080p60 raster at 6.734 ns | sync positions, polarities, window, period, one pixel a cycle | | | 2 frames of 2,475,000 cycles, 0 stalls, 4,147,200 pixels equal to the reference | `make cea861-check`, [runs/cea861_1_5.rst](runs/cea861_1_5.rst) |
| Coverage, mutants, planted faults | 90%; 85% of 30 and 70% of 20 control; every one | 99.6% lines, 98.7% branches; 28 of 30, 17 of 20; 7 of 7 | same RTL, passed | same RTL, passed | sign-off |

## Release history

| Release | Commit | Change |
|---|---|---|
| 1.0 | 249b7e2 | Base layout r31 and its raised revision signed off; design review R12 closed, hand-off views, extra DRC rules |
| 1.1 | af67dc6 | Base layout r32: a timing round on the routed block, no cell without a load, the GDS read back, the workload counted at 12.12 ns with the FIFO's backlog |
| 1.2 | 516d9ad | Base layout r37: clock gating of the filter pipelines and quiet registers, macro read enables with the memory enable; power 21.4 mW (base) and 21.1 mW (raised), from 43.1 and 43.7 mW |
| 1.3 | 762b59d | Base layout r38, a functional ECO of r37: the mode table's hsync width (design review P3), every r37 cell in place |
| 1.4 | 3ce0d90 | Base layout r40: 627 spare cells (r39) and the close word of a width-checked frame held for a width in the window (design review W2) as a metal-only ECO on 25 spares; the raised round holds the clock wiring |
| 1.5 | f4ab8d5 | Fast grade at 6.734 ns for the CEA-861 1080p60 raster: a new layout of release 1.4's netlist with the base's abstract, its review (F1 to F4) and the crossing bound taken from the core period, the CEA-861 raster check, the workload judged at 6.734 ns |

Releases 1.0 to 1.4 stay buildable at their commits. Release notes, the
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
- O9 The interface specification does not define which line `MEAS_HSYNC_PERIOD` shows, nor its spread.
- O10 The power window's activity run keeps the kit's 10 ps precision, and the flow's power step was not run on r40 or the fast grade.
- O11 r39 was judged without the checks that run the testbench.
- O12 The raised round keeps the tree's non-default spacing on Metal3 to Metal5 only.
- O13 The kit's cell views read 0.07 to 0.15 ns slower than sign-off's at the slow corner.
- O14 The IR drop is fed at the TopMetal1 pins, not at bumps, and density was not run.
- O15 The overspeed run has no planted fault and cannot pass in four states in the team's simulator.
- O16 Release 1.4 was first judged on an r40 built by two makes in one folder.
- O17 The fast grade's spares are placed after routing, as r39's were.
- O18 No document gives the raised raster's sync positions, and the base raster's vsync lines are the reset values.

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
