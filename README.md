# FRC block

The FRC block is the pixel-clock regenerator and frame-rate converter of a KVM
capture bridge. It samples analog computer video from the chip's triple 8-bit
ADC at up to 165 Msample/s, regenerates the source pixel clock through an
external PLL (divider, 32-step phase search), triple-buffers frames in DRAM
over a 64-bit AXI4 master, and rescales every source mode to a fixed
1920 x 1080 raster with a 4-tap vertical and a 3-tap horizontal filter, one
pixel per core clock. It is a flat block in IHP SG13G2 with 16 SRAM macros,
closed at 7.50 ns (CVT reduced-blanking v2 raster) and raised to 7.22 ns by a
timing ECO round on the routed base database.

Release 1.2 holds both revisions, built from commit 8f89cbd: the base
layout r37 and its raised revision. Each gives SIGNOFF PASS in a release run
of the sign-off command with nothing pending, and every project check
passes, so both revisions are signed off. Release 1.2 halves the power of
release 1.1 by clock gating in the RTL.

![Routed base layout r37 of release 1.2](doc/images/frc_layout.png)

## Targets and results

The table gives the specification's targets against the results of the base
layout r37 and of the raised revision's round 1 on it. Both were built by
`make signoff` in a clean checkout of commit 8f89cbd, unchanged through the
release commit 516d9ad, and judged by `signoff run signoff/frc.toml` and
`signoff run signoff/frc_raised.toml`, with `--record` at commit 8f89cbd
and with `--release` at commit 516d9ad, recorded in
[runs/signoff_r37.rst](runs/signoff_r37.rst), unless the row names another
source.

| Target | Specification | Base, 7.50 ns (r37) | Raised, 7.22 ns (round 1) | Source |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | >= 0, release 1.2: >= +0.10 ns | +0.744 ns, TNS 0 | +0.463 ns, TNS 0 | sign-off |
| Setup, func, typical and fast | >= 0 | +1.760 ns, +2.252 ns | +1.634 ns, +2.126 ns | sign-off |
| Hold, func, slow, typical and fast | >= 0, release 1.2: >= +0.030 ns fast | +0.259, +0.182, +0.094 ns | +0.259, +0.182, +0.094 ns | sign-off |
| Setup and hold, shift at 40 ns | >= 0 | +1.209 ns, +0.094 ns (fast) | +1.206 ns, +0.094 ns (fast) | sign-off |
| Timing on the hand-off views | >= 0, release 1.2: setup >= +0.10 ns slow, hold >= +0.030 ns fast | setup +0.606, +1.705, +2.200 ns; hold +0.237, +0.162, +0.075 ns | setup +0.325, +1.579, +2.074 ns; hold +0.237, +0.161, +0.075 ns | `make handoff-check`, `make raised-handoff-check` |
| Power, workload, typical | release 1.2: <= 34.5 mW base, <= 34.9 mW raised | 21.37 mW (43.13 in release 1.1) | 21.10 mW (43.66) | sign-off |
| Power by group: clock, sequential, combinational, macros, leakage | | 7.57, 9.21, 2.28, 2.31, 0.015 mW | 7.73, 9.17, 2.15, 2.05, 0.015 mW | sign-off, [runs/power_r37.rst](runs/power_r37.rst) |
| Power, counted window | | 28.9 mW (45.4 in release 1.1) | 30.1 mW (47.2) | `make power-window`, its own counting |
| Static IR drop per rail | <= 3% | 0.06% (0.74 mV) | 0.06% (0.76 mV) | sign-off, fed at all TopMetal1 pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | sign-off (main rules) |
| DRC, the kit's extra rules | clean | 0 markers (862 rules) | 0 markers | [runs/signoff_r37.rst](runs/signoff_r37.rst) |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations | sign-off |
| Frozen design, instances moved | RTL, floorplan, pins, tree frozen; <= 3% moved | | 0 changes; 446 added, 0 resized, 0 moved (goal 1,645) | sign-off `frozen`, `goals` |
| Round equal to frozen netlist | proved | | equivalent, register by register | `make raised-equivalence` |
| New RTL against release 1.1 | no output changed from reset on | 4 units and the 9 groups of S2 proved; S3 proved on its module with free inputs, the descriptor copy under the frame buffer's take; S1 undecided but for its sample stage; the macro enables differ at macro pins, as intended | same RTL | `make gating-proof`, `make module-proof`, [runs/signoff_r37.rst](runs/signoff_r37.rst), [runs/module_proof_1_3.rst](runs/module_proof_1_3.rst) |
| Cells without a load | none | 0 (132 unused macro output bits, listed) | 0 (the same 132 bits) | `make check-loads`, `make check-loads-raised` |
| Utilization, core less keep-out | 54% (1 point) | 54.4% (sign-off figure 49.6%) | 54.4% | `make check-floorplan` |
| Outline | near 1.3:1 | 2525 x 1945 um (1.298:1) | same | `make check-floorplan` |
| Keep-out, south-west | about a tenth, empty | 700 x 635 um (9.1%), empty on every layer | same | `make check-floorplan`, LEF and GDS read back |
| Clock skew, macro pins included | | core_clk 0.324 ns, cap_clk 0.104 ns (slow) | same tree | `make check-clocks` |
| Clock gates, ungated flops | | 197 gates, 1,113 of 8,377 flops ungated (120 and 3,942 in release 1.1) | same | `make power-units` |
| Size | see below | 37,921 logic cells, 8,377 flops | same netlist | `make check-cells` |
| Output pixels per cycle | >= 1.0 | 1.000 | 1.000 | testbench workload, cap_clk 12.12 ns in the counted window |
| Dropped capture samples | 0 | 0 (FIFO backlog at most 238 of 256 words) | 0 | testbench workload |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | same | sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 (90%), 16 of 20 control (80%) | same | sign-off |
| Planted faults caught | every one | 5 of 5 | | sign-off `faults` |
| Scan | full scan, 8 chains | 7 x 1,098-1,099 (core_clk), 1 x 689 (cap_clk) | same | `make scan-check` |

