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

Release 1.1 holds both revisions, built from commit af67dc6: the base
layout r32 and its raised revision. Each gives SIGNOFF PASS in a release run
of the sign-off command with nothing pending, and every project check
passes, so both revisions are signed off.

![Routed base layout r32 of release 1.1](doc/images/frc_layout.png)

## Targets and results

The table gives the specification's targets against the results of the base
layout r32 and of the raised revision's round 1 on it. Both were built by
`make signoff` in a clean checkout of commit db07b4d, unchanged through the
release commit af67dc6, and judged by `signoff run signoff/frc.toml` and
`signoff run signoff/frc_raised.toml`, with `--record` at commit db07b4d
and with `--release` at commit af67dc6, recorded in
[runs/signoff_r32.rst](runs/signoff_r32.rst), unless the row names another
source.

| Target | Specification | Base, 7.50 ns (r32) | Raised, 7.22 ns (round 1) | Source |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | >= 0 | +1.166 ns, TNS 0 | +0.886 ns, TNS 0 | sign-off |
| Setup, func, typical and fast | >= 0 | +2.040 ns, +2.453 ns | +1.914 ns, +2.327 ns | sign-off |
| Hold, func, slow, typical and fast | >= 0 | +0.238, +0.159, +0.068 ns | +0.238, +0.159, +0.068 ns | sign-off |
| Setup and hold, shift at 40 ns | >= 0 | +1.620 ns, +0.068 ns (fast) | +1.620 ns, +0.068 ns (fast) | sign-off |
| Hold on the hand-off views, fast | >= 0 | +0.052 ns (setup +1.122, +2.041, +2.441 ns) | +0.052 ns (setup +0.842, +1.915, +2.315 ns) | `make handoff-check`, `make raised-handoff-check` |
| Static IR drop per rail | <= 3% | 0.05% (0.58 mV) | 0.05% (0.60 mV) | sign-off, fed at all TopMetal1 pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | sign-off (main rules) |
| DRC, the kit's extra rules | clean | 0 markers (862 rules) | 0 markers | [runs/signoff_r32.rst](runs/signoff_r32.rst) |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations | sign-off |
| Frozen design, instances moved | RTL, floorplan, pins, tree frozen; <= 3% moved | | 0 changes; 5 added, 0 resized, 0 moved | sign-off `frozen`, `goals` |
| Round equal to frozen netlist | proved | | equivalent, register by register | `make raised-equivalence` |
| Cells without a load | none | 0 (132 unused macro output bits, listed) | 0 (the same 132 bits) | `make check-loads`, `make check-loads-raised` |
| Utilization, core less keep-out | 54% (1 point) | 54.2% (sign-off figure 49.5%) | 54.2% | `make check-floorplan` |
| Outline | near 1.3:1 | 2525 x 1945 um (1.298:1) | same | `make check-floorplan` |
| Keep-out, south-west | about a tenth, empty | 700 x 635 um (9.1%), empty on every layer | same | `make check-floorplan`, LEF and GDS read back |
| Clock skew, macro pins included | | core_clk 0.255 ns, cap_clk 0.117 ns (slow) | same tree | `make check-clocks` |
| Size | see below | 38,293 logic cells, 8,366 flops | same netlist | `make check-cells` |
| Output pixels per cycle | >= 1.0 | 1.000 | 1.000 | testbench workload, cap_clk 12.12 ns in the counted window |
| Dropped capture samples | 0 | 0 (FIFO backlog at most 238 of 256 words) | 0 | testbench workload |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | same | sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 (90%), 16 of 20 control (80%) | same | sign-off |
| Planted faults caught | every one | 5 of 5 | | sign-off `faults` |
| Scan | full scan, 8 chains | 7 x 1,096-1,097 (core_clk), 1 x 689 (cap_clk) | same | `make scan-check` |
| Power, workload | | 43.1 mW | 43.7 mW | sign-off |
| Power, counted window | | 45.4 mW (whole run 33.7 mW) | 47.2 mW (whole run 33.8 mW) | `make power-window`, its own counting |

The size target was first an estimate of about 30,000 cells, made for the
whole block before the RTL existed. The synthesized netlist holds 38,293
logic cells, 28% over it, because the filters, the line-buffer read words,
the sample FIFO and the mode table need more registers than the estimate
counted. The specification's size section gives the count of each unit,
and the planned size is now the measured 38,293 logic cells within 5%.