The size target was first an estimate of about 30,000 cells, made for the
whole block before the RTL existed. The synthesized netlist of release 1.1
held 38,293 logic cells, 28% over it, because the filters, the line-buffer
read words, the sample FIFO and the mode table need more registers than the
estimate counted, and the planned size is that count within 5%. The clock
gating of release 1.2 leaves 37,921 logic cells, 1% under it.

Both revisions' worst setup path is the vertical scaler's write data into
a line buffer (`write_data` to `A_DIN`), whose registers are now clocked
behind the write-data gate; their worst hold path is the capture FIFO's
data input at the fast corner. Each clock gate is placed among the
registers it clocks before the tree is built, and the timing round on the
routed, extracted base database repairs to twice the release's setup
margin, which it found met on r37, so it added no cell
([runs/signoff_r37.rst](runs/signoff_r37.rst)).

## Release history

| Release | Commit | Change |
|---|---|---|
| 1.0 | 249b7e2 | Base layout r31 and its raised revision signed off; design review R12 closed, hand-off views, extra DRC rules |
| 1.1 | af67dc6 | Base layout r32: a timing round on the routed block gives 52 ps of fast-corner hold on the hand-off views (8 ps before), no cell without a load, the GDS read back, the workload counted at 12.12 ns with the FIFO's backlog, the bench 16% shorter (about 22 s idle), design review P4 run, mutant survivor 1 proved, the power broken down by unit |
| 1.2 | 516d9ad | Base layout r37: clock gating of the filter pipelines and quiet registers (197 gates, 1,113 flops left ungated), macro read enables with the memory enable, gates placed among their registers, the routed round sized by the release margins; power 21.4 mW (base) and 21.1 mW (raised) against 43.1 and 43.7 mW, the counted window measured by the flow's power step |

## Closed and open

Closed in release 1.2: the power of both revisions (21.37 and 21.10 mW
against goals of 34.5 and 34.9 mW, [runs/power_r37.rst](runs/power_r37.rst)),
the power over the counted window (the flow's power step,
[runs/power_window_r32.rst](runs/power_window_r32.rst)), the routed round's
setup buffers (the round now repairs to twice the release's margin and
added no cell on r37), and the clock gates' placement.

Open, and listed where they are described:

- The vertical filter pipelines' gating (S1) is not proved against release
  1.1: the proof stayed undecided at 1,384 s at the block's ports and at
  about 1,680 s on the vertical scaler alone, stage by stage and whole.
  Only the sample stage's gate is proved, on the filter alone fed as the
  read sequence feeds it. S1 rests on the bench, the gate-level runs and
  the mutants. The horizontal
  filter pipelines' gating (S3) is proved on the horizontal scaler alone
  with free inputs, and the scaler's descriptor copy under the frame
  buffer's take ([runs/module_proof_1_3.rst](runs/module_proof_1_3.rst)).
  The read enable of the single-port macros and the horizontal coefficient
  macro's read differ from release 1.1 at macro pins, as intended, and are
  not proved at the block's ports
  ([runs/signoff_r37.rst](runs/signoff_r37.rst) section 5). With that pin
  left out, the coefficient read still changes the scaler's output pixel
  with free inputs, and the proof at the pixels that the raster generator
  samples stayed undecided.
- Seven mutants survive in the draw. Six are release 1.1's survivors, with
  their arguments in [runs/mutants_r30.rst](runs/mutants_r30.rst) (survivor
  1 proved by `make mutant-proof`); the new survivor 99, the PLL phase not
  cleared when a phase search restarts, needs a run that the locked bench
  lacks and has no check of its own.
- The flow's power step counts a flop's clock-pin power once a transition
  and reads 17% under sign-off over the whole run, where sign-off's timing
  engine adds the pin's table without a condition to the conditional ones
  ([runs/power_window_r32.rst](runs/power_window_r32.rst)). Which reading
  the cell library intends was not settled, so the window has no figure on
  sign-off's scale.
- core_clk's skew rose from 0.255 to 0.324 ns with 77 new gated subtrees,
  under the clock check's bound of 0.375 ns.
- The bench's twelve runs took 35.0 and 37.0 s in the release runs, and
  41 s once in a working build's sign-off under load, over the 40 s that
  sign-off notes; the bench is locked for this release.
- The hand-off views read setup 0.138 ns under sign-off at the slow corner
  (0.045 ns in release 1.1), because the kit's cell views are slower on the
  vertical filters' paths; both keep over +0.10 ns.
- A frame torn by a change to a mode of equal period, line count and
  polarity is published (design review P3); the mode table cannot tell such
  modes apart.
- The IR drop is fed at the block's TopMetal1 pins, not at bump positions,
  and the density rules were not run.
- The overspeed run has no planted fault that it catches at RTL, and
  cannot pass in four states in the team's simulator (it never pulses
  `cap_rst_n`).

## Release 1.2

Integration receives the items below for each revision, each built from a
clean checkout by the make target named.

| Item | Base, 7.50 ns | Raised, 7.22 ns |
|---|---|---|
| Routed database and DEF | `make final`: `build/frc/13_repair.odb` | `make raised`: `build/frc_raised/round_1.odb` |
| GDS | `make final`: `build/frc/final/frc.gds` | `make raised`: `build/frc_raised/final/frc.gds` |
| Sign-off results | `make signoff`: `build/signoff/frc/` | `make signoff`: `build/signoff/frc_raised/` |
| ECO scripts and each round's figures | | `eco/round.tcl`, `eco/settings.tcl`, [runs/signoff_r37.rst](runs/signoff_r37.rst) |
| LEF, netlist, SPEF per corner, SDC per mode, Liberty per corner | `make handoff`: `build/frc/handoff/` | `make raised-handoff`: `build/frc_raised/handoff/` |
| Views read back at every corner, GDS included | `make handoff-check` | `make raised-handoff-check` |
| Integration notes | [doc/integration.rst](doc/integration.rst) | same |