Both revisions' worst setup path is a line-buffer macro's read into its
register (`A_DOUT` to `read_word`), with no cell between them, so the raised
revision's margin follows the macro's read time. Their worst hold path is
the capture FIFO's data input at the fast corner. The base layout ends with
a timing round on its routed, extracted database that judges setup with
both the kit's and sign-off's cell views and hold with the kit's, which the
hand-off views are timed with ([runs/routed_round_r32.rst](runs/routed_round_r32.rst)).

## Release history

| Release | Commit | Change |
|---|---|---|
| 1.0 | 249b7e2 | Base layout r31 and its raised revision signed off; design review R12 closed, hand-off views, extra DRC rules |
| 1.1 | af67dc6 | Base layout r32: a timing round on the routed block gives 52 ps of fast-corner hold on the hand-off views (8 ps before), no cell without a load, the GDS read back, the workload counted at 12.12 ns with the FIFO's backlog, the bench 16% shorter (about 22 s idle), design review P4 run, mutant survivor 1 proved, the power broken down by unit |

## Closed and open

Closed in release 1.1: hold on the hand-off views (the difference to
sign-off was the two revisions of the kit's cell views, 15 to 17 ps, and
the two extractions, 1.4 ps), cells without a load (eight scan-output
buffers and two inverters, now removed at the scan stitch and checked on
both routed netlists), the workload's capture rate (its counted window
runs at 12.12 ns, and every captured frame meets the bench memory's
longest write stall), the bench time, design review P4 (the outcome is
stated in the interface specification), mutant survivor 1 (proved to
change no output, [runs/mutants_r31.rst](runs/mutants_r31.rst)), and the
GDS read back by the hand-off check.

Open, and listed where they are described:

- Six mutants survive in the draw, and no test can catch them; their
  arguments are in [runs/mutants_r30.rst](runs/mutants_r30.rst) and were
  not proved. Survivor 1 is proved equivalent by `make mutant-proof`, but
  sign-off's own proof runs out of time, so it still counts as a survivor
  there.
- The bench's wall time moves by up to 4 s from one call to the next on
  the build machine: three idle runs took 21.6 to 24.4 s, and those of
  release 1.0's testbench 22.1 to 26.0 s, so its 16% fewer instructions are
  the measure of the change ([runs/signoff_r32.rst](runs/signoff_r32.rst)).
- A frame torn by a change to a mode of equal period, line count and
  polarity is published (design review P3); the mode table cannot tell such
  modes apart.
- Sign-off's power figure is taken over the whole workload run, whose
  capture clock runs at 13.858 ns before lock. The flow's power step times
  the counted window as well, but its counting lies 22% below sign-off's
  over the whole run, because sign-off's timing engine counts the flops'
  clock-pin internal power about twice, so its window figures do not
  compare with sign-off's
  ([runs/power_window_r32.rst](runs/power_window_r32.rst)). The breakdown
  by unit and the five largest savings for the next job are in
  [runs/power_r32.rst](runs/power_r32.rst).
- The IR drop is fed at the block's TopMetal1 pins, not at bump positions,
  and the density rules were not run.
- The overspeed run has no planted fault that it catches at RTL, and
  cannot pass in four states in the team's simulator (it never pulses
  `cap_rst_n`).

## Release 1.1

Integration receives the items below for each revision, each built from a
clean checkout by the make target named.

| Item | Base, 7.50 ns | Raised, 7.22 ns |
|---|---|---|
| Routed database and DEF | `make final`: `build/frc/13_repair.odb` | `make raised`: `build/frc_raised/round_1.odb` |
| GDS | `make final`: `build/frc/final/frc.gds` | `make raised`: `build/frc_raised/final/frc.gds` |
| Sign-off results | `make signoff`: `build/signoff/frc/` | `make signoff`: `build/signoff/frc_raised/` |
| ECO scripts and each round's figures | | `eco/round.tcl`, `eco/settings.tcl`, [runs/routed_round_r32.rst](runs/routed_round_r32.rst) |
| LEF, netlist, SPEF per corner, SDC per mode, Liberty per corner | `make handoff`: `build/frc/handoff/` | `make raised-handoff`: `build/frc_raised/handoff/` |
| Views read back at every corner, GDS included | `make handoff-check` | `make raised-handoff-check` |
| Integration notes | [doc/integration.rst](doc/integration.rst) | same |

Release 1.0 stays buildable at its commit 249b7e2.

## RTL freeze

The RTL was frozen at commit 81d7f78. It changed after freeze for three
reasons, each named in its commit and without a change of ports, macros or
floorplan: the reset-domain fix of design review R16 (commit 2775298), the
publication rule of design review R12, and the registers that the size
table showed to serve no function. An RTL change needs a reason from a
report, a review or a failing test. At freeze the placed cells took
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