Releases 1.0 and 1.1 stay buildable at their commits 249b7e2 and af67dc6.
A sign-off run of either in this workspace fails the lock's file
comparison, since the testbench of release 1.1 is now locked and release
1.0's differs.

## RTL freeze

The RTL was frozen at commit 81d7f78. It changed after freeze for four
reasons, each named in its commit and without a change of ports, macros or
floorplan: the reset-domain fix of design review R16 (commit 2775298), the
publication rule of design review R12, the registers that the size
table showed to serve no function, and the clock gating of release 1.2,
each group's commit naming the power report (section and saving) that
gives its reason. An RTL change needs a reason from a report, a review or
a failing test. At freeze the placed cells took
0.961 mm2 and the macros 1.412 mm2. At 54% utilization of the core less the
keep-out this needs 4.39 mm2 of core less keep-out, so with the 700 x 635 um
keep-out (0.44 mm2) and a 10 um core margin the outline at 1.3:1 is
2525 x 1945 um, the locked outline.

## Building

The tools the project needs are installed on the build machine:

- `signoff`, the sign-off command, which judges every level
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and steps
- OpenROAD and KLayout for pictures, views and the GDS merge
- Python 3 with pytest, and rumur for the slot-protocol models

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, testbench with coverage and mutants, flow through placement with its checks, equivalence, early sign-off, floorplan check |
| `make final` | Synthesis to routed database, the timing round on it, and GDS in `build/frc/final/` |
| `make raised` | The raised revision's timing rounds on the base routed database, to GDS in `build/frc_raised/final/` |
| `make signoff` | Both revisions, the full sign-off command on each side by side and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes through |
| `signoff run signoff/frc_drc_extra.toml --only drc -D revision=frc` | DRC with the kit's extra rules (`revision=frc_raised` for the raised one), over 40 minutes |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode in `build/frc/handoff/` |
| `make raised-handoff` | The same views of the raised revision, constrained at 7.22 ns, in `build/frc_raised/handoff/` |
| `make handoff-check`, `make raised-handoff-check` | Every view read back at every corner, and `make handoff-check-case` for its bad inputs |
| `make unit-cells` | Logic cells and flops of each unit, for the specification's size table |
| `make model` | The slot-protocol models, outside CI |
| `make check-cases` | Each of the project's own checks rejecting its bad input |
| `make mutant-proof` | Proof that each mutant survivor listed in the Makefile changes no output from reset on |
| `make check-loads`, `make check-loads-raised` | Every standard cell of the routed netlist drives a load; unused macro outputs listed |
| `make power-units POWER_SIGNOFF=... POWER_NETLIST=...` | Sign-off's power by group, unit, ungated register and clock gate |
| `make gating-proof` | Each unit's RTL in the last release's tree, proved to change no output from reset on; `make gating-proof-case` for its bad input |
| `make module-proof` | The changed scaler modules, one change group at a time, proved alone against the last release with free inputs; `make module-proof-case` for its bad input |
| `make power-window` | Power of a routed layout from the workload on its own netlist, over the whole run and over the counted window, by group, unit and part of the clock tree; `make power-window-case` for its bad input |
| `make bench-sim` | The testbench's twelve runs in the team's simulator |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `frc` |
| `tb/` | Self-checking testbench and the reset and scan checks' benches |
| `model/` | Python reference model, case generator, slot-protocol models |
| `tests/cases/` | Generated test cases and the hand-written bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages and settings |
| `eco/` | Timing rounds of the raised revision and their margins |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, design review, slot protocol, integration notes |
| `runs/` | Run table, run records and sign-off excerpts |
| `tools/` | Tool commands, synthesis script and tool versions |

The block is flat, so there is no timing across a hierarchy to run.
